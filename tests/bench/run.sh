#!/bin/sh
# Usage: tests/bench/run.sh WORK_DIR
# The core reset edges run must fail with either bound of the interface taken
# too early: table writes two edges early, status reads two edges early.
set -u
work=$1
mkdir -p "$work"
status=0
for bad in "+table_edges=0" "+status_edges=1"; do
  sh scripts/bench_run.sh "bounds $bad" "$work/${bad#+}" +test=core_reset_edges +seed=11 "$bad" > "$work/${bad#+}.out" 2>&1
  if [ $? -eq 0 ]; then
    echo "TEST FAIL: the core reset edges run passes with $bad"
    status=1
  elif ! grep -q "BENCH FAIL" "$work/${bad#+}/bench.log"; then
    echo "TEST FAIL: the run with $bad failed without a bench check failing"
    tail -n 5 "$work/${bad#+}.out"
    status=1
  else
    grep -m 1 "BENCH FAIL" "$work/${bad#+}/bench.log"
  fi
done
[ $status -eq 0 ] && echo "TEST PASS: the core reset edges run fails with either bound taken too early"
exit $status
