Integration notes
=================

The block is a flat hard macro of 3,170 x 1,980 um. Its signal pins lie on
the west, south and east edges, its supply pins are TopMetal1 straps across
the whole die, and it uses no TopMetal2, which the chip keeps for its own
grid. Signals are routed on Metal2 to Metal5 only, so the chip may route
over the block on TopMetal1 between the straps and on TopMetal2 anywhere.
The outline was fixed at RTL freeze (Floorplan, section Outline).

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
``m_axis_*``                               east     y 856 to 1022                  ``clk``     4.0 ns each way
=========================================  =======  =============================  ==========  ===============

Port budgets count from the mean clock arrival at the block's registers.
Every input is timed as driven by ``sg13g2_buf_4`` and every output as
loaded with 15 fF. Every port but ``m_axis_tready`` is driven by or captured
in a flip-flop with no logic between it and the pin. ``m_axis_tready`` steers
the output register's load enable in the same cycle.

The north edge carries no pins. Its part east of bank 2 (x 2,494 to 3,150)
is where the output stream moves in the ECO revision.

Clock entry
-----------

``clk`` and ``rst_n`` enter on the south edge within 40 um of the west
corner, next to the chip's clock generator. ``pclk`` enters on the south
edge in the west part. In scan shift the chip drives the same 25 MHz clock
onto ``clk`` and ``pclk``. The block contains no clock multiplexer.

The chip's clock net must reach the ``clk`` pin with the same latency as the
clocks of the logic that drives and takes the two stream interfaces, because
those budgets count from the mean arrival inside the block.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 6 um wide, running the full
height of the die. Each net has a strap every 150 um, and the two nets
alternate at 75 um.

=====  =========================================  =======
Net    Strap centres (x, um)                      Count
=====  =========================================  =======
VDD    125.16 + 150 k, k = 0 to 18                19
VSS    50.16 + 150 k, k = 0 to 18                 19
=====  =========================================  =======

The memories' ``VDDARRAY!`` is joined to ``VDD`` inside the block.

Supply feed and IR drop
-----------------------

The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps. The block's static IR analysis assumes east-west TopMetal2
straps of each net every 200 um, VDD at y = 100 + 200 k um and VSS at
y = 200 + 200 k um, and feed points at every crossing with a strap of the
same net (171 points on each net). The chip grid must offer at least this
density. The static drop inside the block is held to 2 % of the supply on
each rail; the drop in the chip's own grid comes on top.
