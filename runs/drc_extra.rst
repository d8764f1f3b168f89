DRC with the extra rules
========================

The whole sign-off runs the PDK's main DRC rules and leaves out its extra
rules (``[decks] extra_rules = false``), as the sign-off command does for a
release of over 10,000 cells. The extra rules were run twice on both
revisions, each time with the sign-off command's drc group on a copy of the
revision's sign-off configuration in which ``extra_rules`` is true and the
time-out is longer.

First run, commit c6f806a
-------------------------

The layouts of the ``make signoff`` build of commit c6f806a (runs b9 and
e3), with the time-out doubled (``patience = 6`` in place of 3)::

    signoff run build/drc-extra2/ddce.toml --only drc --out build/signoff-drc-extra2 -j 4
    signoff run build/drc-extra2/ddce_eco.toml --only drc --out build/signoff-drc-extra2-eco -j 4

With four jobs the command splits the extra deck into six parts, each on
one core. The base's run started at 03:44, the ECO's at 05:08, on a
machine with no other layout run.

Base (b9)
~~~~~~~~~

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
~~~~~~~~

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
on the ECO, both still running), so those two rules have no result yet. A
last reading at 10:32 found both still running, after about 6 h 40 min on
the base and 5 h 13 min on the ECO; the machine then stopped, and the runs
with it.

The rule counts are the categories that each part's report lists. The
memories are the PDK's and are read as black boxes, so their inside is not
judged by these rules, as in the whole run.

Second run, commit 5f36a87
--------------------------

The layouts were built again on a replaced machine, from commit 5f36a87
(``make finish eco``, eight threads), and the same check ran through the
new target ``make drc-extra``, which writes the two copies of the
configurations (``extra_rules = true``, ``patience = 10``) into
build/drc-extra and gives each revision its own output folder::

    signoff run build/drc-extra/ddce.toml --only drc -j 8 --out build/signoff-drc-extra/ddce
    signoff run build/drc-extra/ddce_eco.toml --only drc -j 8 --out build/signoff-drc-extra/ddce_eco

Their DEFs are equal byte for byte to those of the clean ``make signoff``
build of the same commit, whose sign-off runs gave the figures of b9 and e3
(runs/runs.csv), and their GDS files differ from that build's only in the
time stamps of the library and structure records. The command again split
the extra deck into the same six parts, whatever the job count; ``-j 8``
let four of them run at once on each revision. The base run started at
10:51, the ECO's at 11:05; a whole sign-off and the CI test ran beside them
for part of the time, so each part took longer than in the first run (LU.a
2,849 s against 1,755 s).

Run times are from each part's command file to its report, read off the
output folder. "none" means that the part's report lists no marker.

==================================  =========  =========  =========  =========
Part                                Base       Base time  ECO        ECO time
==================================  =========  =========  =========  =========
main rules, wells                   none       2,019 s    none       1,997 s
main rules, front end               none       1,307 s    none       1,331 s
main rules, back end                none       1,145 s    none       1,116 s
extra: wells, implants, devices     stopped    15,904 s   stopped    14,888 s
extra: metal and vias, fill, slots  none       1,370 s    none       1,290 s
extra: LU.a                         none       2,849 s    none       2,993 s
extra: LU.d                         none       2,909 s    none       3,071 s
extra: LU.d1                        none       2,461 s    none       2,409 s
extra: LU.c and LU.c1               stopped    15,904 s   stopped    14,888 s
==================================  =========  =========  =========  =========

Every part that finished gave no marker on either revision, as in the first
run. The two longest parts, the 179 rules of wells, implants, devices, pads
and the seal ring, and the latch-up rules LU.c and LU.c1, were stopped at
15:28 (after 4 h 25 min on the base and 4 h 8 min on the ECO), without a
result, to free the memory that the ECO's whole sign-off beside them needed:
that sign-off had been stopped once by the machine's memory limit with these
runs beside it. The 179 rules have their result from the first run, on
layouts of the same flow inputs and figures; LU.c and LU.c1 still have
none. In the first run that part was still running after about 6 h 40 min
on the base, on a machine with no other layout run, which leaves it
beyond what one working session of eight hours can finish beside anything
else; it needs a machine given to it alone for longer than the 6 h 40 min
seen so far.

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
