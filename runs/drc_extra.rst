DRC with the extra rules
========================

The whole sign-off runs the PDK's main DRC rules and leaves out its extra
rules (``[decks] extra_rules = false``), as the sign-off command does for a
release of over 10,000 cells. The extra rules were run twice on both
revisions, each time with the sign-off command's drc group on a copy of the
revision's sign-off configuration in which ``extra_rules`` is true and the
time-out is longer. The latch-up rules LU.c and LU.c1 did not finish in
either run; the project's own check runs them in strips of the die
(section Latch-up rules LU.c and LU.c1 in strips).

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
beyond the eight hours for which a run can be kept on this build machine.
The project's own check of these two rules stands in for it (next
section).

Latch-up rules LU.c and LU.c1 in strips
---------------------------------------

Why the flat run is slow
~~~~~~~~~~~~~~~~~~~~~~~~

The two rules take the contacts of each source that abuts a well or
substrate tie, grow them by 6 um inside the connected active area in 29
steps, and judge whole polygons: a tie is marked where it reaches more than
6 um beyond those contacts and has no contact of its own. On a window of
200 x 200 um cut from the base's GDS, every abutted tie that the rules judge
is a strip of active area 0.36 um high that runs the whole width of the
window, and so is the connected active area around it (3.46 um high): the
ties under the rails run the length of each row. The flat run's time
therefore grows faster than the area it covers. Runs of the two rules,
flat on one core, on pieces of the base's final GDS with the memories left
out:

==================================  ==========  =================
Piece of the base's GDS             Area        Run time
==================================  ==========  =================
200 x 200 um                        0.04 mm2    42 s
400 x 400 um                        0.16 mm2    193 s
792.5 x 495 um                      0.39 mm2    775 s
3,170 x 160 um (strips below)       0.51 mm2    34 min to 2 h 28 min
==================================  ==========  =================

Between the second and third pieces the time grew with the area to the
power 1.5; at that rate the whole die (6.28 mm2) takes about 14 h on one
core, which is consistent with the 6 h 40 min that the first run had spent
without a result. The strips through the densest logic took longest. The first three pieces ran the two rules as the sign-off
command's output folder held them for its LU.c part, the strips the deck
that ``scripts/latchup_deck.py`` writes; both hold the same layer
derivations and rule blocks.

A third run of the sign-off command's drc group with the extra rules
(``make drc-extra-base`` at commit c7d9d35) was started at 16:55 and stopped
at 17:45, once these figures showed that its LU.c part could not end within
eight hours. A run of the two rules over the whole die in KLayout's
hierarchical mode, on four threads, was stopped after 2 h 05 min without a
result. The sign-off command's own result for LU.c and LU.c1 therefore stays
open.

The project's check
~~~~~~~~~~~~~~~~~~~

``make latchup`` (``scripts/latchup_strips.py``) runs the two rules of the
PDK's full deck on strips of the die's full width, 100 um high, each read
with a border of 30 um above and below, eight strips at a time, each flat on
one core. ``scripts/latchup_deck.py`` writes the deck at run time from the
PDK's full deck: its set-up part, the 29 layer derivations that the two rules
need and the two rule blocks, unchanged. A marker counts when it touches the
strip's own band.

The result is the whole die's. Every layer that the rules judge whole
polygons of lies inside the active area, and no row is cut along its length,
so a strip judges a polygon exactly as the whole die would whenever the
polygon's piece of active area lies wholly inside the strip. A guard in each
strip's run marks every piece of active area that is at least as tall as
the border, the only kind that could reach beyond the strip, and the script
fails on any that touches the band; none did. The PDK's memories are left
out, as the sign-off command's DRC reads them as black boxes: with the eight
memories left out, the eight layers that the rules read in the base's GDS
were compared with those in the sign-off command's copy of the GDS by an
exclusive or, once, with KLayout, and nothing was left.

The ECO's GDS differs from the base's on those eight layers only inside
2,516.8 to 2,518.4 um by 1,667.4 to 1,670.6 um (four shapes of active area,
three of poly and eight contacts in the exclusive or: the antenna diode that
the router added), which strips 16 and 17 see. The ECO's run takes the
base's report for every strip whose eight layers are the same as in the
base's run (``--same-as``, checked by an exclusive or of each layer), and
runs the others.

