export DESIGN_NAME = ddce
export DESIGN_NICKNAME = ddce
export PLATFORM = ihp-sg13g2

# design
FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export FLOW_VARIANT ?= base
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/$(FLOW_VARIANT)/ddce.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/ddce_flow.sdc
export DDCE_SDC = $(SDC_FILE)

# memories
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# outline
# The die is fixed at RTL freeze. The core keeps a 20 um inset on every side.
export DDCE_DIE = 3170 1980
DIE_X = $(word 1,$(DDCE_DIE))
DIE_Y = $(word 2,$(DDCE_DIE))
export DIE_AREA = 0 0 $(DIE_X) $(DIE_Y)
export CORE_AREA = 20 20 $(shell awk 'BEGIN { print $(DIE_X) - 20, $(DIE_Y) - 20 }')

# floorplan
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 10 10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)place_repair.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters stay at 8.
# No distance between buffers is given, since the tree builder spaces its own
# and a fixed bound only adds stages to the long runs from the corner.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -root_buf sg13g2_buf_16 -repair_clock_nets $(LAYOUT_CTS_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl

# With CLOCK_SPINE = 1 a spine of sg13g2_buf_16 carries clk from the southwest
# corner to taps in the band, and the tree builder works below the taps and
# the clock gates. With 0 the tree builder alone builds the tree from the pin.
CLOCK_SPINE ?= 1
ifeq ($(CLOCK_SPINE),1)
export PRE_CTS_TCL = $(FLOW_DIR)clock_spine.tcl
endif

# timing repair
# Sign-off extracts the slow corner with 12 % more capacitance than the flow's
# nominal rules, and the fast corner with 12 % less, so setup and hold are
# repaired with margins that cover the difference. Slew and load are repaired
# 20 % inside their limits for the same reason.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# the same margins for the repair on the routed layout, under names that the
# routing stage keeps
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_LIMIT_MARGIN = $(SLEW_MARGIN)

# routing and fill
# Decap cells break the kit's rule M1.b, so only filler cells close the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
