DRC with the extra rules
========================

The whole sign-off runs the PDK's main DRC rules and leaves out its extra
rules (``[decks] extra_rules = false``), as the sign-off command does for a
release of over 10,000 cells. The extra rules were run once on the routed
base of run b9, in the background, with a copy of signoff/ddce.toml in
which ``extra_rules`` is true::

    signoff run build/drc-extra/ddce.toml --only drc --out build/signoff-drc-extra -j 2

A first attempt on the same layout with four parallel parts was stopped by
the machine's memory limit while a whole sign-off ran beside it. Of its
parts, the two that had finished (latch-up rules LU.a and LU.d) reported no
marker.

The second attempt passed the main rules (wells, front end and back end,
no marker) and ran the extra deck (``sg13g2_maximal.drc``) on one core. The
sign-off command stopped it at its time-out::

    ERROR drc          2 of 3 items passed, 11372 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
    Elapsed (wall clock) time (h:mm:ss or m:ss): 3:09:39
    Maximum resident set size (kbytes): 8670304

So no result of the extra rules exists for this layout, and the item stays
open. A complete run needs a larger ``patience`` in a copy of the
configuration and a machine free of other runs for several hours, since the
deck runs on one core.
