Integration notes
=================

The block is a flat hard macro of 3,170 x 1,980 um. Its signal pins lie on
the west, south and east edges, its supply pins are TopMetal1 straps across
the whole die, and it uses no TopMetal2, which the chip keeps for its own
grid. Signals are routed on Metal2 to Metal5 only. The abstract obstructs
every layer from Metal1 to TopMetal1 over the whole outline, so the chip
routes over the block on TopMetal2 only. The outline was fixed at RTL
freeze (Floorplan, section Outline).

Signal pins
-----------

Pins on the west and east edges are on Metal3, pins on the south edge on
Metal2. Coordinates are in um from the die's lower left corner.

=========================================  =======  =============================  ==========  ===============
Pins                                       Edge     Span                           Clock       Budget (func)
=========================================  =======  =============================  ==========  ===============
``clk``, ``rst_n``                         south    x 59 to 60                     none        asynchronous
``pclk``, ``presetn``                      south    x 61 to 667                    none        asynchronous
``apb_*``                                  south    x 61 to 667                    ``pclk``    9.0 ns each way
``scan_en``, ``test_mode``, ``scan_*``     south    x 61 to 667                    both        4.0 ns each way
``s_axis_*``                               west     y 638 to 1581                  ``clk``     4.0 ns each way
``m_axis_*``                               east     y 934 to 1276                  ``clk``     4.0 ns each way
=========================================  =======  =============================  ==========  ===============

Port budgets count from the mean clock arrival at the block's registers.
Every input is timed as driven by ``sg13g2_buf_4`` and every output as
loaded with 15 fF. Every stream and APB port but ``m_axis_tready`` is driven
by or captured in a flip-flop with only buffers between it and the pin.
``m_axis_tready`` steers the output register's load enable in the same
cycle. The resets pass the test-mode bypass of their synchronizers, and
``scan_en``, ``test_mode`` and the scan ports pass buffers and inverters.

The north edge carries no pins. Its part east of bank 2 (x 2,494 to 3,150)
is where the output stream moves in the ECO revision.

Clock entry
-----------

``clk`` and ``rst_n`` enter on the south edge within 40 um of the core's
southwest corner (x 20.16 um), next to the chip's clock generator. ``pclk`` enters on the south
edge in the west part. In scan shift the chip drives the same 25 MHz clock
onto ``clk`` and ``pclk``. The block contains no clock multiplexer.

The port budgets assume that the chip's registers on each interface are
clocked together with the block's own registers, because the budgets count
from the mean clock arrival inside the block. The chip's clock tree must
therefore take each clock pin as a sink with the block's insertion delay,
and reach it earlier than those registers by that delay. The timing models
give the insertion delay as clock-tree arcs:

=========  ============================  ============================  ============================
Clock      Slow                          Typical                       Fast
=========  ============================  ============================  ============================
``clk``    2.13 to 2.63 ns               1.39 to 1.72 ns               0.93 to 1.18 ns
``pclk``   0.84 to 0.89 ns               0.55 to 0.59 ns               0.38 to 0.41 ns
=========  ============================  ============================  ============================

Each entry is the span from the minimum to the maximum clock-tree arc of the
base's models, at an input transition of 0.097 ns. The ECO keeps the base's
clock tree.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 6 um wide, running the full
height of the die. Each net has a strap every 150 um, and the two nets
alternate at 75 um.

=====  =========================================  =======
Net    Strap centres (x, um)                      Count
=====  =========================================  =======
VDD    125.16 + 150 k, k = 0 to 20                21
VSS    50.16 + 150 k, k = 0 to 20                 21
=====  =========================================  =======

Six shorter TopMetal1 straps, about 350 um long, stand in the channels
between neighbouring memories of the north and south strips (VDD at
x 831.38, 1,677.26 and 2,331.62 um, VSS at 840.50, 1,494.86 and 2,340.74 um).
They are pins of the abstract too, and the chip need not feed them. The
Metal1 rails of the rows run to the west and east edges of the outline and
appear there as small pins of both nets, so the chip must keep its own
Metal1 at the PDK's spacing from those edges.

