#!/bin/sh
# Usage: scripts/bench_run.sh NAME WORK_DIR PLUSARGS...
# One run of the top-level testbench outside sign-off, on the RTL or on the
# netlist named by BENCH_NETLIST. The simulator command comes from
# CHECK_SIMULATE (tools/checks.mk).
set -u
name=$1
work=$2
shift 2
fail() {
  echo "BENCH RUN FAIL ($name): $1"
  exit 1
}

[ -n "${CHECK_SIMULATE:-}" ] || fail "no simulator given (CHECK_SIMULATE)"
[ $# -gt 0 ] || fail "no plusargs given"
if [ -n "${BENCH_NETLIST:-}" ]; then
  design=$BENCH_NETLIST
else
  design=$(ls rtl/*.v)
fi
for file in $design; do
  [ -f "$file" ] || fail "missing design file $file"
done

models=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
mkdir -p "$work"
{
  echo "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  for file in $design tb/axis_checker.sv tb/apb_checker.sv tb/ddce_tb.sv; do realpath "$file"; done
} > "$work/files.f"

# the bench passes when its last line is BENCH PASS and no line says BENCH FAIL
log=$work/bench.log
$CHECK_SIMULATE ddce_tb "$work/files.f" "$@" +period_ns=10 > "$log" 2>&1
status=$?
last=$(grep -v '^-' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
grep -E "^(table writes across|BENCH FAIL|[0-9]+ beats compared)" "$log"
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$last" != "BENCH PASS" ]; then
  fail "run $* did not pass (exit $status), see $log"
fi
echo "BENCH RUN PASS ($name): $*"
