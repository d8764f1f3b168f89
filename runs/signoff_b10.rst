Port faults mended, runs b10 and e4
===================================

Simulation at the block's ports found three faults of the RTL that runs b9
and e3 were built from (review table, PT-1 to PT-3). The RTL was mended in
commit c00f604, the base was laid out again from it (run b10), and the ECO
was rebuilt on that base by its script (run e4).

Faults and mends
----------------

The pilot unit queued pair estimates and symbol ends in two entries, and the
input admitted a carrier only while the queue, counting the carriers in
flight, had room. At a symbol end the symbol end and the next symbol's first
pair filled it while the last estimates of the symbol were still being made,
one per loop frame, so the input was held until all of them had been made.
A measurement copy of the testbench with a source paced at one carrier every
12 cycles, which cannot make up lost time, gave the waits below. The queue
now holds four entries. The largest occupancy seen in these runs is three.

===================================  ==================  ==================
Source paced at 12 cycles            Longest wait        Longest wait
                                     before (cycles)     after (cycles)
===================================  ==================  ==================
DX 3, DY 2, three 6,913-carrier      106, at carrier 0   0
symbols                              of symbol 2
DX 8, DY 4, three 6,913-carrier      480                 0
symbols
DX 23, DY 4, four 1,200-carrier      2,172               0
symbols
DX 16, DY 4, four 1,200-carrier      755                 0
symbols
DX 32, DY 2, four 1,200-carrier      588                 0
symbols
===================================  ==================  ==================

The load of a copy at an idle core was decided from an idle flag that
follows the input stage by about three cycles, so a first carrier accepted
as the copy arrived ran on the old input part and the new loop part. The
load now also needs the input stage and the wait buffer quiet in the same
cycle.

After a symbol of one carrier, carrier 0 of the next symbol was in pre-work
while carrier 0 of that symbol was in the loop, and it read the store one
frame before the write of the same entry. Such a carrier now waits one frame
before pre-work.

The testbench of commit 328b1ed checks each fault at the ports. On the RTL
before the mend four of the twelve sign-off runs failed::

    workload: 48228 cycles for 4000 carriers from output word 2925 (symbol 0, carrier 2925),
      the limit is 48000, and 217 input beats waited more than 1 cycle ... the longest 240 cycles
      at beat 13826 (symbol 2, carrier 0)
    silence: 1 mismatching beats in case single
    apply_mid: 1 mismatching beats in case apply_edge, apply sweep shift 12
    apply_mid +case=disable: 1 mismatching beats in case disable_edge, apply sweep shift 12

and the paced disable alone (``+test=paced +case=disable``) held a word 636
cycles at carrier 0 of symbol 2. On the mended RTL all twelve runs pass, in
23.8 s of simulation, and the mutant check finds the same four survivors as
before, at moved lines.

Layout and sign-off
-------------------

The flow, the floorplan and the ECO script are unchanged. Both revisions
were rebuilt from a clean checkout of commit c00f604, with an empty build
folder, eight threads and ``make signoff SIGNOFF_FLAGS=--record``, which
finished with exit status 0 after 65 min. The base's DEF is the one that a
first layout of the same RTL in a work tree gave (SHA-256 27bcf424...), so
the layout repeats. Global routing ended with no overflow, and the router
left no DRC marker::

    PASS  drc          3 of 3 items passed, 1603 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 474 s
    PASS  drc          3 of 3 items passed, 1662 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures of both
runs to runs/signoff.csv, where they replace those of runs b9 and e3.

==================================  ===================  ===================  ===================
Figure                              Base (b9)            Base (b10)           ECO (e4)
==================================  ===================  ===================  ===================
Setup slack, func, slow             +0.069 ns            +0.234 ns            +0.234 ns
Setup slack, shift, slow            +3.984 ns            +5.714 ns            +5.723 ns
Hold slack, all modes, fast         +0.095 ns            +0.023 ns            +0.023 ns
Port skew, clk, slow                0.162 ns             0.169 ns             0.169 ns
Static IR drop, worst rail          0.10 % (1.2 mV)      0.08 % (0.9 mV)      0.08 % (0.9 mV)
Power at the workload               25.66 mW             25.53 mW             25.54 mW
Wire length                         5.6528e6 um          5.4551e6 um          5.5184e6 um
Cells after synthesis               59,127               58,976               58,976
Frozen: cells added, removed,       not applicable       not applicable       0, 0, 0, 0
resized, moved
Frozen: nets rerouted               not applicable       not applicable       69
==================================  ===================  ===================  ===================

The ten worst setup and hold endpoints of b10 stand in the run record What
limits the base revision. The worst hold slack fell from +0.095 ns to
+0.023 ns on a short path inside the loop whose capture clock comes
0.27 ns late. It is met at every corner and in both modes, and it involves
no memory.

Own checks
----------

================================  ===================================  ===================================
Check                             Base (b10)                           ECO (e4)
================================  ===================================  ===================================
Floorplan, pins, utilization      pass, 51.94 %                        pass, 51.94 %, 69 of 69 pins in the
                                                                       committed order
Core scan chains                  981 to 982 flops, balanced           as the base
Clock insertion and skew, slow    2.348 ns and 0.405 ns                2.348 ns and 0.405 ns
Scan shift                        9 chains, 2,043 shifts               9 chains, 2,043 shifts
Four-state reset check            RTL, synthesized and routed          routed ECO netlist
                                  netlists
Equivalence                       synthesized netlist and RTL,         routed netlist and synthesized
                                  routed and synthesized netlists      netlist
Core reset edges run              RTL and routed netlist               routed ECO netlist
Disturbed instances               not applicable                       0 of 78,910 (0.00 %), limit 4 %
Clock-tree cells                  not applicable                       3,664 equal
================================  ===================================  ===================================

The bad-input test of the ECO checks (``test-eco-checks``) passed in the
same run. The router's antenna repair added no diode on the ECO's new
routes this time, so nothing is disturbed.

Release bars
------------

``signoff run --release`` then ran on the same two layouts in the same build
folder, with runs/signoff.csv as the run above had written it. The base's
release run (eight threads, 26 min) passed, and its record check compared
every figure::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first release run of the ECO, on four threads beside it, was stopped by
the machine's memory limit after 14 min, while the base's release run and
both antenna decks ran at the same time (the kernel ended the sign-off
command at 13 GB). It was run again with only the latch-up strips beside
it, and passed after 39 min::

    PASS  frozen       4 of 4 items passed, 395 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddce_eco: 31 passed; not applicable: rebuilt, levels, faults

Each release run noted that the kit's extra DRC rules were not run, as for
any release of over 10,000 cells.

Checks outside the whole run
----------------------------

``make antenna-strict`` passed on the GDS of both revisions (no marker on
31 rules, runs, Antenna rules with diodes judged layer by layer). The
PDK's extra DRC rules (``make drc-extra``) were not run on b10 and e4.
The latch-up rules LU.c and LU.c1 in strips (``make latchup``) gave no
marker on b10 (20 strips in 86 min on ten jobs) and on e4, whose strips all
draw the base's shapes on the rules' layers (runs, DRC with the extra
rules, section Strips of runs b10 and e4).

Not run: the rest of the extra DRC rules on the new layouts, and the PDK's
density rules, which are for the chip after fill.
