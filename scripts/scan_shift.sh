#!/bin/sh
# Usage: scripts/scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
# The simulator command comes from CHECK_SIMULATE (tools/checks.mk). The chain
# report has one line per flop, "CHAIN INSTANCE", in order from scan_in.
set -u
netlist=$1
report=$2
work=$3
fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ -n "${CHECK_SIMULATE:-}" ] || fail "no simulator given (CHECK_SIMULATE)"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$report" ] || fail "missing chain report $report"
mkdir -p "$work"

# chain lengths from the report
lengths=$(awk '
  NF != 2 || $1 !~ /^[0-8]$/ { print "bad line " NR ": " $0 > "/dev/stderr"; bad = 1; next }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 9; chain++) {
      if (!(chain in count)) { print "chain " chain " is empty" > "/dev/stderr"; exit 1 }
      printf "+length%d=%d ", chain, count[chain]
    }
  }' "$report") || fail "chain report $report unreadable"

# Every scan flop of the netlist must stand exactly once in the report, so that
# the report belongs to this netlist and no flop is left off the chains.
awk '{ print $2 }' "$report" | tr -d '\\' | sort > "$work/report_flops.txt"
awk '/^ *sg13g2_sdfrbpq_[0-9]+ / { name = $2; sub(/^\\/, "", name); print name }' "$netlist" | sort > "$work/netlist_flops.txt"
if ! cmp -s "$work/report_flops.txt" "$work/netlist_flops.txt"; then
  echo "flops only in the report: $(comm -23 "$work/report_flops.txt" "$work/netlist_flops.txt" | wc -l)," \
    "only in the netlist: $(comm -13 "$work/report_flops.txt" "$work/netlist_flops.txt" | wc -l)," \
    "repeated in the report: $(uniq -d "$work/report_flops.txt" | wc -l)"
  fail "chain report and netlist disagree on the scan flops"
fi
echo "$(wc -l < "$work/netlist_flops.txt") scan flops, lengths $lengths"

models=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
{
  echo "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  realpath "$netlist"
  realpath tests/scan/scan_shift_tb.sv
} > "$work/files.f"

log=$work/scan_shift.log
$CHECK_SIMULATE scan_shift_tb "$work/files.f" $lengths > "$log" 2>&1
status=$?

grep "^chain " "$log"
if [ $status -ne 0 ] || grep -q "^SCAN SHIFT FAIL" "$log" || ! grep -q "^SCAN SHIFT PASS" "$log"; then
  grep "^SCAN SHIFT FAIL" "$log" || tail -n 20 "$log"
  fail "pattern not seen after each chain's length (exit $status), see $log"
fi
grep "^SCAN SHIFT PASS" "$log"
