Sign-off of both revisions, runs b9 and e3
==========================================

Both revisions were rebuilt from a clean checkout of commit 4ecc529, with an
empty build folder, eight threads and ``make signoff SIGNOFF_FLAGS=--record``.
The base was built from RTL to GDS (run b9), signed off, and held to the own
checks. The run then stopped at ``test-eco-checks``, the bad-input test of
the ECO checks::

    the added cell was not counted
    the removed cell was not counted
    TEST FAIL: the ECO checks missed a damaged layout
    make: *** [scripts/checks.mk:88: test-eco-checks] Error 1

The damage script removed an antenna diode and put a buffer in its place,
but the routed base of b9 has no antenna diode, so nothing was removed or
added. The script now removes a tie cell (commit aaabe90), and the test
passed on the same b9 layout. The remaining targets (``signoff-eco``,
``own-checks-eco``, ``views``) ran in the same build folder from commit
4ecc529, since none of them reads the damage script. The ECO (run e3) was
made by ``make eco`` from b9's routed database.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 2082 s
    figures: bench_cycles_per_4000_carriers=48000 synth_cells=59127 die_area_um2=6.2766e+06
      cell_area_um2=1.2042e+06 wire_length_um=5.6528e+06 power_mw=25.663 period_ns=10
      setup_slack_ns=0.069119 hold_slack_ns=0.095463 timed_endpoints=35142
    SIGNOFF PASS ddce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 555 s
    PASS  drc          3 of 3 items passed, 2196 s
    figures: bench_cycles_per_4000_carriers=48000 synth_cells=59127 die_area_um2=6.2766e+06
      cell_area_um2=1.2042e+06 wire_length_um=5.7328e+06 power_mw=25.681 period_ns=10
      setup_slack_ns=0.069119 hold_slack_ns=0.095463 timed_endpoints=35142
    SIGNOFF PASS ddce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures of both
runs to runs/signoff.csv. The base's figures replace those of run b8.

