SHELL = /bin/bash
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)

include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include model/model.mk

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF = signoff run signoff/ddce.toml -j $(THREADS) $(SIGNOFF_FLAGS)
SIGNOFF_ECO = signoff run signoff/ddce_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: test ci bench bench-ci own-checks signoff signoff-run signoff-eco release worst-paths

# the landing test: RTL checks, the flow through placement and the checks on it
test: ci

ci: cases-check bench-ci reset-edges test-reset-edges test-reset-view place early early-eco check-floorplan test-check-floorplan equiv \
  equiv-placed test-equiv xcheck xcheck-placed test-xcheck scan-shift test-scan-shift

# testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# testbench, coverage and mutants on the RTL
bench-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench-ci

# the project's own checks on the routed layout
own-checks: check-floorplan-routed clock-skew-routed scan-shift-routed xcheck xcheck-routed equiv-routed \
  reset-edges reset-edges-routed

# Whole sign-off of both revisions: the base from RTL to GDS, then the ECO
# on the base's routed layout, each followed by the own checks, and the
# hand-off views of both. The two sign-off runs go one after the other,
# since each takes most of the machine's memory.
signoff: signoff-run own-checks test-eco-checks signoff-eco own-checks-eco views

signoff-run: finish
	$(SIGNOFF) --out build/signoff/ddce

signoff-eco: eco
	$(SIGNOFF_ECO) --out build/signoff/ddce_eco

# the release bars on both revisions, once make signoff has passed
release: finish eco
	signoff run signoff/ddce.toml -j $(THREADS) --release --out build/signoff/release/ddce
	signoff run signoff/ddce_eco.toml -j $(THREADS) --release --out build/signoff/release/ddce_eco

# the ten worst setup endpoints at the slow corner and hold endpoints at the
# fast corner, with the parasitics of the last whole sign-off run
PATH_WORK = build/paths/$(FLOW_VARIANT)
SIGNOFF_PARASITICS = build/signoff/ddce/parasitics

worst-paths:
	@mkdir -p $(PATH_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) PATH_CORNER=slow_1p08V_125C PATH_CHECK=setup LAYOUT_DEF=$(RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef LAYOUT_SDC=constraints/ddce_func.sdc \
	  $(OPENROAD_RUN) scripts/worst_paths.tcl > $(PATH_WORK)/setup.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) PATH_CORNER=fast_1p32V_m40C PATH_CHECK=hold LAYOUT_DEF=$(RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef LAYOUT_SDC=constraints/ddce_func.sdc \
	  $(OPENROAD_RUN) scripts/worst_paths.tcl > $(PATH_WORK)/hold.rpt
	python3 scripts/worst_paths.py $(PATH_WORK)/setup.rpt setup
	python3 scripts/worst_paths.py $(PATH_WORK)/hold.rpt hold
