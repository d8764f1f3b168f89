#!/bin/sh
# The equivalence check must reject a copy of the placed netlist in which the
# output buffers of apb_pready and apb_pslverr drive each other's pin.
set -u
synthesized=$1
netlist=$2
work=${3:-build/checks/tests/equiv}
rm -rf "$work"
mkdir -p "$work"

sed -e 's/\.X(apb_pready)/.X(swapped_pin)/' -e 's/\.X(apb_pslverr)/.X(apb_pready)/' \
  -e 's/\.X(swapped_pin)/.X(apb_pslverr)/' "$netlist" > "$work/swapped.v"
changed=$(diff "$netlist" "$work/swapped.v" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "TEST FAIL: expected two changed lines in the damaged netlist, found $changed"
  exit 1
fi

sh -c "$EQUIV_CHECK \"\$@\"" check "$synthesized" "$work/swapped.v" "$work/check" > "$work/check.log" 2>&1
status=$?
tail -n 3 "$work/check.log"
if [ $status -ne 1 ]; then
  echo "TEST FAIL: the equivalence check did not find the swapped pins (exit $status, 1 expected)"
  exit 1
fi
echo "TEST PASS: the equivalence check rejects the swapped output pins apb_pready and apb_pslverr"
