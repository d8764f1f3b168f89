#!/bin/sh
# Usage: tests/bench/stream_runs.sh RTL_DIR WORK_DIR
# The testbench runs that hold the checks of the paced input, of an apply close
# to a frame start and of short symbols, on the RTL files in RTL_DIR, in the
# simulator of the project's own checks (CHECK_SIMULATE). The paced disable and
# the disabling apply sweep also run alone, so that each shows its own verdict
# where an earlier part of the apply_mid run fails.
set -u
rtl=$1
work=$2
files=$(ls "$rtl"/*.v 2>/dev/null)
if [ -z "$files" ]; then
  echo "STREAM RUNS FAIL: no RTL files in $rtl"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
status=0
for run in "workload +test=workload" \
    "silence +test=silence +case=frames +seed=4" \
    "apply_mid +test=apply_mid" \
    "apply_mid_disable +test=apply_mid +case=disable" \
    "paced_disable +test=paced +case=disable" \
    "apply_edge_disable +test=apply_edge +case=disable_edge"; do
  set -- $run
  name=$1
  shift
  if BENCH_NETLIST=$files sh scripts/bench_run.sh "$name" "$work/$name" "$@" > "$work/$name.out" 2>&1; then
    echo "pass: $*"
  else
    status=1
    echo "FAIL: $*"
    grep -m 1 "BENCH FAIL" "$work/$name/bench.log" || tail -n 3 "$work/$name.out"
  fi
done
[ $status -eq 0 ] && echo "STREAM RUNS PASS on $rtl" || echo "STREAM RUNS FAIL on $rtl"
exit $status
