# hand-off views of each revision, each in its own folder
VIEW_REVISIONS = base eco
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEWS = build/views/$(FLOW_VARIANT)
VIEW_WORK = build/views/$(FLOW_VARIANT)-work
VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The ECO's pin order is committed. The base's is read off its layout.
ifeq ($(FLOW_VARIANT),eco)
VIEW_CONSTRAINTS = constraints/ddce_eco
VIEW_PIN_FILE = eco/ddce_eco_pins.txt
VIEW_LAYOUT_DONE = $(FLOW_WORK)/stamps/eco/eco.done
else
VIEW_CONSTRAINTS = constraints/ddce
VIEW_PIN_FILE =
VIEW_LAYOUT_DONE = $(STAMPS)/finish.done
endif

.PHONY: views views-revision $(addprefix views-,$(VIEW_REVISIONS))

views: $(addprefix views-,$(VIEW_REVISIONS))

$(addprefix views-,$(VIEW_REVISIONS)): views-%:
	$(MAKE) --no-print-directory views-revision FLOW_VARIANT=$*

views-revision: $(VIEW_LAYOUT_DONE) $(VIEW_PIN_FILE)
	rm -rf $(VIEWS) $(VIEW_WORK)
	mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(RESULTS)/6_final.gds $(VIEWS)/ddce.gds

# netlist, parasitics by corner, pin order
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEWS) LAYOUT_DEF=$(RESULTS)/6_final.def VIEW_RCX_RULES=$(VIEW_RCX_RULES) \
	  $(if $(VIEW_PIN_FILE),,VIEW_PIN_ORDER=$(VIEWS)/ddce_pins.txt) \
	  $(OPENROAD_RUN) flow/views_layout.tcl > $(VIEW_WORK)/layout.log 2>&1
	$(if $(VIEW_PIN_FILE),cp $(VIEW_PIN_FILE) $(VIEWS)/ddce_pins.txt)

# constraints by mode, standing alone
	for mode in $(VIEW_MODES); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEWS) LAYOUT_DB=$(RESULTS)/6_final.odb \
	    VIEW_MODE_SDC=$(VIEW_CONSTRAINTS)_$$mode.sdc VIEW_SDC=$(VIEWS)/ddce_$$mode.sdc \
	    $(LAYOUT_RUN) flow/views_sdc.tcl > $(VIEW_WORK)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	! grep -n -E '(^|[^.[:alnum:]_])/(opt|work|var|usr|tmp|home|root)/|^[[:space:]]*source[[:space:]]' $(VIEWS)/ddce_*.sdc

# timing models, one corner a session, and the abstract
	for corner in $(VIEW_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) \
	    LAYOUT_DB=$(RESULTS)/6_final.odb $(LAYOUT_RUN) flow/views.tcl > $(VIEW_WORK)/liberty_$$corner.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS)
