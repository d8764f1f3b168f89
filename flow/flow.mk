include tools/tools.mk

FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_WORK = build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR = $(FLOW_WORK)/synth/$(FLOW_VARIANT)
NETLIST = $(SYNTH_DIR)/ddce.v
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ddce/$(FLOW_VARIANT)
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ddce/$(FLOW_VARIANT)
STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PLACED_DEF = $(RESULTS)/3_place.def

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) $(LAYOUT_FLOW_ARGS)

OPENROAD_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: views synth equiv floorplan place cts route finish early check-floorplan check-floorplan-routed test-check-floorplan \
  clock-skew clock-skew-routed placed-timing placed-image routed-image FORCE

# Each stage is redone when the content of its inputs changes. A stage's .sha
# file is rewritten only when the hash differs, and its stamp depends on that
# file and on the stamp of the stage before.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/ddce_flow.sdc constraints/ddce_interface.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_replace.tcl
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl
CTS_INPUTS = flow/config.mk flow/clock_spine.tcl flow/post_cts.tcl tools/tools.mk
ROUTE_INPUTS = flow/config.mk tools/tools.mk tools/routed_repair.tcl

# synthesis
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.sha: FORCE
	$(call content_hash,$(SYNTH_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/ddce_flow.sdc SYNTH_NETLIST=$(NETLIST) \
	  SYNTH_STAGES=$(SYNTH_DIR)/stages $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1
	touch $@

# equivalence of the synthesized netlist and the RTL
equiv: $(STAMPS)/synth.done
	$(EQUIV_SYNTH) $(NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/equiv $(RTL_FILES)

# floorplan: outline, scan swap, macros, pins, rows, grid
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.done FORCE
	$(call content_hash,$(NETLIST) $(FLOORPLAN_INPUTS) constraints/ddce_flow.sdc constraints/ddce_interface.sdc)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/ddce_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# placement: global placement, scan stitching, pins, repair, detailed placement
place: $(STAMPS)/place.done

$(STAMPS)/place.sha: $(STAMPS)/floorplan.done FORCE
	$(call content_hash,$(RESULTS)/2_floorplan.odb $(PLACE_INPUTS))

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(ORFS) do-place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(PLACED_DEF) $(LAYOUT_RUN) flow/write_def.tcl > $(RESULTS)/3_place_def.log 2>&1
	touch $@

# clock tree
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.sha: $(STAMPS)/place.done FORCE
	$(call content_hash,$(RESULTS)/3_place.odb $(CTS_INPUTS))

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	touch $@

# routing: global route with repair, detailed route, filler cells
route: $(STAMPS)/route.done

$(STAMPS)/route.sha: $(STAMPS)/cts.done FORCE
	$(call content_hash,$(RESULTS)/4_cts.odb $(ROUTE_INPUTS))

$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(ORFS) do-route
	touch $@

# metal fill, final netlist and DEF, GDS
finish: $(STAMPS)/finish.done

$(STAMPS)/finish.done: $(STAMPS)/route.done
	$(ORFS) do-finish do-gds
	touch $@

# checks on the placed layout
early: $(STAMPS)/place.done
	signoff run signoff/ddce.toml --early $(PLACED_DEF) --out build/signoff-early/$(FLOW_VARIANT) -j $(FLOW_THREADS)

check-floorplan: $(STAMPS)/place.done
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk $(OPENROAD_RUN) scripts/check_floorplan.tcl

placed-timing: $(STAMPS)/place.done
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_SDC=$(RESULTS)/3_place.sdc $(LAYOUT_RUN) flow/placed_timing.tcl > $(REPORTS)/placed_timing.rpt 2>&1

placed-image: $(STAMPS)/place.done
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=doc/images/placed.png \
	  $(OPENROAD_RUN) flow/placed_image.tcl

# picture of a routed revision (make routed-image FLOW_VARIANT=eco for the ECO)
routed-image:
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RESULTS)/6_final.def \
	  LAYOUT_IMAGE=doc/images/routed_$(FLOW_VARIANT).png $(OPENROAD_RUN) flow/placed_image.tcl

test-check-floorplan: $(STAMPS)/place.done
	sh tests/floorplan/run.sh $(PLACED_DEF) $(FLOW_WORK)/tests/$(FLOW_VARIANT)

clock-skew: $(STAMPS)/cts.done
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(RESULTS)/4_cts.odb LAYOUT_SDC=$(RESULTS)/4_cts.sdc \
	  $(LAYOUT_RUN) scripts/clock_skew.tcl

clock-skew-routed: $(STAMPS)/finish.done
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_SDC=$(RESULTS)/6_final.sdc \
	  LAYOUT_SPEF=$(RESULTS)/6_final.spef $(LAYOUT_RUN) scripts/clock_skew.tcl

# The routed layout is held to the utilization target as well.
check-floorplan-routed: $(STAMPS)/finish.done
	CHECK_STAGE=routed PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RESULTS)/6_final.def FLOW_CONFIG=flow/config.mk \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

include flow/views.mk
