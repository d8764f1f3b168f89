#!/bin/sh
# Proves the synthesized netlist equal to the RTL. Arguments: the netlist, the
# folder of its stages, a work folder, then the RTL files.
set -eu
netlist=$1
stages=$2
work=$3
shift 3
platform=$FLOW_HOME/platforms/ihp-sg13g2
threads=${FLOW_THREADS:-8}

# The checker refuses links and inputs in its own folder: work in the real
# folder, with every input one folder below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/ddce.v"
cp -r "$stages" "$work/stages"

libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
gatesyn ref --top ddce --threads "$threads" $(for lib in $libs; do echo --lib "$lib"; done) \
  -o "$work/ref/ddce_ref.v" --findings "$work/ref/findings.txt" "$@"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ddce_ref.v', 'ref/ddce_ref.v.boxes']
  - ['net/ddce.v', 'ref/ddce_ref.v.boxes']
verilog_design1_top: 'ddce'
verilog_design2_top: 'ddce'
liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
control_rule: off
hints: ['stages']
threads: $threads
budget_wall_s: 3600
log_file: equiv.log
report_json: equiv.json
JOB

cd "$work"
eqcheck --config job.yaml
