#!/bin/sh
# The antenna script must fail on an inverter whose input carries a large
# Metal2 plate, and name the Metal2 rule.
set -u
work=${1:-build/checks/tests/antenna}
rm -rf "$work"
mkdir -p "$work"
"${PYTHON_EXE:-python3}" tests/antenna/bad_gate.py "$work/bad_gate.gds" || { echo "TEST FAIL: no test layout"; exit 1; }
if sh scripts/antenna_strict.sh "$work/bad_gate.gds" bad_gate "$work" > "$work/result.txt"; then
  cat "$work/result.txt"
  echo "TEST FAIL: the antenna script passed a gate with a 10,000 um2 plate"
  exit 1
fi
cat "$work/result.txt"
grep -q '^Ant.b_Metal2: ' "$work/result.txt" || { echo "TEST FAIL: Ant.b_Metal2 not reported"; exit 1; }
echo "TEST PASS: the antenna script fails on the plate"
