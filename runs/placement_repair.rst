Placement: timing-driven placement and setup repair
===================================================

Runs p1 and p2, on the RTL as first integrated (58,727 cells after
synthesis, 7,749 registers, 411 clock gates), slow corner, ideal clocks, 5 %
OCV and the functional uncertainties.

Before
------

The stock placement stage only repairs slew, capacitance and fanout. Run p1
placed the design with wirelength-driven global placement and no setup
repair. The worst path ran 16.1 ns from ``u_loop.u_equalizer.s2[22]`` to
``u_loop.u_slicer.sd2[21]``, through undersized cells driving long wires::

    _083075_/Y (sg13g2_nor4_1)    1.191    8.716 ^   slew 1.226
    _092711_/Y (sg13g2_nor4_1)    1.402   13.693 ^   slew 1.443
    _093077_/Y (sg13g2_nand2_1)   1.253   14.946 v
    u_loop.u_slicer.sd2[21]/D                16.106    slack -6.804

The asynchronous group showed a second fault of the constraints rather than
of the layout: ``test_mode`` was timed as a clocked input with 4 ns of input
delay through the reset bypass into every register's clear (slack -0.625).
``test_mode`` is static in every mode, and sign-off holds it by case
analysis, so the layout constraints now hold it at 0 as well.

Fix
---

Global placement is timing-driven, and a setup repair with ideal clocks runs
after the placement repair (``flow/place_repair.tcl``), before detailed
placement. Run p3 then held each memory's capture register in a row just
outside its pin channel (``flow/macros.tcl``), because in p2 the worst path
was a read of bank 5 whose capture flop sat far from the bank::

    u_loop.u_store.bank[5].u_sram.u_macro/A_DOUT[46]   7.663   7.663 ^
    rebuffer9255/X (sg13g2_buf_1)   cap 0.154   0.732   8.395 ^   slew 0.977
    u_loop.u_store.bank[5].capture[46]/D                8.541      slack 0.586

After
-----

=====  ====================================  =========  ===========  ==========  ===========
Run    Change                                WNS (ns)   TNS (ns)     Hold (ns)   Utilization
=====  ====================================  =========  ===========  ==========  ===========
p1     stock placement                       -6.804     -1722.7      -0.551      58.7 %
p2     timing-driven, setup repair           +0.586     0            -0.580      59.8 %
p3     capture rows beside the pin channels  +0.673     0            -0.440      see runs.csv
=====  ====================================  =========  ===========  ==========  ===========

Hold is repaired after the clock tree and is listed here only as found. The
worst path of p3 is a loop step (``u_loop.u_sequencer.step[10]`` to
``u_loop.u_equalizer.g12[16]``, 8.66 ns).

Open
----

* Utilization at placement is 59.8 %, above the 52 % target, before the
  clock tree and routing repairs. The cell area of the synthesized netlist
  (0.90 mm2, 1.12 mm2 placed with scan flops and repair) exceeds the 0.725 mm2
  that the outline leaves for standard cells.
* The eight core scan chains hold 937 flops each (7,490 flops on ``clk``),
  above the limit of 600. With nine chains fixed by the ports, the limit
  allows at most 4,792 flops on ``clk``.