The memories' ``VDDARRAY!`` is joined to ``VDD`` inside the block.

Supply feed and IR drop
-----------------------

The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps. The block's static IR analysis assumes east-west TopMetal2
straps of each net every 200 um, VDD at y = 100 + 200 k um and VSS at
y = 200 + 200 k um, and feed points at every crossing with a strap of the
same net (210 points on VDD and 189 on VSS). The chip grid must offer at least this
density. The static drop inside the block is held to 2 % of the supply on
each rail; the drop in the chip's own grid comes on top.

Fill and density
----------------

The block's GDS carries no metal or active fill. Its rows are closed with
filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``), which draw only the
cells' own layers. The sign-off DRC runs the PDK's main rules. Its
extra rules were run on each revision on their own (``make drc-extra``),
and gave no marker, except that the latch-up rules LU.c and LU.c1 have no
result from the sign-off command: it runs them flat on one core, and no run
of them has finished. The project runs those two rules in strips of the die
(``make latchup``), and they gave no marker on either revision (runs, DRC
with the extra rules).
The PDK's density rules are not part of sign-off, because they apply to the
chip after fill. They were run once on the base layout of run b8 without
fill, and report the global densities below.

==========  ===========  ==============  =====================
Layer       Density      Kit's window    Rules below minimum
==========  ===========  ==============  =====================
Activ       17.2 %       35 to 55 %      AFil.g, AFil.g2
GatPoly     12.7 %       at least 15 %   GFil.g
Metal1      13.2 %       35 to 60 %      M1.j, M1Fil.h
Metal2       4.2 %       35 to 60 %      M2.j, M2Fil.h
Metal3       6.1 %       35 to 60 %      M3.j, M3Fil.h
Metal4      19.7 %       35 to 60 %      M4.j, M4Fil.h
Metal5      14.4 %       35 to 60 %      M5.j, M5Fil.h
TopMetal1    8.2 %       25 to 70 %      TM1.c
TopMetal2    0.0 %       25 to 70 %      TM2.c
==========  ===========  ==============  =====================

The chip's fill must therefore reach every layer's minimum inside the
block's outline too. Inside the outline the fill must keep the PDK's
spacing from fill to drawn shapes on every layer, and must leave the
block's signal pins and TopMetal1 straps free. TopMetal2 belongs to the
chip, which fills it along with its own grid. The block's timing was signed
off with parasitics extracted without fill, so the capacitance that the
chip's fill adds to the block's wires is not covered by the block's slack
and must be checked in the chip's timing.

ECO revision
------------

In the ECO revision the output stream leaves the block on the north edge,
east of the north memory strip, where a demapper above the block can take it.
The 69 ``m_axis_*`` pins move there from the east edge, which then carries no
pins. Every other pin keeps its edge, place and shape. The stream budgets of
the ECO are given under Hand-off views, and its constraints are
``constraints/ddce_eco_func.sdc`` and ``constraints/ddce_eco_shift.sdc``.

The pins are on Metal2, 0.2 um wide and 0.72 um deep from the north edge of
the die (y 1,979.28 to 1,980), like those of the south edge. They lie in the
span from the end of bank 2's 10 um halo (x 2,503.7) to the core's east edge
(x 3,150). The pitch is 9.12 um (19 Metal2 tracks), the largest whole number
of tracks at which all 69 pins fit the span, and the row is centred in it.
Pin k, counted from 1 at the west end, has its centre at
x = 2,508.00 + 9.12 k um.

=========  ==========================================================  ======================
Pins       Signals, west to east                                       Centres (x, um)
=========  ==========================================================  ======================
1 to 5     ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,     2,517.12 to 2,553.60
           ``m_axis_tuser[0]``, ``m_axis_tuser[1]``
