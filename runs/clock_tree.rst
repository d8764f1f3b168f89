Clock tree: spine and tree builder
==================================

Runs c1 to c4, on the placed layout of p3 (7,529 sinks of ``clk``, 411 clock
gates, eight memory clock pins), slow corner, estimated wires, measured by
``scripts/clock_skew.tcl`` over every sink of ``clk``. Targets: insertion
delay at most 2.7 ns, skew at most 0.6 ns.

c1: spine with the gated nets listed
------------------------------------

The spine of ``sg13g2_buf_16`` ran to five taps, each split into a head for
the clock gates and a head for the other sinks, and the tree builder was
given the heads and all 411 gated nets as the nets to build. It built each of
them alone, from about 0.05 ns for a gate with few registers to 0.9 ns for
one whose registers spread over the band, so the heads could not be brought
together by delay cells at their roots::

    clock head clock_spine_north_plain ends at 2.656 ns
    clock head clock_spine_south_plain ends at 2.887 ns
    insertion delay: 3.032 ns at u_loop.u_store.capture_pending[5]/CLK
    earliest sink:   2.065 ns at u_loop.u_slicer.region_entry[160].entry[3]/CLK
    skew:            0.968 ns

c2: tree builder alone
----------------------

The builder ran on both clocks from their pins, with a ``sg13g2_buf_16`` at
the root, leaf clusters of 8, its own skew bound of 0.4 ns and copies of clock
gates whose registers lie far apart. It balances the branches behind the
gates against the rest. Both targets were met.

c3 and c4: spine kept, builder below it
---------------------------------------

The spine was built before the builder and marked dont_touch, and the
builder then ran on the whole clock as in c2. It kept the spine and built
below each tap. In c3 every branch still had the stage count of the longest
one, and the heads got delay cells afterwards: the tree was balanced, but
the padding brought it to the latest head. c4 gives each branch only the
stages its length needs (one every 1 mm) and leaves the balancing to the
builder::

    clk (in)                          0.035
    clock_spine_root/X                0.302
    clock_spine_trunk_2/X             0.882
    clock_spine_centre_1/X            1.360
    ..._gate_pre.u_cell/GCLK          2.096
    u_loop.u_sequencer.pre_tag[9]/CLK 2.490

Results
-------

=====  ==========================================  ===============  =========  ========
Run    Tree                                        Insertion (ns)   Skew (ns)  Verdict
=====  ==========================================  ===============  =========  ========
c1     spine, gated nets listed, heads padded      3.032            0.968      fails
c2     builder alone                               2.486            0.370      meets
c3     spine kept, equal branches, heads padded    2.899            0.445      fails
c4     spine kept, branches by length              2.555            0.435      meets
=====  ==========================================  ===============  =========  ========

The flow uses c4, the spine of the plan with the builder below it. The gated
nets are not listed for the builder, because it balances gated branches only
when it builds them together with the rest of the tree. After the tree and
the repair of ``flow/post_cts.tcl``, setup had 0.378 ns of slack and hold met
its margin of 0.1 ns with 395 hold buffers.

After routing
-------------

Routed and extracted, c4 measured 2.549 ns and 0.610 ns: the memory clock
pins, which the builder had hung high in the tree, were the earliest sinks
(``u_loop.u_store.bank[4]...A_CLK`` at 1.939 ns). Two changes followed:

* c5 takes the memory clock pins off the clock net before the builder runs
  and gives each a buffer on a leaf of the register tree afterwards;
* c6 lets the west tap leave the trunk where it turns into the band. In c5
  it branched from the centre and ran 1 mm back west, which made the input
  registers at the west pins the latest sinks (2.740 ns in b3).

=====  ============================================  ===============  =========
Run    Tree, routed and extracted                    Insertion (ns)   Skew (ns)
=====  ============================================  ===============  =========
c4     spine, builder below                          2.549            0.610
c5     memory pins on their own leaf buffers         2.740            0.491
c6     west tap from the turn                        2.468            0.422
b5     c6 after the repair on the routed layout      2.628            0.470
b7     the same, with the flow files as they stand   2.469            0.374
=====  ============================================  ===============  =========

The repair on the routed layout (``tools/routed_repair.tcl``, see the routing
record) evens the tree out again, and its hold buffers move the latest sink
to the input registers at the west pins. Sign-off's ``clocks`` check (clock
slew at the typical corner, port registers against their mean arrival)
passed on b5 and b7.
