Antenna rules with diodes judged layer by layer
===============================================

The sign-off command's antenna check reads the routed database, and the
router's own check agrees with it. Both rest on the antenna areas in the
LEF views, which the memories' views carry for every pin. The PDK's
KLayout antenna deck reads the GDS instead, but it credits a diode to every
layer of a net, so a gate that is joined to its diode only on a higher
metal passes there, although the lower layers charged it before that metal
was made. ``scripts/antenna_strict.sh`` runs a copy of the PDK's deck in
which a diode counts only on the layers that join it to the gate. It was run
once on each revision, outside ``make signoff``, to see whether the layout
depends on that credit.

Runs
----

Both runs read the GDS of the ``make signoff`` build of commit c6f806a
(runs b9 and e3) and used one core each::

    sh scripts/antenna_strict.sh build/flow/results/ihp-sg13g2/ddce/base/6_final.gds ddce ...
    sh scripts/antenna_strict.sh build/flow/results/ihp-sg13g2/ddce/eco/6_final.gds ddce ...

The runs were started by hand with the same deck that the script writes
(the two files compare equal). ``make antenna-strict`` now runs both.

============  ===========  ==========  ================  =========
Revision      Rules        Markers     Run time          Memory
============  ===========  ==========  ================  =========
Base (b9)     31           none        38 min            5.9 GB
ECO (e3)      31           none        38 min            6.1 GB
Base (b10)    31           none        26 min (both)     not read
ECO (e4)      31           none        26 min (both)     not read
============  ===========  ==========  ================  =========

The rows of b10 and e4 come from ``make antenna-strict`` on the GDS of the
``make signoff`` build of commit c00f604, with both decks side by side,
while the release bars ran on the same machine.

The GDS holds 138 million polygons over 6,276,600 um2, the memories'
layouts included, so the gates inside the memories are judged with the
wires that reach their pins.

So no gate of either revision relies on a diode that is joined only on a
higher layer.

Check of the script
-------------------

``make test-antenna-strict`` builds a layout of one ``sg13g2_inv_1`` whose
input carries a 100 x 100 um plate of Metal2, and expects the script to
fail and name the Metal2 rule::

    Ant.b_Metal2: 2
    Ant.b_Metal3: 2
    ...
    ANTENNA FAIL: 12 markers
    TEST PASS: the antenna script fails on the plate

The first attempt of the test failed with ``no report written``, because
KLayout wrote the report relative to the deck's folder. The script now
passes absolute paths. The script also fails if any of its four edits of
the PDK's deck no longer matches, so that a changed deck is not run
unchanged under this name.

Not run: the PDK's own antenna deck, since it is the weaker of the two.
