#!/bin/sh
# Usage: tests/bench/reset_view.sh WORK_DIR
# The testbench's common check that s_axis_tready and m_axis_tvalid are low
# during a core reset judges the values that stand just before each rising
# clk edge.
#  - It must pass when rst_n falls exactly on a rising clk edge, where the
#    check read the outputs after the edge's own updates and failed falsely
#    before (run core_reset with +reset_phase=2.0 and with 1.0).
#  - It must fail on copies of the RTL in which either output is cleared only
#    at the next clk edge (the reset of its register made synchronous). The
#    sign-off runs of core_reset fall 0.37 periods after an edge, where with
#    one apply s_axis_tready is already low; one period later it is high, so
#    the late s_axis_tready is shown with +reset_phase=1.37.
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
status=0

run() {
  # run NAME DESIGN_FILES PLUSARGS...
  name=$1
  files=$2
  shift 2
  BENCH_NETLIST=$files sh scripts/bench_run.sh "$name" "$work/$name" "$@" > "$work/$name.out" 2>&1
}

for placement in "1 7 2.0 on_edge" "2 8 1.0 on_edge" "1 7 1.37 ready_high"; do
  set -- $placement
  name=$4_applies$1
  if run "$name" "$(ls rtl/*.v)" +test=core_reset +applies=$1 +seed=$2 +reset_phase=$3; then
    echo "pass: core_reset +applies=$1 +reset_phase=$3 on the RTL"
  else
    echo "TEST FAIL: core_reset +applies=$1 +reset_phase=$3 does not pass on the RTL"
    grep -m 1 "BENCH FAIL" "$work/$name/bench.log"
    status=1
  fi
done

# mutate NAME FILE REGISTER: a copy of the RTL in which the asynchronous reset
# of the always block that clears REGISTER is made synchronous
mutate() {
  mkdir -p "$work/$1/rtl"
  cp rtl/*.v "$work/$1/rtl/"
  python3 - "$work/$1/rtl/$2" "$3" <<'EOF'
import re, sys
path, register = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
clear = [i for i, l in enumerate(lines) if re.match(r"\s*%s <= 1'b0;" % register, l)]
if not clear:
    sys.exit("no reset of %s in %s" % (register, path))
head = [i for i in range(clear[0]) if re.match(r"\s*always @\(posedge clk or negedge \w+\)", lines[i])]
if not head:
    sys.exit("no asynchronous always block before the reset of %s" % register)
lines[head[-1]] = re.sub(r" or negedge \w+", "", lines[head[-1]])
open(path, "w").write("\n".join(lines))
EOF
  if [ $? -ne 0 ] || cmp -s "rtl/$2" "$work/$1/rtl/$2"; then
    echo "TEST FAIL: the copy $1 of $2 was not made"
    status=1
  fi
}

for mutant in "sync_ready ddce_input.v ready s_axis_tready 1 7 1.37" "sync_valid ddce_output.v valid m_axis_tvalid 2 8 0.37"; do
  set -- $mutant
  mutate "$1" "$2" "$3"
  if run "$1" "$(ls "$work/$1"/rtl/*.v)" +test=core_reset +applies=$5 +seed=$6 +reset_phase=$7; then
    echo "TEST FAIL: core_reset +applies=$5 passes with the reset of $3 made synchronous"
    status=1
  elif grep -q "BENCH FAIL core_reset: $4 is not low during the core reset" "$work/$1/bench.log"; then
    grep -m 1 "BENCH FAIL" "$work/$1/bench.log"
  else
    echo "TEST FAIL: core_reset +applies=$5 failed with the reset of $3 made synchronous, but not at the check of $4"
    grep -m 1 "BENCH FAIL" "$work/$1/bench.log"
    status=1
  fi
done

[ $status -eq 0 ] && echo "TEST PASS: the core reset check passes with rst_n falling on a clock edge and fails when either output clears one edge late"
exit $status
