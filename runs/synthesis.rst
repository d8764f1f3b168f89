First synthesis and sizing
==========================

The full RTL was synthesized once at ``N_CMUL = 6`` for the slow corner
(run b1, ``make synth``)::

    57931 cells, 7873 of them registers, area 2833089.4; the clock of 10.00 ns is met
    with 0.03 ns to spare, by an estimate of the layout

Units, from a hierarchical synthesis of the loop group and the front end:

==================  ===========  ===========================
Unit                Cells        Plan
==================  ===========  ===========================
ddce_cmul_array     25,324       15,000
ddce_slicer         14,590       8,000
ddce_update         6,039        1,500
ddce_equalizer      3,026        1,800 (with the reciprocal)
ddce_reciprocal     1,517
ddce_front          3,802        3,200
ddce_predictor      1,799        400
ddce_matrix_store   1,013        1,600
control and output  about 1,750  (generic mapping)
==================  ===========  ===========================

Only ``N_CMUL = 6`` was synthesized. Five would need 13-cycle frames and
miss the locked throughput goal, and seven or eight would leave multipliers
that the schedule never uses, so neither is built. The count stays above the
estimate of 31,000, and the corrected estimate with its reasons stands in
the specification, section Size. It is below the ceiling of 62,000 cells.
