# Included after flow/flow.mk, whose netlist, layout and report paths it uses.
include tools/checks.mk

CHECKS_WORK = build/checks/$(FLOW_VARIANT)
PLACED_NETLIST = $(CHECKS_WORK)/ddce_place.v
CHAIN_REPORT = $(REPORTS)/scan_chains.txt
CHECK_ENV = CHECK_SIMULATE="$(CHECK_SIMULATE)"

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-placed xcheck-routed test-xcheck reset-edges test-reset-edges test-reset-view reset-edges-routed scan-shift scan-shift-routed test-scan-shift \
  equiv-placed equiv-routed test-equiv

# four-state reset check
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(CHECK_ENV) sh scripts/xcheck.sh RTL build/checks/xcheck_rtl $(RTL_FILES)

xcheck-netlist: $(STAMPS)/synth.done
	$(CHECK_ENV) sh scripts/xcheck.sh "synthesized netlist" $(CHECKS_WORK)/xcheck_netlist $(NETLIST)

# The placed netlist drives scan_out from the chains' last flops.
xcheck-placed: $(PLACED_NETLIST)
	$(CHECK_ENV) sh scripts/xcheck.sh "placed netlist" $(CHECKS_WORK)/xcheck_placed $(PLACED_NETLIST)

test-xcheck:
	$(CHECK_ENV) sh tests/xcheck/run.sh build/checks/tests/xcheck

# The core reset edges run of the testbench goes beside sign-off's runs, which
# are at their limit of twelve.
reset-edges:
	$(CHECK_ENV) sh scripts/bench_run.sh "core reset edges" build/checks/reset_edges +test=core_reset_edges +seed=11

test-reset-edges:
	$(CHECK_ENV) sh tests/bench/run.sh build/checks/tests/reset_edges

# the common core reset check with rst_n on a clk edge, and on copies of the
# RTL whose stream outputs clear one edge late
test-reset-view:
	$(CHECK_ENV) sh tests/bench/reset_view.sh build/checks/tests/reset_view

reset-edges-routed: $(STAMPS)/finish.done
	BENCH_NETLIST=$(RESULTS)/6_final.v $(CHECK_ENV) sh scripts/bench_run.sh "core reset edges, routed netlist" \
	  $(CHECKS_WORK)/reset_edges_routed +test=core_reset_edges +seed=11

# scan shift through every chain of the placed layout
$(PLACED_NETLIST): $(STAMPS)/place.done
	@mkdir -p $(@D)
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_NETLIST=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $(CHECKS_WORK)/write_netlist.log 2>&1

scan-shift: $(PLACED_NETLIST)
	$(CHECK_ENV) sh scripts/scan_shift.sh $(PLACED_NETLIST) $(CHAIN_REPORT) $(CHECKS_WORK)/scan_shift

# the same on the routed netlist, behind the clock tree and hold buffers
scan-shift-routed: $(STAMPS)/finish.done
	$(CHECK_ENV) sh scripts/scan_shift.sh $(RESULTS)/6_final.v $(CHAIN_REPORT) $(CHECKS_WORK)/scan_shift_routed

test-scan-shift: $(PLACED_NETLIST)
	$(CHECK_ENV) sh tests/scan/run.sh $(PLACED_NETLIST) $(CHAIN_REPORT) $(CHECKS_WORK)/tests/scan

xcheck-routed: $(STAMPS)/finish.done
	$(CHECK_ENV) sh scripts/xcheck.sh "routed netlist" $(CHECKS_WORK)/xcheck_routed $(RESULTS)/6_final.v

# Equivalence of the placed and routed netlists and the synthesized one,
# register by register with scan_en held at 0. Each runs after the proof of
# the synthesized netlist against the RTL (equiv), which completes the chain.
BASE_NETLIST = $(FLOW_WORK)/synth/base/ddce.v

equiv-placed: equiv $(PLACED_NETLIST)
	$(EQUIV_NETLISTS) $(BASE_NETLIST) $(PLACED_NETLIST) $(CHECKS_WORK)/equiv_placed

equiv-routed: equiv $(STAMPS)/finish.done
	$(EQUIV_NETLISTS) $(BASE_NETLIST) $(RESULTS)/6_final.v $(CHECKS_WORK)/equiv_routed

