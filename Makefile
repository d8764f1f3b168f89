SHELL = /bin/bash
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)

include flow/flow.mk
include model/model.mk

SIGNOFF = signoff run signoff/ddce.toml -j $(THREADS)
RTL_FILES_ALL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: test ci lint bench verify signoff signoff-run views

# the landing test
test: ci

ci: lint bench-ci place early check-floorplan test-check-floorplan equiv

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module ddce $(RTL_FILES_ALL) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  2>&1 | grep -v TIMESCALEMOD | tee build/lint.log; ! grep -q '^%Error' build/lint.log

# testbench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

bench-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench-ci

# whole sign-off of the routed layout, then the project's own checks
signoff: finish signoff-run clock-skew check-floorplan-routed

signoff-run: finish
	$(SIGNOFF) --out build/signoff/ddce
