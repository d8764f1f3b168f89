#!/bin/sh
# The floorplan check must fail on a layout with a turned macro, a cell in a
# pin channel, a pin on the north edge and a cut chain, and name each fault.
set -u
placed=$1
work=${2:-build/flow/tests}
mkdir -p "$work"
damaged=$work/damaged.def
PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 LAYOUT_DEF=$placed DAMAGED_DEF=$damaged \
  openroad -no_init -no_splash -exit tests/floorplan/damage.tcl > "$work/damage.log" 2>&1 || { echo "damage step failed"; exit 1; }
PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 LAYOUT_DEF=$damaged FLOW_CONFIG=flow/config.mk \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
missing=0
for item in "orientation: .* R90," "bank6" "pin_channels" "pin_sides" "chain_3: scan_in.3. is not connected"; do
  if ! grep -q "^FAIL $item" "$work/check.log"; then
    echo "the check did not report: $item"
    missing=1
  fi
done
if [ $status -eq 0 ] || [ $missing -ne 0 ]; then
  echo "TEST FAIL: the floorplan check passed a damaged layout (exit $status)"
  exit 1
fi
grep "^FAIL" "$work/check.log"
echo "TEST PASS: the floorplan check rejects the damaged layout"
