CHECKS_TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# simulator of the reset and scan checks
# Called with the top module, a file list and plusargs.
CHECK_SIMULATE = env SIMULATE_THREADS=4 sh $(CHECKS_TOOLS_DIR)simulate.sh
