#!/bin/sh
# The latch-up strips script must pass short abutted ties, fail ties that run
# 15 um beyond their contact with LU.c and LU.c1 (each on a strip's edge),
# and fail a piece of active area that is taller than the strip's border.
# Given the bad layout's run as an earlier run, it must take the reports of
# the strips whose rule layers are unchanged, run the one that changed, and
# still fail with both rules; and it must take nothing for the good layout.
set -u
work=${1:-build/checks/tests/latchup}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
"$python" tests/latchup/layouts.py "$work" || { echo "TEST FAIL: no test layouts"; exit 1; }
run() {
  layout=$1
  shift
  "$python" scripts/latchup_strips.py "$work/$layout.gds" ties "$work/$layout" --strip 20 --border 12 --jobs 3 "$@" > "$work/$layout.txt" 2>&1
  status=$?
  cat "$work/$layout.txt"
  return $status
}
run good || { echo "TEST FAIL: the script failed short ties"; exit 1; }
if run bad; then
  echo "TEST FAIL: the script passed ties 15 um beyond their contact"
  exit 1
fi
grep -q '^LU.c: 1 markers$' "$work/bad.txt" || { echo "TEST FAIL: LU.c not reported once"; exit 1; }
grep -q '^LU.c1: 1 markers$' "$work/bad.txt" || { echo "TEST FAIL: LU.c1 not reported once"; exit 1; }
if run tall; then
  echo "TEST FAIL: the script passed active area taller than the border"
  exit 1
fi
grep -q 'use a larger border' "$work/tall.txt" || { echo "TEST FAIL: the guard did not stop the run"; exit 1; }
if run moved --same-as "$work/bad"; then
  echo "TEST FAIL: the script passed the bad layout with its reports taken from the earlier run"
  exit 1
fi
grep -q '^LATCHUP: s00 draws the same shapes' "$work/moved.txt" || { echo "TEST FAIL: unchanged strip s00 not taken"; exit 1; }
grep -q '^LATCHUP: s01 draws the same shapes' "$work/moved.txt" || { echo "TEST FAIL: unchanged strip s01 not taken"; exit 1; }
grep -q '^LATCHUP: s02 draws the same shapes' "$work/moved.txt" && { echo "TEST FAIL: changed strip s02 taken"; exit 1; }
grep -q '^LATCHUP: 1 strips run' "$work/moved.txt" || { echo "TEST FAIL: the changed strip was not run"; exit 1; }
grep -q '^LU.c: 1 markers$' "$work/moved.txt" && grep -q '^LU.c1: 1 markers$' "$work/moved.txt" || {
  echo "TEST FAIL: the markers were not kept"; exit 1; }
mv "$work/good.txt" "$work/good_alone.txt"
run good --same-as "$work/bad" || { echo "TEST FAIL: the script failed short ties"; exit 1; }
grep -q 'draws the same shapes' "$work/good.txt" && { echo "TEST FAIL: a report was taken for a changed strip"; exit 1; }
echo "TEST PASS: the latch-up strips script passes short ties, fails long ties and tall active area, and takes reports only for unchanged strips"
