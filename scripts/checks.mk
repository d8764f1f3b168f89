# Included after flow/flow.mk, whose netlist, layout and report paths it uses.
include tools/checks.mk

CHECKS_WORK = build/checks/$(FLOW_VARIANT)
PLACED_NETLIST = $(CHECKS_WORK)/ddce_place.v
CHAIN_REPORT = $(REPORTS)/scan_chains.txt
CHECK_ENV = CHECK_SIMULATE="$(CHECK_SIMULATE)"

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-placed xcheck-routed test-xcheck scan-shift scan-shift-routed test-scan-shift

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
