Base placement
==============

Run b1 is the first placement of the integrated RTL (the files of
``design.json``), through detailed placement (``make place``, eight
threads). Synthesis gave 57,931 cells, 7,873 of them registers, and 411
clock gates. Every register was swapped for ``sg13g2_sdfrbpq_1`` and
stitched into nine chains. Run b7 is the same placement with the flow
settings as they stand (repair margins of the routing record); its figures
follow b1's.

Timing
------

Slow corner (1.08 V, 125 C), ideal clocks, 5 % OCV early and late, setup
uncertainty 0.3 ns on ``clk`` and 0.6 ns on ``pclk``, port budgets from the
clocks' mean arrival (``flow/placed_timing.tcl``, report
``placed_timing.rpt`` of the flow)::

    tns max 0.000
    wns max 0.000
    worst slack max 0.673
    worst slack min -0.440

    max_delay/setup group clk
    u_loop.u_equalizer.g12[16]/D (sg13g2_sdfrbpq_2)   9.331   8.658   0.673 (MET)
    u_loop.u_equalizer.g12[14]/D (sg13g2_sdfrbpq_2)   9.334   8.652   0.682 (MET)
    u_loop.u_equalizer.g12[12]/D (sg13g2_sdfrbpq_1)   9.334   8.648   0.686 (MET)
    u_loop.u_equalizer.n2[13]/D  (sg13g2_sdfrbpq_2)   9.336   8.640   0.696 (MET)

    max_delay/setup group pclk
    apb_prdata[5] (output)                            10.400   0.630   9.770 (MET)

The worst path is one loop step: from the schedule register
``u_loop.u_sequencer.step[10]`` through the operand select and a product of
the shared array into the Gram register ``g12``, about 45 cells deep and
0.67 ns inside the period.

b7, with setup repaired 0.3 ns inside the period::

    tns max 0.000
    wns max 0.000
    worst slack max 0.546
    worst slack min -0.434
    u_loop.u_equalizer.g12[18]/D (sg13g2_sdfrbpq_2)   9.336   8.790   0.546 (MET)
    u_loop.u_equalizer.g12[16]/D (sg13g2_sdfrbpq_2)   9.352   8.805   0.547 (MET)
    u_loop.u_equalizer.g12[19]/D (sg13g2_sdfrbpq_2)   9.336   8.789   0.547 (MET)

The worst paths of b7 are again the loop step into the Gram register.

Since the port budgets count from the mean clock arrival, the tree's
insertion delay does not move the port paths, and the skew that the tree
adds to register paths is bounded by its own target (0.6 ns). Hold (about
-0.44 ns, into the memories' data pins at the fast corner) is repaired after
the tree.

Floorplan and scan check
------------------------

``make check-floorplan`` on the placed DEF of b7::

    INFO utilization: 59.70% (cells 1119546 um2, macros 1940804 um2, core 5126640 um2)
    PASS pin_channels: 0 cells within 40 um of a memory's pin edge
    PASS pin_sides: 0 signal pins off their edge
    PASS routing_layers: 0 signal pins and 0 signal wires above Metal5, 0 supply shapes on TopMetal2
    FAIL chain_0: 952 flops on clk, ends at scan_out[0], 0 on another clock
    PASS chain_8: 259 flops on pclk, ends at scan_out[8], 0 on another clock
    FAIL chains: 1 of 9 chains intact, 0 of 7873 scan flops on no chain

Macro placement, orientation, pin sides, channels and layers pass. The eight
core chains hold 952 flops each against a limit of 600, because 7,614 of the
registers are on ``clk``: the limit admits 4,792. The check fails on that,
and it stays listed.

Early sign-off
--------------

``make early`` (``signoff run signoff/ddce.toml --early`` on the placed DEF)
gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed, in
both modes and at all three corners, on b1 and again on b7 (the same
constraints and netlist).

Not checked here
----------------

Clock tree, routing and the sign-off checks are recorded in their own runs.
The utilization is 7.7 points above the 52 % target before the tree and
routing repairs; the outline is not changed by this run.
