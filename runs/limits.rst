What limits the base revision
=============================

The paths below come from the routed base layout of run b10 (a clean
checkout of commit c00f604, built from an empty build folder), timed in the functional
mode by ``scripts/worst_paths.tcl`` with the parasitics that the sign-off
run extracted for each corner and the functional constraints. The worst
path to each endpoint is taken, and the tables are written by
``scripts/worst_paths.py`` from the report (``make worst-paths``).
"Cells" counts the instances on the data path, launching flop included.
"Skew" is the capture clock's arrival minus the launch clock's, so a
negative figure costs setup and a positive one costs hold.

Setup, slow corner
------------------

==========================  =========================  ==========  =====  =================  =========  ==================================
Startpoint                  Endpoint                   Slack (ns)  Cells  Longest wire (ns)  Skew (ns)  Dominated by                      
==========================  =========================  ==========  =====  =================  =========  ==================================
u_loop.u_sequencer.step[6]  u_loop.u_equalizer.s1[19]  0.234       67     0.041              -0.581     logic depth, capture 0.58 ns early
u_loop.u_equalizer.s1[17]   u_loop.u_slicer.sd1[11]    0.244       55     0.020              -0.488     logic depth, capture 0.49 ns early
u_loop.u_equalizer.s2[19]   u_loop.u_slicer.sd2[23]    0.275       54     0.023              -0.365     logic depth, capture 0.36 ns early
u_loop.u_sequencer.step[6]  u_loop.u_equalizer.s1[22]  0.276       67     0.041              -0.579     logic depth, capture 0.58 ns early
u_loop.u_equalizer.s2[19]   u_loop.u_slicer.sd2[22]    0.279       54     0.023              -0.357     logic depth, capture 0.36 ns early
u_loop.u_equalizer.s2[19]   u_loop.u_slicer.sd2[21]    0.283       53     0.023              -0.364     logic depth, capture 0.36 ns early
u_loop.u_equalizer.s1[17]   u_loop.u_slicer.sd1[10]    0.289       55     0.020              -0.489     logic depth, capture 0.49 ns early
u_loop.u_equalizer.s1[17]   u_loop.u_slicer.sd1[9]     0.295       55     0.020              -0.488     logic depth, capture 0.49 ns early
u_loop.u_equalizer.s2[19]   u_loop.u_slicer.sd2[20]    0.296       54     0.023              -0.364     logic depth, capture 0.36 ns early
u_loop.u_sequencer.step[6]  u_loop.u_slicer.v1[18]     0.298       64     0.041              -0.315     logic depth, capture 0.31 ns early
==========================  =========================  ==========  =====  =================  =========  ==================================

Every one of the ten lies in the loop. Three run from the sequencer's step
register through the equalizer's operand selects into its output registers
(64 to 67 cells), and seven from the equalizer's output registers through
the slicer's threshold compares and region lookup into its decision
registers (53 to 55 cells). None has a wire of more than 41 ps. The tree
reaches the capture registers 0.3 to 0.6 ns before the launch registers,
and that skew costs each path more than its remaining slack.

Hold, fast corner
-----------------

================================  ===============================  ==========  =====  =================  =========  ===========================
Startpoint                        Endpoint                         Slack (ns)  Cells  Longest wire (ns)  Skew (ns)  Dominated by               
================================  ===============================  ==========  =====  =================  =========  ===========================
u_loop.u_sequencer.post_tag[0]    u_loop.u_update.out_user[1]      0.023       2      0.004              0.268      clock, capture 0.27 ns late
u_output.write_pointer[1]         u_output.entry2[66]              0.028       3      0.002              0.291      clock, capture 0.29 ns late
u_loop.u_predictor.href_loop[44]  u_loop.u_update.out_data[11]     0.039       3      0.001              0.244      clock, capture 0.24 ns late
u_loop.u_store.read_data[59]      u_loop.u_update.post_cells[3]    0.041       3      0.000              0.228      clock, capture 0.23 ns late
u_output.count[2]                 u_loop.u_update.out_last         0.043       3      0.001              0.311      clock, capture 0.31 ns late
u_loop.u_equalizer.s1[2]          u_loop.u_predictor.hop[20]       0.047       2      0.001              0.208      clock, capture 0.21 ns late
u_loop.u_sequencer.post_tag[1]    u_loop.u_update.out_last         0.047       2      0.008              0.273      clock, capture 0.27 ns late
u_loop.u_predictor.href_pre[87]   u_loop.u_update.write_data[27]   0.048       2      0.001              0.232      clock, capture 0.23 ns late
u_loop.u_predictor.href_pre[90]   u_loop.u_update.write_data[29]   0.048       2      0.003              0.232      clock, capture 0.23 ns late
u_loop.u_predictor.href_loop[3]   u_loop.u_predictor.hp_matrix[9]  0.050       2      0.001              0.202      clock, capture 0.20 ns late
================================  ===============================  ==========  =====  =================  =========  ===========================

The hold limit is set by the clock: paths of two or three cells between
registers whose capture clock comes 0.20 to 0.31 ns after the launch clock,
repaired to small positive slack. None of the ten involves a memory, so
none rests on the memories' -55 C view, which stands in at the fast corner
because the PDK has no -40 C view. On run b9 the worst hold slack was
+0.095 ns; on b10 it is +0.023 ns, from a different placement of the same
kind of short paths.

Next improvement
----------------

The block is limited by the depth of the equalizer's and the slicer's logic
together with the early clock at their capture registers. The next improvement is in the
tree, not the RTL: clocking the capture registers no earlier than the
launch registers is worth up to 0.6 ns on each of these paths, and the loop's
schedule is left as it is. The ECO revision reroutes only the output stream's
nets, from the output registers to the north edge, and reaches none of
these paths, which lie inside the loop, so it starts from the same loop slack.
