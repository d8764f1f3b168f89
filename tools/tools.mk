TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis
# Called with SYNTH_FILES, SYNTH_SDC, SYNTH_NETLIST and SYNTH_STAGES set by the caller.
SYNTH_TOOL = gatesyn
SYNTHESIZE = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DESIGN_TOP=ddce \
  SDC_HELPER_DIR=/opt/signoff SYNTH_THREADS=$(FLOW_THREADS) \
  $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl

# layout
LAYOUT_TOOL = $(shell command -v laypnr)
# The tree builder's own options: a bound on skew, and copies of clock gates
# whose registers lie far apart.
LAYOUT_CTS_OPTIONS = -max_skew 0.4 -clone_clock_gates
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_TOOL) LAYOUT_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" \
  POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)routed_repair.tcl
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# equivalence
# Called with the netlist, its stages folder, a work folder and the RTL files.
EQUIV_SYNTH = FLOW_THREADS=$(FLOW_THREADS) sh $(TOOLS_DIR)equiv.sh
