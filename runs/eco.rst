ECO revision on the routed base
===============================

The ECO revision is made by ``make eco`` from the routed base of run b8. The
script ``eco/ddce_eco.tcl`` moves the 69 pins of the output stream from the
east edge to the north edge, east of bank 2, in the order of
``eco/ddce_eco_pins.txt``, and times the layout with the ECO's flow
constraints (output delay 5.5 ns on the output stream, input delay 5.0 ns on
the input stream). Only the nets and cells between the stream ports and
their first registers may be repaired. Every other net and cell, the clock
network included (3,550 nets, 3,548 cells), is dont_touch while the repair
runs. The flow's finish then writes the final database, DEF, netlist, SPEF
and GDS of the variant ``eco``. The whole target takes about one minute on
four threads, of which the ECO script takes about 25 s, the final report 11 s
and the GDS merge 22 s.

e1: repair on placement estimates
---------------------------------

The first run repaired the port cones on placement estimates. These read
the untouched core far worse than its routing, so setup repair started from
a miss that the routed layout does not have::

    0 |  0 |  0 |  0 | 0 | 0 | +0.0% | -0.780 | -57.8 | 265 | u_loop.u_slicer.sd2\[23\]$_DFF_P_/D
    [INFO ECO-0005] cells: 32 added, 21 moved, 36 resized, 137 removed

The paths that missed were frozen, but the repair still worked on the
cones. It took out 137 buffers of the base's hold repair on the output
paths, added 32 and resized 35 drivers for load. On the routed layout none
of this was needed: the output paths met setup by 2.17 ns and hold by
0.15 ns. The changes were dropped, because the ECO is to change no more
than timing needs.

Fix: the port nets are routed globally first, and repair times every net on
global routes. Setup repair also keeps the existing buffers.

e2: global routes before repair
-------------------------------

On global routes the whole block meets setup with more than the 0.3 ns
margin (the base reads +0.54 ns in the same two-corner session), so setup
repair finds nothing, and the port cones need no repair of slew or load::

    [INFO RSZ-0098] No setup violations found
    [INFO ECO-0005] cells: 0 added, 0 moved, 0 resized, 0 removed
    [INFO ECO-0006] disturbed: 0 of 79621 standard cells (0.00 %, limit 4 %)
    [INFO ECO-0007] wires of 69 nets taken up

Hold repair named two endpoints inside the 0.15 ns margin, both frozen
(``u_loop.u_slicer.threshold[11].entry_i[9]``, +0.113 ns on global
routes), and changed nothing. The router ended with no violation. One
antenna fault on a new route was cured by a jumper, and check_antennas then
found none. Global routing reported no overflow.

