SHELL = /bin/bash
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)

include flow/flow.mk
include scripts/checks.mk
include model/model.mk

SIGNOFF = signoff run signoff/ddce.toml -j $(THREADS)

.PHONY: test ci bench bench-ci own-checks signoff signoff-run

# the landing test: RTL checks, the flow through placement and the checks on it
test: ci

ci: cases-check bench-ci place early check-floorplan test-check-floorplan equiv \
  xcheck xcheck-placed test-xcheck scan-shift test-scan-shift

# testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# testbench, coverage and mutants on the RTL
bench-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench-ci

# the project's own checks on the routed layout
own-checks: check-floorplan-routed clock-skew-routed scan-shift-routed xcheck xcheck-routed

# whole sign-off of the routed layout, then the own checks
signoff: signoff-run own-checks views

signoff-run: finish
	$(SIGNOFF) --out build/signoff/ddce
