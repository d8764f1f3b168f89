#!/bin/sh
# The ECO checks must fail on damaged copies of the base layout and name each
# fault: a resized clock buffer, a moved clock gate, and 7% of the logic cells
# moved. With 0.3% moved, one cell added and one removed, the count must pass
# and be exact.
set -u
base=$1
work=${2:-build/flow/tests/eco}
rm -rf "$work"
mkdir -p "$work"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
run() {
  BASE_DEF=$base ECO_DEF=$1 openroad -no_init -no_splash -exit "scripts/eco_$2.tcl" > "$work/$3.log" 2>&1
}
failed=0
fault() {
  echo "$1"
  failed=1
}

# small damage with the tree touched
awk -v every=200 -v tree=1 -f tests/eco/damage.awk "$base" > "$work/small.def" 2> "$work/small.txt" ||
  { echo "TEST FAIL: the layout could not be damaged"; exit 1; }
cat "$work/small.txt"
moved=$(sed -n 's/^moved cells: //p' "$work/small.txt")
buffer=$(sed -n 's/^resized clock buffer //p' "$work/small.txt")
gate=$(sed -n 's/^moved clock gate //p' "$work/small.txt")
removed=$(sed -n 's/^removed //p' "$work/small.txt")

run "$work/small.def" clock_tree tree_small
status=$?
grep -E "^  |^(PASS|FAIL)" "$work/tree_small.log"
[ $status -ne 0 ] || fault "the clock tree check passed a resized buffer and a moved gate"
grep -q "^  resized $buffer: sg13g2_buf_2 in the base, sg13g2_buf_4 in the ECO" "$work/tree_small.log" ||
  fault "the clock tree check did not name the resized buffer $buffer"
grep -qF "  moved $gate: " "$work/tree_small.log" || fault "the clock tree check did not name the moved gate $gate"
[ "$(grep -c '^  ' "$work/tree_small.log")" -eq 2 ] || fault "the clock tree check reported other differences"

run "$work/small.def" disturbed disturbed_small
status=$?
grep -E "^  |^(PASS|FAIL)" "$work/disturbed_small.log"
[ $status -eq 0 ] || fault "the disturbed count failed a change of 0.3%"
grep -q "^  added  *1  eco_test_added$" "$work/disturbed_small.log" || fault "the added cell was not counted"
grep -q "^  removed  *1  $removed$" "$work/disturbed_small.log" || fault "the removed cell was not counted"
grep -qF "  resized            1  $buffer" "$work/disturbed_small.log" || fault "the resized buffer was not counted"
grep -q "^  moved  *$((moved + 1)) " "$work/disturbed_small.log" || fault "not $((moved + 1)) moved cells counted"

# large damage, tree intact
awk -v every=10 -f tests/eco/damage.awk "$base" > "$work/large.def" 2> "$work/large.txt" ||
  { echo "TEST FAIL: the layout could not be damaged"; exit 1; }
cat "$work/large.txt"
moved=$(sed -n 's/^moved cells: //p' "$work/large.txt")

run "$work/large.def" disturbed disturbed_large
status=$?
grep -E "^  |^(PASS|FAIL)" "$work/disturbed_large.log"
[ $status -ne 0 ] || fault "the disturbed count passed $moved moved cells"
grep -q "^  moved  *$moved " "$work/disturbed_large.log" || fault "not $moved moved cells counted"
grep -q "^FAIL eco_disturbed: .* above 4.0%" "$work/disturbed_large.log" || fault "the disturbed count did not name the 4% limit"

run "$work/large.def" clock_tree tree_large
status=$?
tail -n 1 "$work/tree_large.log"
[ $status -eq 0 ] || fault "the clock tree check failed an intact tree"

rm -f "$work/small.def" "$work/large.def"
if [ $failed -ne 0 ]; then
  echo "TEST FAIL: the ECO checks missed a damaged layout"
  exit 1
fi
echo "TEST PASS: the ECO checks reject the damaged tree and the 4% overrun, and count exactly"
