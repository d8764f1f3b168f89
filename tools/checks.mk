CHECKS_TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# simulator of the reset and scan checks
# Called with the top module, a file list and plusargs.
CHECK_SIMULATE = env SIMULATE_THREADS=4 sh $(CHECKS_TOOLS_DIR)simulate.sh

# equivalence of a laid-out netlist and the synthesized one
# Called with the synthesized netlist, the laid-out netlist and a work folder.
EQUIV_NETLISTS = FLOW_THREADS=$(FLOW_THREADS) sh $(CHECKS_TOOLS_DIR)equiv_netlists.sh
