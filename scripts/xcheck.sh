#!/bin/sh
# Usage: scripts/xcheck.sh NAME WORK_DIR DESIGN_FILE...
# The simulator command comes from CHECK_SIMULATE (tools/checks.mk).
set -u
name=$1
work=$2
shift 2
fail() {
  echo "XCHECK FAIL ($name): $1"
  exit 1
}

[ -n "${CHECK_SIMULATE:-}" ] || fail "no simulator given (CHECK_SIMULATE)"
[ $# -gt 0 ] || fail "no design files given"
for file in "$@"; do
  [ -f "$file" ] || fail "missing design file $file"
done

# kit models: the clock gate cell of the RTL, every cell of a netlist, and the
# SRAM macros, whose contents and outputs start unknown
models=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
mkdir -p "$work"
{
  echo "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  for file in "$@"; do realpath "$file"; done
  realpath tests/xcheck/xcheck_tb.sv
} > "$work/files.f"

log=$work/xcheck.log
$CHECK_SIMULATE xcheck_tb "$work/files.f" > "$log" 2>&1
status=$?

grep -E "^(read of|at the end|[0-9]+ unknown samples)" "$log"
if [ $status -ne 0 ] || grep -q "^XCHECK FAIL" "$log" || ! grep -q "^XCHECK PASS" "$log"; then
  grep "^XCHECK FAIL" "$log" || tail -n 20 "$log"
  fail "unknown control output or incomplete run (exit $status), see $log"
fi
echo "XCHECK PASS ($name): no control output unknown after both resets"