==================================  ===================  ===================
Figure                              Base (b9)            ECO (e3)
==================================  ===================  ===================
Setup slack, func, slow             +0.069 ns            +0.069 ns
Setup slack, shift, slow            +3.984 ns            +3.984 ns
Hold slack, func, fast              +0.095 ns            +0.095 ns
Clock latency (mean), clk, slow     2.314 ns             2.314 ns
Clock skew (sign-off's measure)     0.454 ns             0.454 ns
Port skew                           0.162 ns             0.162 ns
Static IR drop, worst rail          0.10 % (1.2 mV)      0.10 % (1.2 mV)
Power at the workload               25.66 mW             25.68 mW
Wire length                         5,652,809 um         5,732,759 um
Frozen: cells added, removed,       not applicable       0, 0, 0, 0
resized, moved
Frozen: nets rerouted               not applicable       69
==================================  ===================  ===================

The ECO's worst paths are the base's, inside the loop (runs, What limits
the base revision), because the ECO changed only the output stream's wiring.
On run e2 the output stream had +2.18 ns of setup slack at its 5.5 ns
budget (runs, ECO revision on the routed base).

Own checks
----------

================================  ===================================  ===================================
Check                             Base (b9)                            ECO (e3)
================================  ===================================  ===================================
Floorplan, pins, utilization      pass, 51.92 %                        pass, 51.92 %, 69 of 69 pins in the
                                                                       committed order
Core scan chains                  951 to 952 flops, balanced           as the base
Clock insertion and skew, slow    2.438 ns and 0.377 ns                2.438 ns and 0.377 ns
Scan shift                        9 chains, 1,983 shifts               9 chains, 1,983 shifts
Four-state reset check            RTL, synthesized and routed          routed ECO netlist
                                  netlists
Disturbed instances               not applicable                       1 of 80,806 (0.00 %), limit 4 %
Clock-tree cells                  not applicable                       3,656 equal in name, master, place,
                                                                       orientation and driver
================================  ===================================  ===================================

The one disturbed instance of the ECO is an antenna diode (``ANTENNA_1``)
that the router's antenna repair put on one of the new output routes. The
ECO script counts its changes before routing and reports none, and the
sign-off command's frozen check reports no added cell (``cells_added`` = 0);
the own count includes the diode. No cell of the base was moved, resized or
removed.

Release bars
------------

``make release`` then ran ``signoff run --release`` on the same two layouts,
in the same build folder, one after the other. Both passed, and the record
check now compared every figure with runs/signoff.csv::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 570 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce_eco: 31 passed; not applicable: rebuilt, levels, faults

Each release run noted that the kit's extra DRC rules were not run, as for
any release of over 10,000 cells.

Uninterrupted run at commit c6f806a
-----------------------------------

Once the test was mended, ``make signoff`` was run again on a fresh clone
of commit c6f806a with an empty build folder and eight threads, without
``--record``. It finished with exit status 0 after 1 h 16 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    TEST PASS: the ECO checks reject the damaged tree and the 4% overrun, and count exactly
    PASS  frozen       4 of 4 items passed, 478 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed again with the figures above
(utilization 51.92 %, chains of 951 to 952 flops, insertion delay 2.438 ns
and skew 0.377 ns, 69 of 69 pins in order, 3,656 tree cells equal), and the
views of both revisions were built. The routed DEFs of both revisions are
identical to those of the build at commit 4ecc529, on which the release
bars ran.

Run at commit 24a51af, with the equivalence of the routed netlists
------------------------------------------------------------------

Commit 24a51af added the equivalence of the laid-out netlists to the own
checks (runs, Equivalence of the laid-out netlists). ``make signoff`` ran on
a fresh checkout of that commit with an empty build folder and eight
threads, without ``--record``, and finished with exit status 0 after
1 h 53 min. The base's release run went beside it for its last half hour::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS: floorplan and scan checks
    insertion delay: 2.438 ns at u_loop.u_store.bank[2].u_sram.u_macro/A_CLK (limit 2.7)
    skew:            0.377 ns (limit 0.6)
    SCAN SHIFT PASS: 9 chains, 1983 shifts
    XCHECK PASS (routed netlist): no control output unknown after both resets
    TEST PASS: the ECO checks reject the damaged tree and the 4% overrun, and count exactly
    PASS  frozen       4 of 4 items passed, 724 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS pin_order: 69 of 69 output stream pins on the north edge, 0 out of the file's order, 0 unlisted, 0 unknown, 0 repeated
    PASS eco_disturbed: 0.00% of the standard cells disturbed
    PASS eco_clock_tree: 3656 tree cells match the base in name, master, place, orientation and driver

The equivalence checker proved the synthesized netlist equal to the RTL and
the routed netlists of both revisions equal to the synthesized netlist,
register by register. The views of both revisions were built. The routed
DEFs of both revisions are identical to those of the builds at commits
4ecc529, c6f806a and 5f36a87.

The release bars then ran on the same build folder, as ``make release``
runs them but with four jobs each, the base beside the end of ``make
signoff`` and the ECO beside the base's run::

    signoff run signoff/ddce.toml -j 4 --release --out build/signoff/release/ddce
    signoff run signoff/ddce_eco.toml -j 4 --release --out build/signoff/release/ddce_eco

Both passed, the base in 68 min and the ECO in 64 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 966 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce_eco: 31 passed; not applicable: rebuilt, levels, faults

Each noted that the kit's extra DRC rules were not run, as for any release
of over 10,000 cells.

Not run in this record: the kit's extra DRC rules (runs, DRC with the
extra rules) and the density rules (integration notes, section Fill and
density).

Run at commit 1f1ac10, with the core reset edges run and the corrected views
-----------------------------------------------------------------------------