test-equiv: $(PLACED_NETLIST)
	EQUIV_CHECK="$(EQUIV_NETLISTS)" sh tests/equiv/run.sh $(BASE_NETLIST) $(PLACED_NETLIST) $(CHECKS_WORK)/tests/equiv

# ECO revision, held to the routed base
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ddce/base
BASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ddce/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ddce/eco
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ddce/eco
ECO_CHECKS = build/checks/eco
ECO_PIN_ORDER = eco/ddce_eco_pins.txt
ECO_DONE = $(FLOW_WORK)/stamps/eco/eco.done
ECO_COMPARE = PLATFORM_DIR=$(PLATFORM_DIR) BASE_DEF=$(BASE_RESULTS)/6_final.def ECO_DEF=$(ECO_RESULTS)/6_final.def

# A chain report written by the ECO replaces the base's. The shift check fails
# on a report that lists other flops than the netlist, such as one without a
# flop that the ECO added.
ECO_CHAIN_REPORT = $(firstword $(wildcard $(ECO_REPORTS)/scan_chains.txt) $(BASE_REPORTS)/scan_chains.txt)

.PHONY: own-checks-eco check-floorplan-eco eco-disturbed eco-clock-tree clock-skew-eco scan-shift-eco xcheck-eco \
  equiv-eco reset-edges-eco test-eco-checks early-eco

own-checks-eco: check-floorplan-eco eco-disturbed eco-clock-tree clock-skew-eco scan-shift-eco xcheck-eco equiv-eco \
  reset-edges-eco

check-floorplan-eco: $(ECO_DONE) $(ECO_PIN_ORDER)
	CHECK_STAGE=routed PIN_ORDER=$(ECO_PIN_ORDER) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ECO_RESULTS)/6_final.def \
	  FLOW_CONFIG=flow/config.mk $(OPENROAD_RUN) scripts/check_floorplan.tcl

eco-disturbed: $(ECO_DONE)
	$(ECO_COMPARE) $(OPENROAD_RUN) scripts/eco_disturbed.tcl

eco-clock-tree: $(ECO_DONE)
	$(ECO_COMPARE) $(OPENROAD_RUN) scripts/eco_clock_tree.tcl

clock-skew-eco: $(ECO_DONE)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_SDC=$(ECO_RESULTS)/6_final.sdc \
	  LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef $(LAYOUT_RUN) scripts/clock_skew.tcl

scan-shift-eco: $(ECO_DONE)
	@echo "chain report: $(ECO_CHAIN_REPORT)"
	$(CHECK_ENV) sh scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v $(ECO_CHAIN_REPORT) $(ECO_CHECKS)/scan_shift

xcheck-eco: $(ECO_DONE)
	$(CHECK_ENV) sh scripts/xcheck.sh "ECO routed netlist" $(ECO_CHECKS)/xcheck_routed $(ECO_RESULTS)/6_final.v

reset-edges-eco: $(ECO_DONE)
	BENCH_NETLIST=$(ECO_RESULTS)/6_final.v $(CHECK_ENV) sh scripts/bench_run.sh "core reset edges, ECO routed netlist" \
	  $(ECO_CHECKS)/reset_edges_routed +test=core_reset_edges +seed=11

equiv-eco: equiv $(ECO_DONE)
	$(EQUIV_NETLISTS) $(BASE_NETLIST) $(ECO_RESULTS)/6_final.v $(ECO_CHECKS)/equiv_routed

# the ECO checks on damaged copies of the routed base
test-eco-checks: $(BASE_RESULTS)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/eco/run.sh $(BASE_RESULTS)/6_final.def $(FLOW_WORK)/tests/eco

# the ECO's constraints against its limits, on the base's placed layout
early-eco: $(FLOW_WORK)/stamps/base/place.done
	signoff run signoff/ddce_eco.toml --early $(BASE_RESULTS)/3_place.def --out build/signoff-early/eco -j $(FLOW_THREADS)

# Antenna rules with each diode counted only from the layer that joins it, on
# the GDS of both revisions. Not part of the sign-off run: the two decks take
# about 40 minutes each on one core, so they run side by side.
.PHONY: antenna-strict test-antenna-strict

