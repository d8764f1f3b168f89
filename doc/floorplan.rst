Floorplan
=========

The block is a macro-dominated rectangle. Seven 1024x64 banks of the matrix
store lie in two strips along the north and south edges, the 256x64 wait
buffer and bank 6 sit at the two ends of the band between them, and the
standard cells fill the band. The floorplan is built by ``flow/macros.tcl``,
which finds the memories by their master name and orders them by instance
name, so that the scripts need no hierarchical paths.

Outline
-------

The die is 3,170 x 1,980 um (1.6:1) and is set by one variable,
``DDCE_DIE`` in ``flow/config.mk``. The core keeps a 20 um inset on every
side. Row snapping moves the core's lower left corner to (20.16, 22.68) um.
The outline was fixed at RTL freeze from the routed cell area of the first
full pass (runs, Outline at RTL freeze).

=========================================  ============  =============
Item                                       Area (mm2)    Share of core
=========================================  ============  =============
Seven 1024x64 banks (784.48 x 336.46 um)   1.848         30.5 %
Wait buffer (784.48 x 118.78 um)           0.093         1.5 %
Standard cells, routed (run b8)            1.199         19.8 %
=========================================  ============  =============

Utilization is the area of standard cells (no filler or decap) and macros
over the core area. It is judged on the routed layout at 52 % within one
point, and run b8 reads 51.84 %.

Macros
------

Both memories have every signal pin on one long edge (the south edge in the
LEF's own orientation). The script reads that edge from the LEF and picks the
orientation from it. Only R0 and MX are used, so that the supply bars
(``VDD!``, ``VSS!`` and ``VDDARRAY!`` on Metal4) always run north-south and
the horizontal Metal5 straps of the grid cross them.

==========  ==============  =============  ============  ===========
Memory      Position        Orientation    Pins face     Origin (um)
==========  ==============  =============  ============  ===========
bank 0      north strip     R0             south         20.58, 1621.58
bank 1      north strip     R0             south         864.90, 1621.58
bank 2      north strip     R0             south         1709.22, 1621.58
bank 3      south strip     MX             north         676.74, 22.68
bank 4      south strip     MX             north         1521.06, 22.68
bank 5      south strip     MX             north         2365.38, 22.68
bank 6      above bank 5    MX             north         2365.38, 479.14
wait        west band       MX             north         20.58, 479.14
==========  ==============  =============  ============  ===========

The north strip starts at the west corner and the south strip at the east
corner. Each strip is 3 x 784.48 + 2 x 60 = 2,473.4 um long, which leaves
656 um free at the northeast corner for the output stage and both revisions'
output pins, and 656 um at the southwest corner for the clock entry, the APB
pins and the register file. Bank 6 lies east-west above bank 5, and the wait
buffer lies at the west end of the band above the west part of bank 3.

Channels and halos
------------------

=====================================  =========  ==================================================
Item                                   Width      Derivation
=====================================  =========  ==================================================
Pin channel (hard blockage)            40 um      carries about 140 live signals of one bank (64 read,
                                                  64 write, 10 address, control) sideways to the
                                                  capture register: 95 tracks on each of Metal3 and
                                                  Metal5 at 0.42 um
Halo on the other edges (cut rows)     10 um      room for the macro grid's straps and pin access
Gap between banks of a strip (soft)    60 um      vertical routes and TopMetal1 straps between banks
Channel above bank 5 and bank 3        120 um     40 um pin channel, 70 um of rows for the capture
                                                  register and select of bank 5 (or bank 3), 10 um halo
Capture row (inclusive region)         60 um      64 capture flops of about 64 um2 each, at a density
                                                  near 10 %, along the 784 um pin edge
=====================================  =========  ==================================================

The pin channels are hard placement blockages across the pin edge plus the
halo on each side. No standard cell may sit there, and the floorplan check
fails on one that does. The gaps between the banks of a strip carry soft
blockages, which keep global placement out but let repair buffers in.
Each memory's capture register (the flops that take ``A_DOUT`` straight
from the pins, found by query) is held by an inclusive region in a 60 um row
just outside the pin channel. The read data leaves the memory 7.3 to 7.7 ns
after the clock at the slow corner, so the wire to the capture register must
stay short, and the 64-bit read buses then run straight across the channel.

Placement density is 0.55 of the free rows. The band holds the logic of the
loop and the array near its centre, and the placer pulls each capture
register to its bank.

Pins
----

=================================================  ==========  ================================================
Pins                                               Edge        Span
=================================================  ==========  ================================================
``s_axis_*``                                       west        from 40 um above the wait buffer to 40 um below
                                                               the north strip
``m_axis_*``                                       east        from 40 um above bank 6 to the core's north edge
``clk``, ``rst_n``                                 south       the 40 um next to the core's west corner
``pclk``, ``presetn``, ``apb_*``, ``scan_*``,      south       from there to 10 um short of bank 3
``test_mode``
=================================================  ==========  ================================================

The north edge carries no pins. Its part east of bank 2 is kept free for the
output stream of the ECO revision. Signal pins are on Metal2 (north and south
edges) and Metal3 (east and west edges).

