Outline at RTL freeze
=====================

The plan sized the die at 2,920 x 1,825 um from a forecast of 0.6 to 0.8 mm2
of standard cells. The first full pass (b7) routed 1.205 mm2 of cells beside
1.941 mm2 of macros, so the floorplan check read 61.4% utilization against
52% within one point::

    FAIL utilization: 61.37% (cells 1205286 um2, macros 1940804 um2), target 52% within one point

The cells are larger than forecast because the design has 57,900 cells
after synthesis against the estimate of 31,000 (specification, section
Size), most of them in the six complex multipliers and the constellation
tables.

At 52% the core must hold 3.147 mm2 / 0.52 = 6.05 mm2. With the die at
1.6:1 and a 20 um inset, that gives a die of 3,165 x 1,978 um, which was
rounded to 3,170 x 1,980 um. A trial in its own variant (f1) read 52% and
closed setup in the flow's final report (+0.51 ns). The outline was then
fixed in ``flow/config.mk`` and the base rerun (b8).

==========  ================  ============  ====================  ===============
Run         Die (um)          Utilization   Cell area (um2)       Routed clock
==========  ================  ============  ====================  ===============
b7          2,920 x 1,825     61.37%        1,205,286             2.469 / 0.374 ns
b8          3,170 x 1,980     51.84%        1,199,006             2.459 / 0.445 ns
==========  ================  ============  ====================  ===============

In b8 every core chain also ends on a flop with a reset
(``flow/scan_stitch.tcl``). In b7 chain 6 ended on a memory capture
register, and the reset check on the routed netlist read ``scan_out`` as
``0xxxxxxx0``.