6 to 37    cell of stream 0: ``m_axis_tdata[0]`` to ``[23]``           2,562.72 to 2,845.44
           (I and Q), then ``[48]`` to ``[55]`` (weight)
38 to 69   cell of stream 1: ``m_axis_tdata[24]`` to ``[47]``          2,854.56 to 3,137.28
           (I and Q), then ``[56]`` to ``[63]`` (weight)
=========  ==========================================================  ======================

The order is kept in ``eco/ddce_eco_pins.txt``, one pin a line from west to
east, and the ECO script places the pins from that file.

The order follows the output stage of the base layout and the way the
demapper uses the word. The registers of the handshake and the side band sit
west of the data registers, so the five control pins come first. In the
delivered base (run b10) ``u_output.valid`` and ``u_output.last`` are placed
side by side at x 1,843 and 1,849 um, next to the input buffer of
``m_axis_tready`` (1,856), and the two ``u_output.user`` registers at 2,947
and 2,974. The order was set on the base of run b8, in which
``u_output.last`` (x 2,706 um) stood west of ``u_output.user`` (2,795). Of
the 64 data registers, 56 are spread over x 2,568 to 3,077 and eight stand
near x 1,800, with no order by bit, so the data pins are ordered for the
demapper.
Each cell's I, Q and channel-state weight are adjacent, so that the demapper
can take the two cells into two datapaths side by side, and the bits of each
field ascend from west to east. The wide pitch leaves the chip's router room
between the two blocks.

The ECO script adds, removes, moves and resizes no cell. The router's
antenna repair may add a diode on a new route, and on the ECO of run e3 it
added one, on that of run e4 none. The output registers and
their buffers of the base drive the new routes, which run about 1 mm north
from the output stage, and the transition at the pins reaches 1.38 ns at
the slow corner with the 15 fF load (``m_axis_tdata[59]``, with the
parasitics of sign-off run e4), inside the cells' limit of 2.5 ns. The clock tree and the wiring of
every other net are those of the base (runs, ECO revision on the routed
base).

Hand-off views
--------------

Both revisions are delivered, and ``make views`` builds the views of each in
a folder of its own, ``build/views/base`` and ``build/views/eco``. The two
folders hold the same files:

================================  ==========================================================
File                              Content
================================  ==========================================================
``ddce.gds``                      layout, with the cells and memories merged in
``ddce.lef``                      abstract: outline, signal pins, supply straps, and
                                  obstructions over every layer that the block occupies
``ddce.v``                        routed netlist, antenna diodes included
``ddce_slow_1p08V_125C.lib``      timing model at the slow corner, and likewise
``ddce_typ_1p20V_25C.lib``        at the typical and fast corners
``ddce_fast_1p32V_m40C.lib``
``ddce_slow_1p08V_125C.spef``     parasitics at maximum RC, nominal RC and minimum RC
``ddce_typ_1p20V_25C.spef``
``ddce_fast_1p32V_m40C.spef``
``ddce_func.sdc``                 constraints of the functional and scan shift modes
``ddce_shift.sdc``
``ddce_pins.txt``                 pin order, one pin a line, each edge under a comment line
================================  ==========================================================

The parasitics are extracted by OpenROAD with the PDK's OpenRCX rules, which
hold a single nominal model. The slow and fast corners scale that extraction:

=========  =========  ==========================================
Corner     RC         Resistance and capacitance against nominal
=========  =========  ==========================================
slow       maximum    +12 %
typical    nominal    as extracted
fast       minimum    -12 %
=========  =========  ==========================================

Each timing model is written in a session of its own, with its corner's
Liberty and SPEF, from the functional constraints without the
``set_driving_cell`` line. The clock source latency is zero, so every arc
from ``clk`` or ``pclk`` includes the block's own insertion delay. The arcs
carry no on-chip variation, and the chip's derates apply to them as to any
cell. Each library is named after its corner (``ddce_slow_1p08V_125C`` and
so on), holds that corner's operating conditions, and gives the outline's
area, 6,276,600 um2. The fast model is written with the memories' -55 C
view, which stands in for the missing -40 C view. No path from or to a port
passes through a memory, so the memories enter the models' arcs only as
loads of the clock tree.

