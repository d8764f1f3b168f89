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

The second attempt had finished the main rules (wells, front end and back
end, no marker) and was still running the extra rules when this record was
written.
