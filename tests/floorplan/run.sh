#!/bin/sh
# The floorplan check must fail on a layout with a turned macro, a cell in a
# pin channel, a pin on the north edge, a cut chain and two chains that differ
# by three or more flops, and name each fault. With a north pin order it must pass the
# output stream moved north in that order, and fail it with two pins swapped,
# naming both.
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
for item in "orientation: .* R90," "bank6" "pin_channels" "pin_sides" "chain_3: scan_in.3. is not connected" "chain_balance"; do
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

# north pin order, first as written and then with positions 3 and 40 swapped
order=$work/pin_order.txt
awk '/^PINS /{ inside = 1; next } /^END PINS/{ exit } inside && $1 == "-" && $2 ~ /^m_axis_/ { print $2 }' "$placed" |
  sort -V > "$order"
for case in ordered swapped; do
  swap=
  [ $case = swapped ] && swap="3 40"
  PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 LAYOUT_DEF=$placed DAMAGED_DEF=$work/$case.def PIN_ORDER=$order SWAP=$swap \
    openroad -no_init -no_splash -exit tests/floorplan/pin_order.tcl > "$work/$case.log" 2>&1 || { echo "pin move failed"; exit 1; }
  PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 LAYOUT_DEF=$work/$case.def FLOW_CONFIG=flow/config.mk PIN_ORDER=$order \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check_$case.log" 2>&1
  grep -E "^(PASS|FAIL) pin_(sides|order)|^  position" "$work/check_$case.log"
done
first=$(sed -n 4p "$order")
second=$(sed -n 41p "$order")
if ! grep -q "^PASS pin_order" "$work/check_ordered.log" || ! grep -q "^PASS pin_sides" "$work/check_ordered.log"; then
  echo "TEST FAIL: the floorplan check rejects the output stream in the file's order"
  exit 1
fi
if ! grep -q "^FAIL pin_order: .* 2 out of the file's order" "$work/check_swapped.log" ||
   ! grep -qF "position 3 from the west: $second in the layout, $first in the file" "$work/check_swapped.log" ||
   ! grep -qF "position 40 from the west: $first in the layout, $second in the file" "$work/check_swapped.log"; then
  echo "TEST FAIL: the floorplan check did not name the swapped pins $first and $second"
  exit 1
fi
echo "TEST PASS: the floorplan check rejects the damaged layout and the swapped north pins"
