#!/bin/sh
# The latch-up strips script must pass short abutted ties, fail ties that run
# 15 um beyond their contact with LU.c and LU.c1 (each on a strip's edge),
# and fail a piece of active area that is taller than the strip's border.
set -u
work=${1:-build/checks/tests/latchup}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
"$python" tests/latchup/layouts.py "$work" || { echo "TEST FAIL: no test layouts"; exit 1; }
run() {
  "$python" scripts/latchup_strips.py "$work/$1.gds" ties "$work/$1" --strip 20 --border 12 --jobs 3 > "$work/$1.txt" 2>&1
  status=$?
  cat "$work/$1.txt"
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
echo "TEST PASS: the latch-up strips script passes short ties and fails long ties and tall active area"