Power grid
----------

==============  ===========  ===========================  ====================================
Layer           Direction    Width and pitch              Role
==============  ===========  ===========================  ====================================
Metal1          east-west    0.44 um, every row           follow-pin rails of the cells
Metal5          east-west    3.0 um, 20 um per pair       over each memory, crossing its
                                                          Metal4 supply bars (macro grid)
TopMetal1       north-south  6.0 um, 150 um per net,      the block's supply pins, joined down
                             VDD and VSS 75 um apart      to the rails and to the Metal5 straps
==============  ===========  ===========================  ====================================

TopMetal2 carries nothing of the block. The chip's TopMetal2 straps cross the
TopMetal1 straps and feed them. The memories' ``VDDARRAY!`` joins ``VDD``.
Signals route on Metal2 to Metal5 only.

Scan
----

Every flop is synthesized as ``sg13g2_dfrbpq_1`` and swapped for
``sg13g2_sdfrbpq_1`` right after the floorplan, before the grid is built
(``flow/scan_replace.tcl``). The swap also ties every scan enable to
``scan_en``. After the first global placement the flops are stitched by
location (``flow/scan_stitch.tcl``):

* the flops of ``clk`` are split west to east into eight groups whose sizes
  differ by one flop at most, one for each of ``scan_in[7:0]`` and
  ``scan_out[7:0]``;
* the flops of ``pclk`` form chain 8;
* each chain runs north through the west half of its group in 40 um bands and
  back south through the east half, so that both of its ends lie near the
  scan pins on the south side;
* a chain never ends on a synchronizer's first stage (a flop whose data comes
  from the other clock, or a reset synchronizer stage); such a flop is moved
  one place up the chain.

The chain order is written to the flow's reports (``scan_chains.txt``).
Placement then buffers ``scan_en`` into a tree.

The core chains must be balanced within one flop of each other and hold at
most 1,000 flops each. The limit keeps the load of a pattern under 40 us at
the 25 MHz shift clock. The RTL has 7,851 flops on ``clk`` and 293 on
``pclk``, so the core chains hold 981 or 982 flops. The floorplan check holds
the placed and the routed layout to both rules.

Clock
-----

``clk`` enters at the southwest corner, beside the chip's clock generator,
while the banks, the loop and the output stage lie 1.5 to 4.5 mm away. The
target at the slow corner is an insertion delay of at most 2.7 ns and a skew
of at most 0.6 ns over every sink of ``clk``, memory clock pins included.
``scripts/clock_skew.tcl`` measures both.

The tree is built in two parts. ``flow/clock_spine.tcl`` runs before the
tree builder:

* A spine of ``sg13g2_buf_16`` stages, about 1 mm apart on a non-default
  rule of twice the width and spacing, runs from the pin north through the
  southwest corner, east through the corridor between bank 3's pin channel
  and the wait buffer, north into the band and east to its centre.
* Branches run to five taps: the west band (input stage and wait buffer),
  the north strip's pin edges, the centre of the band, the south strip and
  bank 6, and the northeast output corner. The west branch leaves the trunk
  where it turns into the band, the others at the centre, each with a stage
  for every 1 mm of its length. Every load of the clock pin joins its nearest
  tap. The spine cells are marked dont_touch.
* The memories' clock pins are taken off the clock net. Left to the tree
  builder they were clocked well before the registers.

The tree builder then runs on both clocks from their pins, with leaf clusters
of at most 8 sinks (the kit's fanout limit binds clock nets too), a bound of
0.4 ns on its own skew and copies of clock gates where their registers lie
far apart. It keeps the spine, builds below each tap, and balances the
branches behind the clock gates against the rest of the tree. It is not
given the gated nets as a list: built one by one, those trees are not
balanced against each other, and the skew then exceeded the limit.

After the tree, ``flow/post_cts.tcl`` gives each memory clock pin a
``sg13g2_buf_8`` of its own, fed from a leaf net of ``clk`` that is ungated,
not inverted and below the fanout limit (of those within 300 um of the pin,
the one clocked earliest). The buffer sits at the leaf's driver and drives
the wire to the pin, so the memory is clocked with the registers around it,
and neither the leaf's registers nor the memory pin see a slow edge.
The constraints are then read again, so that the port budgets count from the
built tree's mean arrival, and setup and hold are repaired.

Budget at the slow corner: spine 1.3 ns, tree and gates 1.1 ns, reserve
0.3 ns. On the routed layout of the first full pass the tree measures
2.469 ns of insertion delay and 0.374 ns of skew.
``pclk`` has its own tree from its pin in the southwest corner.

Routing
-------

Signals are routed on Metal2 to Metal5. The flow repairs setup with 0.3 ns
and hold with 0.15 ns of margin, and slew and load 20 % inside their limits,
because sign-off extracts the slow corner with 12 % more capacitance and the
fast corner with 12 % less than the flow's nominal extraction. After detailed
routing the clock tree is evened out once more and the same repairs are made
on the extracted routing, since routes round the macros can run far longer
than the estimate that placement repaired against. Filler cells close the
rows, without decap cells, which break the kit's rule M1.b.
