#!/bin/sh
# The scan shift check must fail on a copy of the netlist with two links of
# chain 3 swapped and a link of chain 6 cut, name exactly those two chains, and
# pass the others.
set -u
netlist=$1
report=$2
work=${3:-build/checks/tests/scan}
rm -rf "$work"
mkdir -p "$work"
tclsh tests/scan/damage.tcl "$netlist" "$report" "$work/damaged.v" || { echo "TEST FAIL: the netlist could not be damaged"; exit 1; }

sh scripts/scan_shift.sh "$work/damaged.v" "$report" "$work/sim" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
wrong=$(grep "^chain " "$work/check.log" | grep -v " 0 of [0-9]* bits wrong" | cut -d' ' -f2 | tr '\n' ' ')
if [ $status -eq 0 ] || ! grep -q "^SCAN SHIFT FAIL" "$work/check.log" || [ "$wrong" != "3 6 " ]; then
  echo "TEST FAIL: the scan shift check did not reject chains 3 and 6 alone (exit $status, chains failed: $wrong)"
  exit 1
fi
echo "TEST PASS: the scan shift check rejects the swapped links of chain 3 and the cut in chain 6"