Commit 1f1ac10 added the core reset edges run to the own checks of both
revisions, and commit 943e10f wrote the hand-off netlist from the routed DEF
with its antenna diodes and named each Liberty library by its corner.
``make signoff`` ran on a fresh checkout of commit 1f1ac10 with an empty
build folder and eight threads, and finished with exit status 0 after
2 h 27 min, slowed by the base's release run beside it. Both revisions gave
SIGNOFF PASS (30 and 31 checks), every own check passed with the figures
above, the core reset edges run passed on the RTL and on the routed
netlists of both revisions, and the views of both revisions were built. The
routed DEFs were identical to those of the build at commit 24a51af. The
base's release run passed on the same build folder. The ECO's release run
was under way when the machine was replaced, and left no result; the run
below stands for it.

Run at commit 3e7f515, on a new machine
---------------------------------------

Commits after 1f1ac10 changed only a document. ``make signoff`` ran on a
fresh checkout of commit 3e7f515 with an empty build folder and eight
threads, on a replacement machine with the same tool versions (sign-off
command 1.6d, the others as listed in the tools' README), and finished with
exit status 0 after 46 min::

    PASS  drc          3 of 3 items passed, 1144 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS utilization: 51.92% (cells 1204165 um2, macros 1940804 um2, core 6056903 um2), target 52% within one point
    PASS: floorplan and scan checks
    insertion delay: 2.438 ns at u_loop.u_store.bank[2].u_sram.u_macro/A_CLK (limit 2.7)
    skew:            0.377 ns (limit 0.6)
    SCAN SHIFT PASS: 9 chains, 1983 shifts
    XCHECK PASS (routed netlist): no control output unknown after both resets
    BENCH RUN PASS (core reset edges): +test=core_reset_edges +seed=11
    BENCH RUN PASS (core reset edges, routed netlist): +test=core_reset_edges +seed=11
    TEST PASS: the ECO checks reject the damaged tree and the 4% overrun, and count exactly
    PASS  frozen       4 of 4 items passed, 290 s
    PASS  drc          3 of 3 items passed, 1195 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS pin_order: 69 of 69 output stream pins on the north edge, 0 out of the file's order, 0 unlisted, 0 unknown, 0 repeated
    PASS eco_disturbed: 0.00% of the standard cells disturbed
    BENCH RUN PASS (core reset edges, ECO routed netlist): +test=core_reset_edges +seed=11

The record check matched every figure of both revisions with
runs/signoff.csv, so slack, power, wire length and the other recorded
figures equal those of runs b9 and e3 above. The equivalence checker proved
the synthesized netlist equal to the RTL and the routed netlists of both
revisions equal to the synthesized netlist; the clock-tree match found
3,656 equal cells; the views of both revisions were built. The earlier
builds did not survive the change of machine, so the DEFs were not compared
byte for byte; their SHA-256 sums, for later builds to compare with, are::

    fe16357e270d89f50fcb2c26b493c0708a1d2660dc950dbce7965190ede123bb  base/6_final.def
    974a4d17b537a6dde8cb83ff3921825a0c00f9be0782c6115084cee42de22a6f  eco/6_final.def

The mutants check of each revision printed a note from the sign-off
command that its two survivors were not tried for equivalence, because a
helper program of the synthesis tool it calls stopped on an assertion. The
check passed (28 of 30 killed), and the survivors keep the written
dispositions of the testbench's section Mutants.

The release bars then ran on the same build folder, side by side, the base
with eight jobs and the ECO with four::

    signoff run signoff/ddce.toml -j 8 --release --out build/signoff/release/ddce
    signoff run signoff/ddce_eco.toml -j 4 --release --out build/signoff/release/ddce_eco

Both passed, the base in 20 min and the ECO in 28 min::

    SIGNOFF PASS ddce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ddce_eco: 31 passed; not applicable: rebuilt, levels, faults

CI ran ``make test`` on a fresh checkout of commit 3e7f515 with an empty
home folder and passed in 3 min.

Not run in this record: the kit's extra DRC rules (runs, DRC with the
extra rules) and the density rules (integration notes, section Fill and
density).
