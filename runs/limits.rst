What limits the base revision
=============================

The paths below come from the routed base layout of run b9 (a clean
checkout of commit 4ecc529, built from an empty build folder), timed in the functional
mode by ``scripts/worst_paths.tcl`` with the parasitics that the sign-off
run extracted for each corner and the functional constraints. The worst
path to each endpoint is taken, and the tables are written by
``scripts/worst_paths.py`` from the report (``make worst-paths``).
"Cells" counts the instances on the data path, launching flop included.
"Skew" is the capture clock's arrival minus the launch clock's, so a
negative figure costs setup and a positive one costs hold.

Setup, slow corner
------------------

=========================  =======================  ==========  =====  =================  =========  ==================================
Startpoint                 Endpoint                 Slack (ns)  Cells  Longest wire (ns)  Skew (ns)  Dominated by                      
=========================  =======================  ==========  =====  =================  =========  ==================================
u_loop.u_equalizer.s1[16]  u_loop.u_slicer.sd1[22]  0.069       50     0.021              -0.634     logic depth, capture 0.63 ns early
u_loop.u_equalizer.s1[16]  u_loop.u_slicer.sd1[21]  0.090       50     0.021              -0.634     logic depth, capture 0.63 ns early
u_loop.u_equalizer.s1[16]  u_loop.u_slicer.sd1[20]  0.118       49     0.021              -0.634     logic depth, capture 0.63 ns early
u_loop.u_equalizer.s2[9]   u_loop.u_slicer.skip     0.130       40     0.027              -0.760     logic depth, capture 0.76 ns early
u_loop.u_equalizer.s1[16]  u_loop.u_slicer.sd1[11]  0.146       50     0.021              -0.629     logic depth, capture 0.63 ns early
u_loop.u_equalizer.s1[16]  u_loop.u_slicer.sd1[10]  0.178       50     0.021              -0.629     logic depth, capture 0.63 ns early
u_loop.u_equalizer.s2[6]   u_loop.u_slicer.sd2[21]  0.182       56     0.020              -0.669     logic depth, capture 0.67 ns early
u_loop.u_equalizer.s1[16]  u_loop.u_slicer.sd1[9]   0.183       54     0.021              -0.629     logic depth, capture 0.63 ns early
u_loop.u_equalizer.s2[13]  u_loop.u_slicer.sd2[22]  0.188       47     0.031              -0.645     logic depth, capture 0.65 ns early
u_loop.u_equalizer.s2[6]   u_loop.u_slicer.sd2[23]  0.188       54     0.020              -0.668     logic depth, capture 0.67 ns early
=========================  =======================  ==========  =====  =================  =========  ==================================

Every one of the ten lies in the loop, from the equalizer's output
registers to the slicer's decision registers, through 40 to 56 cells of the
slicer's threshold compares and region lookup. None has a wire of more than
31 ps. The loop's registers sit deep in the band, where the tree reaches the
slicer's registers 0.6 to 0.8 ns before the equalizer's, and that skew costs
each of these paths about as much as its remaining slack.

Hold, fast corner
-----------------

========================================  =====================================  ==========  =====  =================  =========  ===========================
Startpoint                                Endpoint                               Slack (ns)  Cells  Longest wire (ns)  Skew (ns)  Dominated by               
========================================  =====================================  ==========  =====  =================  =========  ===========================
u_loop.u_slicer.threshold[10].entry_i[0]  u_loop.u_equalizer.s1[11]              0.095       3      0.001              0.269      clock, capture 0.27 ns late
u_loop.u_sequencer.post_tag[1]            u_loop.u_update.out_last               0.097       5      0.001              0.258      clock, capture 0.26 ns late
u_loop.u_sequencer.post_tag[2]            u_loop.u_update.out_data[2]            0.099       4      0.002              0.271      clock, capture 0.27 ns late
u_loop.u_predictor.hint_pre[12]           u_loop.u_predictor.href_pre[12]        0.105       3      0.003              0.243      clock, capture 0.24 ns late
u_loop.u_store.memory_address[4]          u_loop.u_store.bank[5].u_sram.u_macro  0.109       6      0.080              0.290      memory pin                 
u_loop.u_predictor.hint_pre[46]           u_loop.u_predictor.href_pre[46]        0.110       5      0.001              0.247      clock, capture 0.25 ns late
u_loop.u_predictor.hint_pre[22]           u_loop.u_predictor.href_pre[22]        0.110       6      0.001              0.255      clock, capture 0.26 ns late
u_loop.u_predictor.hint_pre[26]           u_loop.u_update.post_cells[13]         0.110       3      0.001              0.174      clock, capture 0.17 ns late
u_loop.u_predictor.y_pre[30]              u_loop.u_predictor.y_loop[30]          0.110       3      0.011              0.259      clock, capture 0.26 ns late
u_loop.u_predictor.hint_pre[20]           u_loop.u_predictor.href_pre[20]        0.114       4      0.001              0.248      clock, capture 0.25 ns late
========================================  =====================================  ==========  =====  =================  =========  ===========================

The hold limit is set by the clock as well: short paths of three to six
cells between registers whose capture clock comes 0.17 to 0.29 ns after the
launch clock, repaired to the flow's hold margin. The path into bank 5's
address pin rests on the memories' -55 C view, which stands in at the fast
corner because the PDK has no -40 C view, so its slack (+0.109 ns, library
hold time 0.312 ns) is an estimate. The other nine paths involve no memory.

Next improvement
----------------

The block is limited by the slicer's compare and lookup depth together with
the early clock at the slicer's registers. The next improvement is in the
tree, not the RTL: clocking the slicer's registers no earlier than the
equalizer's is worth up to 0.6 ns on each of these paths, and the loop's
schedule is left as it is. The ECO revision reroutes only the output stream's
nets, from the output registers to the north edge, and reaches none of
these paths, which lie inside the loop, so it starts from the same loop slack.