antenna-strict: $(ECO_DONE)
	@mkdir -p build/checks
	sh scripts/antenna_strict.sh $(BASE_RESULTS)/6_final.gds ddce build/checks/antenna/base > build/checks/antenna-base.txt 2>&1 & base=$$!; \
	sh scripts/antenna_strict.sh $(ECO_RESULTS)/6_final.gds ddce build/checks/antenna/eco > build/checks/antenna-eco.txt 2>&1 & eco=$$!; \
	wait $$base; base_status=$$?; wait $$eco; eco_status=$$?; \
	echo "base:"; cat build/checks/antenna-base.txt; echo "eco:"; cat build/checks/antenna-eco.txt; \
	[ $$base_status -eq 0 ] && [ $$eco_status -eq 0 ]

test-antenna-strict:
	sh tests/antenna/run.sh build/checks/tests/antenna

# The PDK's extra DRC rules, which the whole run leaves out for a block of over
# 10,000 cells, on both revisions: the sign-off command's drc group on copies
# of the two configurations with extra_rules on and a longer time-out
# (patience), each with its own output folder. Some parts of the extra deck
# run flat on one core for hours (runs, DRC with the extra rules).
DRC_EXTRA = build/drc-extra
DRC_EXTRA_PATIENCE = 10
DRC_EXTRA_JOBS = 8
.PHONY: drc-extra drc-extra-base drc-extra-eco

drc-extra: drc-extra-base drc-extra-eco

$(DRC_EXTRA)/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	sed -e '1i patience = $(DRC_EXTRA_PATIENCE)' -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@ && grep -q '^patience = $(DRC_EXTRA_PATIENCE)$$' $@

drc-extra-base: $(DRC_EXTRA)/ddce.toml $(STAMPS)/finish.done
	signoff run $< --only drc -j $(DRC_EXTRA_JOBS) --out build/signoff-drc-extra/ddce

drc-extra-eco: $(DRC_EXTRA)/ddce_eco.toml $(ECO_DONE)
	signoff run $< --only drc -j $(DRC_EXTRA_JOBS) --out build/signoff-drc-extra/ddce_eco

# The latch-up rules LU.c and LU.c1 of the PDK's extra rules on the GDS of
# both revisions, in strips of the die's full width (scripts/latchup_strips.py).
# The sign-off command's drc group runs them flat over the whole die on one
# core, which takes about 14 h (runs, DRC with the extra rules). The PDK's
# memories are left out as black boxes, as in the sign-off command's DRC. make latchup runs the base first, and the ECO then
# takes the base's report for each strip whose rule layers it left unchanged
# (LATCHUP_EARLIER lists the runs that it may take reports from).
PYTHON_EXE ?= python3
LATCHUP_JOBS = 8
LATCHUP_STRIP = 100
LATCHUP_BORDER = 30
LATCHUP_TIMEOUT = 14400
LATCHUP_EARLIER = build/checks/latchup/base
LATCHUP_RUN = $(PYTHON_EXE) scripts/latchup_strips.py --strip $(LATCHUP_STRIP) --border $(LATCHUP_BORDER) \
  --jobs $(LATCHUP_JOBS) --timeout $(LATCHUP_TIMEOUT) --black-box RM_IHPSG13_1P_
.PHONY: latchup latchup-base latchup-eco test-latchup

latchup: latchup-base latchup-eco

latchup-base: $(STAMPS)/finish.done
	@mkdir -p build/checks
	$(LATCHUP_RUN) $(BASE_RESULTS)/6_final.gds ddce build/checks/latchup/base > build/checks/latchup-base.txt 2>&1; \
	status=$$?; cat build/checks/latchup-base.txt; exit $$status

latchup-eco: $(ECO_DONE)
	$(LATCHUP_RUN) $(foreach run,$(LATCHUP_EARLIER),--same-as $(run)) $(ECO_RESULTS)/6_final.gds ddce \
	  build/checks/latchup/eco > build/checks/latchup-eco.txt 2>&1; \
	status=$$?; cat build/checks/latchup-eco.txt; exit $$status

test-latchup:
	sh tests/latchup/run.sh build/checks/tests/latchup
