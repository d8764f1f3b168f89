Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review added six cases (R2-1 to R2-6). One case found later by the testbench is kept in the same table (TB-1), and so are five cases in which a directed probe of the interface against the frozen RTL found the interface document stating more than the design does (IF-1 to IF-5). Their fixes are corrections of the document, and the RTL is unchanged. Three cases found later by simulation at the ports (PT-1 to PT-3) were mended in the RTL, and the base was laid out again from it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pre-work and post-work placed in a neighbour's interval deadlock the loop: the first carrier after reset has no earlier interval, and the last of a stream waits for its weights.
     - serious
     - Frames of 12 cycles run whether or not a carrier is ready, with positions that may be empty. Interpolation has its own multiplier.
     - first_carrier, silence, stalls
   * - DR-2
     - IQ interleaving is real-linear, not a complex 2x2 matrix, so half the Q decisions land on the wrong stream.
     - serious
     - ``x = PH Pi R s``, with ``Pi`` as wiring on I and Q and the hop folded into the equalizer and a rotated copy of the prediction.
     - precode (bit-exact against the model, decisions equal the transmitted symbols at high SNR in the model)
   * - DR-3
     - Per-axis thresholds cannot slice two-dimensional non-uniform constellations.
     - serious
     - Quadrant fold, 15 thresholds per axis, a 16 x 16 region table with a boundary flag and a 64-entry point table.
     - nuc256, and table_reset on the regions case (each of the 350 table entries, changed alone, changes the output)
   * - DR-4
     - Pilots passed through the precoding kick ``D`` and inflate the noise variance by about 28 dB.
     - serious
     - The known pilot vector replaces the regenerated vector, without precoding.
     - precode (noise variance within the model's stated factor of the channel's)
   * - DR-5
     - Slot counts assumed packing that an ordinary complex multiplier cannot do, so step 1 needed 8 slots.
     - serious
     - ``z = w + D^H y`` with ``w`` in the pre-work, the Gram matrix alone in step 1, ordinary slots counted.
     - workload (``cycles_per_4000_carriers`` at most 48,000), schedule table of the specification
   * - DR-6
     - A toggle handshake misfires when one domain resets alone.
     - serious
     - Four-phase level handshake, each level cleared by its own reset. The core requests a copy after its own reset.
     - reset_core, reset_apb (each after an odd and an even number of applies)
   * - DR-7
     - One configuration copy serves a pipeline 256 carriers deep.
     - serious
     - Input-side fields load at the first carrier of the next symbol, loop-side fields when that carrier starts the loop.
     - apply_mid
   * - DR-8
     - A core reset in mid-frame loses the scattered-pilot phase.
     - serious
     - After a core reset, carriers are accepted and dropped until the first carrier of a frame.
     - reset_core (at a pilot phase other than zero, with an access in the first cycle after the reset)
   * - DR-9
     - An apply waits for traffic that an idle or disabled core never sees.
     - serious
     - With no symbol in flight the copy loads at once. The pattern is checked in the APB domain.
     - apply_idle
   * - DR-10
     - A registered ``m_axis_tready`` repeats or loses a beat.
     - serious
     - ``m_axis_tready`` steers the output register's load enable, the one listed exception to the flip-flop-at-pin rule.
     - stalls
   * - DR-11
     - An upright bank 6 gets no grid and blocks bank 5's pins.
     - serious
     - Bank 6 lies east-west above bank 5 with its pins north and a channel of at least 100 um.
     - floorplan check in CI, sign-off macros and grid checks
   * - DR-12
     - The clock budget cannot reach the northeast corner from the southwest entry.
     - serious
     - A spine of ``sg13g2_buf_16`` to five taps, budget 1.3 ns spine, 1.1 ns tree, 0.3 ns reserve.
     - clock insertion and skew script on the routed layout
   * - DR-13
     - All 12 steps were used, so any split gave 13 cycles. A pre-add in front of a product did not fit the period.
     - serious
     - ``x = q (1 + delta)`` and expanded products leave 11 loop steps and one spare.
     - placed timing at the slow corner on the loop steps
   * - DR-14
     - The sizing rule would add multipliers that the schedule never uses.
     - serious
     - ``N_CMUL`` is chosen only among values that keep 12 cycles and leave no multiplier idle.
     - first synthesis cell count, schedule table
   * - DR-15
     - An A_MEN decoded from the loop's carrier loses an access at a bank boundary.
     - minor
     - A_MEN is decoded for each access from its own address.
     - workload (later symbols read what the earlier wrote across every bank boundary) and precode (the boundaries at 1,024 and 2,048)
   * - DR-16
     - The stage at which utilization is judged was not stated.
     - minor
     - Judged on the final routed layout, outline fixed at RTL freeze.
     - utilization script on the routed layout
   * - DR-17
     - Distances from the loop to the bank pins were understated.
     - minor
     - No failure follows, because each capture register sits at its bank. The distance is no longer stated.
     - placed timing of the store read paths
   * - R2-1
     - The margin ignored the axes, so a sign error near an axis passed as a reliable decision, and QPSK was never skipped.
     - serious
     - The distance to each axis is part of the margin (``TI[-1] = 0``), for every constellation.
     - skip (QPSK part), streamed in the config run
   * - R2-2
     - Pilots were compared with a matrix that contains the data phase hop, so every pilot corrupted ``D`` and the noise variance.
     - serious
     - The hop phase is zero on every pilot carrier, in the rotated matrix and in the transmitted vector.
     - precode (model: noise-free pilot residual near zero)
   * - R2-3
     - A reset of one domain erased the constellation tables while the core went on using them.
     - serious
     - The tables have no reset, are written only while the core is disabled and drained, and survive each reset alone.
     - reset_core, reset_apb
   * - R2-4
     - After a core reset the automatic copy could load registers that were never applied or were refused.
     - serious
     - A hold bank, loaded only by an accepted apply, serves every copy.
     - reset_core (written but unapplied registers before the reset)
   * - R2-5
     - Disabling had no defined completion, so tables could change under carriers still in the loop.
     - serious
     - Disable takes effect at a symbol boundary and completes when the core drains. Table writes unlock from a synchronized ``DRAINED``.
     - apply_idle
   * - R2-6
     - An APB reset between the two staged loads left the core with a mixed configuration.
     - serious
     - The core captures the whole copy into staging registers at once, and the hold bank has no reset.
     - reset_apb (during a pending apply)
   * - TB-1
     - ``presetn`` asserted while a table write waited let the core take the address and data that the bus carried during the reset, so another entry changed.
     - serious
     - The APB side holds the entry in registers loaded only when the write is accepted, and the core writes from them.
     - table_reset (fails on the RTL before the fix)
   * - IF-1
     - ``rst_n`` asserted while a table write waits, after the core has written the entry: the write completes without ``apb_pslverr``, where the document promised ``apb_pslverr`` for every such reset.
     - minor
     - The outcome is stated: without ``apb_pslverr`` once the core has written the entry, with it otherwise, and the entry then old or new.
     - core_reset_edges (beside sign-off)
   * - IF-2
     - A table write that begins in the first ``pclk`` edge of a short core reset gets ``apb_pslverr`` and the entry is still written after the reset.
     - minor
     - Such a write counts with the waiting writes (fewer than two edges into the reset). Writes from the second edge on are refused and change nothing.
     - core_reset_edges (beside sign-off)
   * - IF-3
     - ``STATUS`` and the snapshot registers keep their old values for one or two ``pclk`` edges after ``rst_n`` falls, where the document said zero during the reset.
     - minor
     - Zero from the third ``pclk`` edge after the fall, one edge of which is margin for the synchronizer.
     - core_reset_edges (beside sign-off)
   * - IF-4
     - ``DRAINED`` reads zero for a few cycles after an apply that keeps the core disabled, where the document said it does not change before the load.
     - minor
     - ``DRAINED`` may read zero between the write to ``APPLY`` and the load. ``PENDING`` does not clear before the load.
     - every run (both bits settled at the eighth ``pclk`` edge after an idle apply)
   * - IF-5
     - ``apb_psel`` held high without ``apb_penable`` for several cycles gets ``apb_pready`` in the setup phase and the transfer served again.
     - minor
     - The document states that the register file relies on the protocol's setup phase of one cycle.
     - none (outside the protocol)
   * - PT-1
     - A source paced at one carrier every 12 cycles is held off for up to hundreds of cycles at the first carrier of each symbol and at a disable, because the pilot unit's queue of two entries is full with a symbol end and the next symbol's first pair while the last estimates of a symbol are still made. 4,000 output words across a symbol boundary then take more than 48,000 cycles.
     - serious
     - The queue holds four entries. The DDCE interface, section Streams, states when a source no faster than the loop is taken as offered, and which sources meet the queue's limit.
     - workload (paced source, every window of 4,000 output words), apply_mid with the disable case (paced source)
   * - PT-2
     - An apply at an idle core whose copy arrives as the first carrier of a symbol is accepted runs that symbol on the old input part and the new loop part, because the load for an idle core was decided from an idle flag that follows the input three cycles late.
     - serious
     - The load for an idle core also needs the input stage and wait buffer quiet in the same cycle, so a carrier accepted meanwhile keeps the copy waiting for the next first carrier.
     - apply_mid, apply_mid with the disable case (sweep of the apply against a frame start)
   * - PT-3
     - After a symbol of one carrier, carrier 0 of the next symbol reads its prediction from the store one frame before the carrier in the loop writes the same entry, so it predicts from the symbol before.
     - minor
     - A carrier whose entry the carrier entering the loop writes waits one frame before pre-work (DDCE specification, section Memories).
     - silence (single case)