``make test-latchup`` builds small layouts and shows that the script passes
abutted ties that end 4 um beyond their source's contact, fails ties that run
15 um beyond it with one LU.c and one LU.c1 marker (each transistor on a
strip's edge), fails active area taller than the border through the guard,
and, given an earlier run, takes the reports only of strips whose rule layers
are unchanged.

Results
~~~~~~~

The base ran through ``make latchup`` at commit 00ecc92, from 17:44, with
eight strips at a time; the ECO's part of that target was stopped, since the
ECO ran on its own (below). Strips 14 and 15 of the base reached the
script's time-out, then two hours a strip, and the run failed on that
alone. They ran again with a time-out of four hours (``--strips 13 15``;
strip 13 of that run was stopped once the first run's had ended). The ECO's
strips 16 and 17, the two that see the diode, ran on their own
(``--strips 16 17``). The final runs of both revisions, at commit 32913ff (scripts of
commit 65fddf1), took every report from these runs, each only after the exclusive
or of its eight layers left nothing (``--same-as``)::

    make latchup        # commit 00ecc92: the base into build/checks/latchup/base
    $PYTHON_EXE scripts/latchup_strips.py --strip 100 --border 30 --jobs 2 --timeout 14400 \
      --black-box RM_IHPSG13_1P_ --strips 16 17 \
      build/flow/results/ihp-sg13g2/ddce/eco/6_final.gds ddce build/checks/latchup/eco-b
    $PYTHON_EXE scripts/latchup_strips.py --strip 100 --border 30 --jobs 3 --timeout 14400 \
      --black-box RM_IHPSG13_1P_ --strips 13 15 \
      build/flow/results/ihp-sg13g2/ddce/base/6_final.gds ddce build/checks/latchup/base-b
    $PYTHON_EXE scripts/latchup_strips.py --strip 100 --border 30 --jobs 8 --timeout 14400 \
      --black-box RM_IHPSG13_1P_ --same-as build/checks/latchup/base --same-as build/checks/latchup/base-b \
      build/flow/results/ihp-sg13g2/ddce/base/6_final.gds ddce build/checks/latchup/base-final
    make latchup-eco LATCHUP_EARLIER="build/checks/latchup/base build/checks/latchup/base-b build/checks/latchup/eco-b"

Run time of each strip (the deck's own figure, flat on one core; up to
eleven strips ran at once, so the times include sharing the machine):

======  ==================  ====================  ======================  ========================
Strip   Band                Base, first run       Base, second run        ECO
======  ==================  ====================  ======================  ========================
s00     0 to 100 um         302 s                                         base's report
s01     100 to 200 um       411 s                                         base's report
s02     200 to 300 um       388 s                                         base's report
s03     300 to 400 um       2,301 s                                       base's report
s04     400 to 500 um       5,749 s                                       base's report
s05     500 to 600 um       2,025 s                                       base's report
s06     600 to 700 um       2,301 s                                       base's report
s07     700 to 800 um       2,731 s                                       base's report
s08     800 to 900 um       4,193 s                                       base's report
s09     900 to 1,000 um     5,009 s                                       base's report
s10     1,000 to 1,100 um   4,688 s                                       base's report
s11     1,100 to 1,200 um   5,079 s                                       base's report
s12     1,200 to 1,300 um   5,306 s                                       base's report
s13     1,300 to 1,400 um   6,954 s               stopped (not needed)    base's report
s14     1,400 to 1,500 um   time-out (7,200 s)    8,879 s                 base's report
s15     1,500 to 1,600 um   time-out (7,200 s)    7,824 s                 base's report
s16     1,600 to 1,700 um   1,198 s                                       1,113 s
s17     1,700 to 1,800 um   502 s                                         484 s
s18     1,800 to 1,900 um   487 s                                         base's report
s19     1,900 to 1,980 um   265 s                                         base's report
======  ==================  ====================  ======================  ========================

Final runs (the script's closing lines)::

    base: LATCHUP: 20 strips taken from earlier runs
          LU.c: 0 markers
          LU.c1: 0 markers
          strip.guard: 0 markers
          LATCHUP PASS: no marker of LU.c or LU.c1 in 20 strips
    ECO:  (the same five lines)

Neither revision has a marker of LU.c or LU.c1, and no strip has a guard
shape. The base's final run took strips 14 and 15 from their second run and
the others from the first; the ECO's took strips 16 and 17 from its own run
and the others from the base's runs, and found the base's shapes in each of
those 18 strips. The base's strips took 4 min to 2 h 28 min each, about 18.5 h
on one core in all, besides the two runs that reached the time-out; the two
final runs took about 6 min together, for the exclusive or of the strips'
layers. The sign-off command's own result for these two
rules stays open, since no run of its flat part has finished.

Strips of runs b10 and e4
~~~~~~~~~~~~~~~~~~~~~~~~~

``make latchup-base`` ran on the GDS of the ``make signoff`` build of commit
c00f604 (run b10) with ten jobs (``LATCHUP_JOBS=10``) and the same strips,
border and time-out. All 20 strips ran, in 86 min, the slowest (s14) in
73 min::

    LATCHUP: 20 strips run in 5192 s on 10 jobs, slowest strip s14 4354 s
    LU.c: 0 markers
    LU.c1: 0 markers
    LATCHUP PASS: no marker of LU.c or LU.c1 in 20 strips

``make latchup-eco`` then found that each of the 20 strips of e4 draws the
same shapes on the two rules' layers as in b10, because the ECO changes only
metal, and took every report from the base's run::

    LATCHUP: 20 strips taken from earlier runs
    LATCHUP PASS: no marker of LU.c or LU.c1 in 20 strips

A first run of ``make latchup-eco``, started while strip 14 of the base was
still running, began that strip on its own and was stopped, since the base's
report was due first. The rest of the extra deck was not run on b10 and e4.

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
