#!/bin/sh
# Proves a placed or routed netlist equal to the synthesized one, register by
# register, with scan_en held at 0. The chains drive scan_out, which synthesis
# ties low, so that port is taken off both copies. With the proof of the
# synthesized netlist against the RTL (equiv.sh) this makes the laid-out
# netlist equal to the RTL. Arguments: the synthesized netlist, the laid-out
# netlist and a work folder.
set -eu
golden=$1
netlist=$2
work=$3
platform=$FLOW_HOME/platforms/ihp-sg13g2
threads=${FLOW_THREADS:-8}

# The checker refuses links and inputs in its own folder: work in the real
# folder, with every input one folder below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
python3 scripts/remove_port.py scan_out "$golden" "$work/in/synthesized.v"
python3 scripts/remove_port.py scan_out "$netlist" "$work/in/laid_out.v"

libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/synthesized.v']
  - ['in/laid_out.v']
verilog_design1_top: 'ddce'
verilog_design2_top: 'ddce'
liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]
registers: paired
clock: ['clk', 'pclk']
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: 900
log_file: equiv.log
report_json: equiv.json
JOB

cd "$work"
eqcheck --config job.yaml