The netlist holds every cell of the layout but the filler cells. It differs
from the flow's own netlist, which the sign-off runs read, only in the
antenna diodes that the router added (one in the ECO revision, none in the
base), and the parasitics name the same instances.

Each SDC stands alone. It sources no other file and names no path outside
the views. Port delays count from the clock pin of a reference register, the
register whose clock arrival lies nearest the mean arrival of its clock's
registers at all three corners of that layout:

=========  ===========================================================  ===========================================================
Clock      Reference pin, base                                          Reference pin, ECO
=========  ===========================================================  ===========================================================
``clk``    ``u_loop.u_predictor.hint_pre[45]$_DFF_P_/CLK``               ``u_loop.u_predictor.hint_pre[47]$_DFF_P_/CLK``
``pclk``   ``u_registers.table_address[3]$_DFF_P_/CLK``                  ``u_registers.table_address[3]$_DFF_P_/CLK``
=========  ===========================================================  ===========================================================

The reference pins lie inside the block, so the SDC serves timing of the
block's netlist with its SPEF. A chip that times the block by its Liberty
model gets the same relation from the model's arcs.

At the ports, the revisions differ only in the output stream's edge and the
stream budgets:

=====================================  ====================  ====================
Item                                   Base                  ECO
=====================================  ====================  ====================
``m_axis_*`` pins                      east edge             north edge, east of
                                                             x 2,494 um
Output delay of ``m_axis_tdata``,      4.0 ns                5.5 ns
``_tuser``, ``_tlast``, ``_tvalid``
Input delay of ``s_axis_tdata``,       4.0 ns                5.0 ns
``_tvalid``, ``_tlast``
=====================================  ====================  ====================

``ddce_pins.txt`` of the base is read off its layout, from south to north on
the west and east edges and from west to east on the south and north edges.
That of the ECO is the order committed with the ECO script, which lists the
``m_axis_*`` pins from west to east. The other pins of the ECO are where the
base has them.

Both revisions carry the cell name ``ddce`` and the same ports, so the chip
takes every view from one folder. The base matches the chip's present
floorplan. The ECO serves the revised floorplan, which moves the demapper
north and is used once the demapper's memory rework is approved.

Checks of the ECO revision
--------------------------

Besides its sign-off configuration (``signoff/ddce_eco.toml``), the ECO is
held to the routed base by the project's own checks. ``make own-checks-eco``
runs all of them, and ``make test-eco-checks`` shows each comparison failing
on damaged copies of the base.

=========================  ====================================================================
Target                     Holds
=========================  ====================================================================
``check-floorplan-eco``    the floorplan rules of the base on the ECO's routed DEF, with the
                           ``m_axis_*`` pins on the north edge east of bank 2, in exactly the
                           order of ``eco/ddce_eco_pins.txt``
``eco-disturbed``          standard cells added, removed, resized or moved against the base, at
                           most 4 % of the base's standard cells
``eco-clock-tree``         every buffer, inverter and clock gate from ``clk`` and ``pclk`` to
                           the sinks, equal to the base's in name, master, place, orientation
                           and driver
``clock-skew-eco``         insertion delay of ``clk`` at most 2.7 ns and skew at most 0.6 ns
                           over every sink, memories included, at the slow corner
``scan-shift-eco``         a shift through every chain of the ECO's routed netlist
``xcheck-eco``             no control output unknown after reset, on the ECO's routed netlist
=========================  ====================================================================

Standard cells are the instances of LEF class ``CORE``, antenna and tie cells
included. Filler and decap cells are left out because the router places them
afresh, and so are the memories. A cell whose master changed counts as
resized even if it also moved, so each cell counts once. The scan shift takes
the chain report that the ECO writes, or the base's where the ECO writes none,
and fails when the report and the netlist list different scan flops.
