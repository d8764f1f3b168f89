ECO_VARIANT = eco
ECO_BASE = $(FLOW_WORK)/results/ihp-sg13g2/ddce/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ddce/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/ddce/$(ECO_VARIANT)
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_INPUTS = eco/eco.mk eco/ddce_eco.tcl eco/ddce_eco_pins.txt constraints/ddce_eco_flow.sdc \
  constraints/ddce_eco_interface.sdc flow/config.mk tools/tools.mk
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco eco-timing

# pins, budgets and repair on the base's routed layout, then the flow's finish
eco: $(ECO_STAMPS)/eco.done

$(ECO_STAMPS)/eco.sha: $(FLOW_WORK)/stamps/base/finish.done FORCE
	$(call content_hash,$(ECO_BASE)/6_final.odb $(ECO_INPUTS))

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	ECO_BASE_DB=$(ECO_BASE)/6_final.odb ECO_SDC=constraints/ddce_eco_flow.sdc ECO_PINS=eco/ddce_eco_pins.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=eco/ddce_eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	touch $@

# slack of a routed layout under the ECO's constraints, one session for each
# mode and corner: setup at the slow corner, hold at the fast one
ECO_TIMING_VARIANT ?= $(ECO_VARIANT)
ECO_TIMING_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ddce/$(ECO_TIMING_VARIANT)

eco-timing: $(ECO_STAMPS)/eco.done
	@mkdir -p $(ECO_LOGS)
	for mode in func shift; do for corner in slow fast; do \
	  ECO_TIMING_DB=$(ECO_TIMING_RESULTS)/6_final.odb ECO_TIMING_SPEF=$(ECO_TIMING_RESULTS)/6_final.spef \
	    ECO_TIMING_SDC=constraints/ddce_eco_$$mode.sdc ECO_TIMING_CORNER=$$corner \
	    $(ECO_ORFS) run RUN_SCRIPT=eco/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(ECO_TIMING_VARIANT)_$${mode}_$$corner \
	    > /dev/null || exit 1; \
	done; done
	grep -h '^slack' $(ECO_LOGS)/eco_timing_$(ECO_TIMING_VARIANT)_*.log
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(ECO_TIMING_RESULTS)/6_final.odb LAYOUT_SDC=$(ECO_TIMING_RESULTS)/6_final.sdc \
	  LAYOUT_SPEF=$(ECO_TIMING_RESULTS)/6_final.spef $(LAYOUT_RUN) scripts/clock_skew.tcl \
	  > $(ECO_LOGS)/clock_skew_$(ECO_TIMING_VARIANT).log
	tail -4 $(ECO_LOGS)/clock_skew_$(ECO_TIMING_VARIANT).log
