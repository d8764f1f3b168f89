Whole sign-off of run b8
========================

The routed base layout of run b8 (outline 3,170 x 1,980 um, chains ending
on reset flops) was taken through ``signoff run signoff/ddce.toml`` twice,
with eight cores. DRC ran without the kit's extra rules
(``[decks] extra_rules = false``).

The first run passed every check but one::

    PASS  slack        39 of 39 items passed, 430 s
    PASS  drc          3 of 3 items passed, 1917 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ddce: run once with --record, and commit it
    SIGNOFF FAIL ddce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The second run, on the same layout with ``--record``, wrote the figures to
runs/signoff.csv::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_4000_carriers=48000 synth_cells=57923 die_area_um2=6.2766e+06
      cell_area_um2=1.199e+06 power_mw=25.422 period_ns=10 setup_slack_ns=0.023665 hold_slack_ns=0.047202
    SIGNOFF PASS ddce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ==================  ==================
Figure                            Slow corner         Fast corner
================================  ==================  ==================
Setup slack, func                 +0.024 ns           +4.543 ns
Hold slack, func                  +0.448 ns           +0.047 ns
Clock latency (mean), clk         2.336 ns            1.100 ns
Clock skew (sign-off's measure)   0.445 ns
Port skew                         0.169 ns
Static IR drop, worst rail        0.11% (1.4 mV)
Power at the workload             25.4 mW
================================  ==================  ==================

Notes that the runs printed and that stay unchecked: the kit's extra DRC
rules and the density rules were not run; the memories are black boxes in
DRC and LVS; the RTL check rests on 20,000 random cycles for 1,007 of 26,239
compare points; the mutant survivors (2, 4, 103, 108) were argued by hand in
DDCE testbench, section Mutants, because the tool's proof crashed; power leaves out glitches.
