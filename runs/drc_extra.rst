DRC with the extra rules
========================

The whole sign-off runs the PDK's main DRC rules and leaves out its extra
rules (``[decks] extra_rules = false``), as the sign-off command does for a
release of over 10,000 cells. The extra rules were run on the layouts of the
``make signoff`` build of commit c6f806a (runs b9 and e3), each with a copy
of its sign-off configuration in which ``extra_rules`` is true and the
time-out is doubled
(``patience = 6`` in place of 3)::

    signoff run build/drc-extra2/ddce.toml --only drc --out build/signoff-drc-extra2 -j 4
    signoff run build/drc-extra2/ddce_eco.toml --only drc --out build/signoff-drc-extra2-eco -j 4

With four jobs the command splits the extra deck into six parts, each on
one core. The base's run started at 03:44, the ECO's at 05:08, on a
machine with no other layout run.

Base (b9)
---------

================================================  =======  ========  ============
Part                                              Rules    Markers   Run time
================================================  =======  ========  ============
main rules, wells                                 9        none      1,187 s
main rules, front end                             41       none      703 s
main rules, back end                              540      none      635 s
extra: wells, implants, devices, pads, seal ring  179      none      14,653 s
extra: metal and via rules, fill, slots           88       none      791 s
extra: latch-up LU.a                              1        none      1,755 s
extra: latch-up LU.d                              1        none      1,490 s
extra: latch-up LU.d1                             1        none      1,587 s
extra: latch-up LU.c and LU.c1                    2        open      over 22,100 s
================================================  =======  ========  ============

ECO (e3)
--------

================================================  =======  ========  ============
Part                                              Rules    Markers   Run time
================================================  =======  ========  ============
main rules, wells                                 9        none      1,213 s
main rules, front end                             41       none      765 s
main rules, back end                              540      none      562 s
extra: wells, implants, devices, pads, seal ring  179      none      14,329 s
extra: metal and via rules, fill, slots           88       none      703 s
extra: latch-up LU.a                              1        none      1,704 s
extra: latch-up LU.d                              1        none      1,490 s
extra: latch-up LU.d1                             1        none      1,393 s
extra: latch-up LU.c and LU.c1                    2        open      over 16,900 s
================================================  =======  ========  ============

Every part but one gave no marker on either revision. The part with the
latch-up rules LU.c and LU.c1 had not finished on either revision when this
record was last updated (10:02, after 6 h 10 min on the base and 4 h 43 min
on the ECO, both still running), so those two rules have no result yet.

The rule counts are the categories that each part's report lists. The
memories are the PDK's and are read as black boxes, so their inside is not
judged by these rules, as in the whole run.

Earlier attempts
----------------

A first attempt on the base of b8 with four parallel parts was stopped by
the machine's memory limit while a whole sign-off ran beside it. A second,
on the base of b9 with two jobs, ran the extra deck as one part on one core
and was stopped by the command's time-out of three hours::

    ERROR drc          2 of 3 items passed, 11372 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The latch-up rules LU.c and LU.c1 (the longest extension of an abutted well
or substrate tie beyond its contacts) and the largest part take most of the
time, since they run flat over the whole die. The whole extra deck cannot
end within three hours on this layout, so a longer time-out is needed
whenever it is run.
