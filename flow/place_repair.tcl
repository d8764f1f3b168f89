# Setup repair on the placed netlist with ideal clocks, so that placed timing
# shows the logic and the wires rather than undersized cells. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