The final DEF was compared with the base's. Only the 69 moved pins and the
wiring of their 69 nets differ. Every component, every other net (clock nets
included) and both supply nets are unchanged, as are the die, the rows and
the routed netlist (``6_final.v`` matches the base's line for line).

========================================  ===================  ===================
Figure                                    Base, ECO SDC        ECO
========================================  ===================  ===================
Setup, func, slow (flow extraction)       +0.391 ns            +0.391 ns
Hold, func, fast (flow extraction)        +0.140 ns            +0.140 ns
Setup, shift, slow (flow extraction)      +4.618 ns            +4.618 ns
Output stream, setup, slow                +2.71 ns             +2.12 ns
Output stream, hold, fast                 +0.16 ns             +0.31 ns
``m_axis_tready`` paths, setup, slow      +2.92 ns             +2.82 ns
``m_axis_tready`` paths, hold, fast       +0.23 ns             +0.28 ns
Input stream, setup, slow                 +3.24 ns             +3.24 ns
Input stream, hold, fast                  +0.24 ns             +0.24 ns
Setup, sign-off                           +0.024 ns (b8)       +0.023 ns
Hold, sign-off                            +0.047 ns (b8)       +0.047 ns
Insertion delay and skew of ``clk``       2.459 / 0.445 ns     2.459 / 0.445 ns
Standard cells                            79,621               79,621, none added
                                                               or moved
========================================  ===================  ===================

The flow's figures come from ``make eco-timing``, one session for each mode
and corner, with the SPEF of the final report. The sign-off figures of the
base are those of run b8 under the base constraints. Those of the ECO come
from ``signoff run signoff/ddce_eco.toml --only slack,electrical``::

    PASS  electrical   19 of 19 items passed, 444 s
    PASS  slack        39 of 39 items passed, 445 s
    figures: period_ns=10 setup_slack_ns=0.023274 hold_slack_ns=0.047202

The worst output path is now ``u_output.data[2]`` to ``m_axis_tdata[2]``
(+2.18 ns at sign-off's slow corner). The existing ``sg13g2_buf_1`` at the
end of each output path drives about 1 mm of new route and 0.21 pF, with a
transition of 1.34 ns at the pin (limit 2.5 ns).

e3: the ECO on run b9
---------------------

Run b9 is the base rebuilt with the held table entry and the balanced scan
chains. ``make eco`` made the same changes on it: 69 pins, the wiring of
their 69 nets, no cell added, moved, resized or removed by the script. The
router's antenna repair then put one antenna diode (``ANTENNA_1``) on a new
output route, which the own count of disturbed instances shows (1 of 80,806
standard cells). The ECO's flow timing (``make eco-timing``) read +0.464 ns
of setup and +0.163 ns of hold in the functional mode, and the insertion
delay and skew of ``clk`` stayed at 2.438 ns and 0.377 ns, as in b9. The
whole sign-off of e3 passed (runs, Sign-off of both revisions). The
slowest transition at an output pin is 1.52 ns on ``m_axis_tuser[1]``, read
once with OpenSTA on the routed netlist with the slow parasitics of
sign-off run e3 (clean build of commit 24a51af). The hold buffer that drives
it takes 0.24 pF of new route. On b8 the slowest had been 1.34 ns.
The equivalence checker proves the routed netlist of e3 equal to the
synthesized netlist register by register, and so to the RTL
(``make equiv-eco``, runs, Equivalence of the laid-out netlists).

Run b10 is the base laid out again from the mended RTL (runs, Port faults
mended, runs b10 and e4). ``make eco`` ran unchanged on it and made the same
changes: 69 pins and the wiring of their 69 nets. This time the router's
antenna repair added no diode, so none of the 78,910 standard cells is
disturbed, and the 3,664 clock-tree cells are those of b10. The slowest
transition at an output pin is 1.38 ns on ``m_axis_tdata[59]``, read once
with OpenSTA (``report_slews`` on every ``m_axis`` output) on the routed
netlist with the slow parasitics of sign-off run e4 (clean build of commit
c00f604). The output registers of b10 are spread further west than those
of b9, and the slowest new route is driven by the delay cell that buffers
``m_axis_tdata[59]`` in the base (``output9391``, ``sg13g2_dlygate4sd2_1``). On the base b10 the slowest
output transition is 0.87 ns.

A first whole sign-off of e3, started beside the base's extra DRC run, was
stopped by the machine's memory limit during its DRC step, after every
other check had passed. The sign-off runs of ``make signoff`` now go one
after the other.

The ECO's configuration on the base constraints
-----------------------------------------------

The ECO's sign-off configuration must reject the base's 4.0 ns stream
budgets, or it could pass an ECO that kept them. It was run on the routed
base of b9 (commit c6f806a) with the base's constraints in place of the
ECO's, through its ``[vars]``::

    signoff run signoff/ddce_eco.toml -D func_sdc=constraints/ddce_func.sdc \
      -D shift_sdc=constraints/ddce_shift.sdc \
      -D layout=build/flow/results/ihp-sg13g2/ddce/base --only sdc

It failed on the stream budgets in both modes, and on nothing else::

    FAIL  sdc          17 of 21 items passed, 512 s
      fail input_delay/func: s_axis_tdata[0], ... and 50 more: [0, 4] ns against
        the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 5)
      fail output_delay/func: m_axis_tdata[0], ... and 65 more: [0, 4] ns against
        the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 5.5)
      fail input_delay/shift: (as in func)
      fail output_delay/shift: (as in func)

The other 17 items (reading, derates, periods, uncertainties, drivers,
loads and clock targets) passed.

Checks that stop the script
---------------------------

The script stops with an error if the pin-order file does not name every
``m_axis`` port once (ECO-0010), if a clock net changed (ECO-0011), if a cell
outside the port cones was moved, resized or removed (ECO-0012), or if any
other pin moved (ECO-0013). ``make eco-timing`` fails on negative slack
(ECO-0020). Each was seen to fail on a damaged input: a pin-order file
without ``m_axis_tdata[63]``, a clock root buffer given a larger master, the
``s_axis_tready`` pin placed elsewhere, a new cell joined to a leaf clock net
(the dont_touch flags had to be cleared first, since they refused both the
buffer and the connection), and a 5 ns clock.

The project's own checks of the ECO agree: ``eco-disturbed`` finds 0.00 %
of the standard cells disturbed, ``eco-clock-tree`` finds all 3,548 tree
cells as in the base, and ``clock-skew-eco`` passes. ``check-floorplan-eco``
passes the pins and their order and fails only ``chain_balance`` (core chains
of 950 to 952 flops), as the base does, since the ECO keeps the base's
chains.

Not checked here: the full sign-off of the ECO (frozen items, equivalence,
DRC, LVS, antennas, power and drop). The scan chains are those of the base,
since no flop was added.
