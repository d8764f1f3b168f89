#!/bin/sh
# Runs a testbench in four states. Arguments: the top module, a file list,
# then plusargs. The exit status is the simulator's.
set -eu
top=$1
files=$2
shift 2

# The kit's cell and macro models run without their specify blocks, so every
# cell has zero delay. The checks that use this are functional only.
exec poppy sim -nospecify --threads "${SIMULATE_THREADS:-4}" --top "$top" -f "$files" "$@"
