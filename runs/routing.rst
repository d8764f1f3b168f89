Routing and repair on the routed layout
=======================================

Runs b2 to b4 take the base placement through the clock tree, global and
detailed routing, fill and the GDS (``make finish``), and then through the
sign-off checks of timing, layout and crossings (``signoff run --only``).
The router's own checker reported no violation after its last pass in every
run.

b2: first routed layout
-----------------------

Timing and routing passed sign-off (setup +0.031 ns, hold +0.016 ns), but
the memory clock pins, joined straight to leaf nets of the register tree,
dragged long wires behind those leaves::

    fail slew: u_front.u_wait.u_ram.u_macro/A_CLK 0.7699 ns (at most 0.5952)
    fail clocks slew/typ_1p20V_25C: 335.48 ps (at most 150),
         u_front.u_wait.write_pointer[7]/CLK; 20 of 7873 pins over

Fix: each memory clock pin gets its own ``sg13g2_buf_8`` at the leaf's
driver (``flow/post_cts.tcl``).

b3: memory clock buffers
------------------------

The clock check passed. Setup then missed at sign-off by 0.161 ns on 25
endpoints, where the flow's own final report showed +0.15 ns::

    fail setup/func/slow_1p08V_125C: -0.16139 ns, u_loop.u_sequencer.step[4]/Q
         to u_loop.u_equalizer.s2[13]/D; 25 of 16755 endpoints miss
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
          capacitance times 1.12 and 0.88

Sign-off extracts the slow corner with 12 % more capacitance than the flow's
nominal extraction, and the fast corner with 12 % less. Fix: the flow repairs
setup with 0.3 ns and hold with 0.15 ns of margin, slew and load 20 % inside
their limits.

b4: repair margins
------------------

Setup passed (+0.281 ns). Three faults remained, each of the kind that only
shows on the routed layout:

* the routed clock tree of ``clk`` ended at 2.714 ns with 0.630 ns of skew,
  because a leaf buffer of the west tap drove a longer wire than the tree
  builder had foreseen (``clkbuf_6_8__f...``, 0.251 pF, 0.407 ns slew);
* hold missed by 0.051 ns on 23 scan inputs at the fast corner;
* one net round the wait buffer, driven by a ``sg13g2_nand2_1`` from the
  southwest corner to the band, reached 2.6 ns of slew against 2.507.

Fix: after detailed routing, the tree is evened out on the extracted routing
and slew, load, setup and hold are repaired once more with the same margins
(``tools/routed_repair.tcl``). The west tap now leaves the trunk where it
turns into the band (see the clock tree record).

b5 and b6: repair on the routed layout
--------------------------------------

In b5 the repair on the routed layout closed setup and hold (2,761 hold
buffers) and brought the tree to 2.628 ns and 0.470 ns, but it left the net
round the wait buffer at 2.569 ns of slew: its own extraction is nominal and
read the net under the limit. b6 gives that repair the same 20 % inside the
limits as placement::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: setup_slack_ns=0.20184 hold_slack_ns=0.070871

=====  ===================  ===========  ==========  ==============  ===========  =====================
Run    Change               Setup (ns)   Hold (ns)   Clock (ns)      Electrical   Clock check
=====  ===================  ===========  ==========  ==============  ===========  =====================
b2     first route          +0.031       +0.016      2.657 / 0.455   3 slew,      fails (20 pins slow)
                                                                     2 load
b3     memory buffers       -0.161       -0.017      2.740 / 0.491   2 load       passes
b4     repair margins       +0.281       -0.051      2.714 / 0.630   2 slew       passes
b5     routed repair        +0.202       +0.071      2.628 / 0.470   2 slew       passes
b6     routed repair with   +0.202       +0.071      2.631 / 0.473   passes       passes
       limit margins
b7     b6 with the flow     +0.090       +0.126      2.469 / 0.374   passes       passes
       files as they stand
=====  ===================  ===========  ==========  ==============  ===========  =====================

Setup and hold are sign-off's worst slack over both modes and all corners.
The clock column is insertion delay and skew of ``clk`` at the slow corner
on the flow's extracted routing (``scripts/clock_skew.tcl``).

Sign-off of b7
--------------

b7 reran the whole flow with the files as they stand: after b6 the floorplan
stage lost a global-route layer adjustment that the router ignored but the
placer read, and b7 uses eight threads where b6 was rerun on six. The
netlist is the same, the layout is not, and b7 is the reference.

``signoff run signoff/ddce.toml --only timing,placement,macros,grid,routing,antenna,crossings``::

    PASS  placement, crossings, grid, antenna, macros, electrical, parasitics,
          slack, corners, clocks, constrained, exceptions, sdc, routing
    figures: cell_area_um2=1.2053e+06 wire_length_um=5.7112e+06 period_ns=10
             setup_slack_ns=0.089582 hold_slack_ns=0.12578
    SIGNOFF PARTIAL ddce (not signed off): 14 passed

Not run here: the function and logic groups other than crossings, power and
IR drop, DRC and LVS, goals and the record. The routed utilization is
61.4 %, against the target of 52 %.
