DDCE interface
==============

The DDCE has three interfaces: the input stream from the two FFTs, the output stream to the demapper and the APB control port. The input and output streams run on ``clk`` and the APB port on ``pclk``. Every stream and APB port is driven by or captured in a flip-flop with only buffers between the flip-flop and the pin, with one exception: ``m_axis_tready`` steers the load enable of the output register in the same cycle, as in any register slice.

Ports
-----

============================  =====  =====  ==========================================================
Port                          Dir    Width  Function
============================  =====  =====  ==========================================================
``clk``                       in     1      core clock, 100 MHz
``rst_n``                     in     1      core reset, active low, asserted asynchronously
``pclk``                      in     1      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``                   in     1      APB reset, active low, asserted asynchronously
``s_axis_tdata``              in     64     input word, see below
``s_axis_tvalid``             in     1      input word valid
``s_axis_tlast``              in     1      last carrier of a symbol
``s_axis_tready``             out    1      input word accepted when high together with ``s_axis_tvalid``
``m_axis_tdata``              out    64     output word, see below
``m_axis_tuser``              out    2      bit 0 pilot carrier (no data), bit 1 first carrier of a symbol
``m_axis_tlast``              out    1      last carrier of a symbol
``m_axis_tvalid``             out    1      output word valid
``m_axis_tready``             in     1      demapper ready
``apb_psel``                  in     1      APB select
``apb_penable``               in     1      APB enable
``apb_pwrite``                in     1      APB write
``apb_paddr``                 in     12     APB byte address, bits 1:0 ignored
``apb_pwdata``                in     32     APB write data
``apb_prdata``                out    32     APB read data
``apb_pready``                out    1      APB ready
``apb_pslverr``               out    1      APB error
``scan_en``                   in     1      scan shift enable, 0 in functional mode
``test_mode``                 in     1      test mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``                   in     9      scan chain inputs, bits 7:0 on ``clk``, bit 8 on ``pclk``
``scan_out``                  out    9      scan chain outputs
============================  =====  =====  ==========================================================

Input word
~~~~~~~~~~

======  ==========================================================
Bits    Field
======  ==========================================================
11:0    antenna 0, I (Q9)
23:12   antenna 0, Q
35:24   antenna 1, I
47:36   antenna 1, Q
60:48   carrier index, 0 to 6,912
61      first carrier of a symbol
62      first symbol of a frame (only together with bit 61)
63      continual or edge pilot
======  ==========================================================

Output word
~~~~~~~~~~~

======  ==========================================================
Bits    Field
======  ==========================================================
11:0    stream 0, I (Q10)
23:12   stream 0, Q
35:24   stream 1, I
47:36   stream 1, Q
55:48   channel-state weight of stream 0
63:56   channel-state weight of stream 1
======  ==========================================================

Streams
-------

Both streams follow AXI4-Stream: a word transfers in a cycle in which ``tvalid`` and ``tready`` are both high, and a word once offered is held unchanged until it transfers. While the core is enabled and in step with the frame, every carrier accepted gives exactly one output word, in the same order. The input may pause at any time, and the output may be stalled for any time. The block lowers ``s_axis_tready`` for one cycle in every 12-cycle frame, in which the wait buffer is read, and while the wait buffer is nearly full. It also lowers it while the pilot unit holds four pilot pairs and symbol ends that the interpolation has not yet reached, counting those of the carriers in the input stage and of a carrier that can still be accepted. A pair is held from the acceptance of its second pilot until the interpolation reaches its centre, or the first carrier of its symbol for the symbol's first pair, and a symbol end from the acceptance of the symbol's last carrier until the interpolation reaches that carrier. A source faster than the loop can meet either limit, and a source at the loop's rate can meet the pilot unit's limit when symbols have fewer than ``2 P`` carriers (``P = DX * DY``, DDCE specification, section Scattered-pilot pattern). The loop takes one carrier every 12 cycles while the output is not stalled, and waits one frame more before the first carrier of a symbol that follows a symbol of one carrier. A source no faster than that is taken as offered while every symbol has at least ``2 P`` carriers, at every accepted pattern, with ``s_axis_tready`` low only in the read cycle of each frame, across symbol boundaries and disables.

While the core is disabled, carriers are accepted and dropped, so the FFTs never stall. After a core reset, carriers are accepted and dropped until the first carrier of a frame (bits 61 and 62 set), which is the first one processed. ``s_axis_tready`` stays low after the reset until the core has loaded its own copy of the hold bank, so that a frame start offered at once is not lost. This takes about 12 ``clk`` cycles after ``rst_n`` is released, and lasts until the APB side is out of reset if ``presetn`` is asserted too.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide; bits not listed read as zero and are ignored on write. An access to an address that is not listed completes with ``apb_pslverr`` and changes nothing; a read of it returns zero. A write to a read-only register is ignored and a read of a table entry returns zero, both without ``apb_pslverr``.

The APB inputs and outputs are registered at the pins, so every transfer has at least one wait state: ``apb_pready`` is high in the second cycle of the access phase at the earliest. A transfer begins when ``apb_psel`` is driven high, so one that begins ``N`` ``pclk`` rising edges after an event has its setup phase sampled at the next edge. The register file waits for the core's state to cross after its own reset, so the first transfer after ``presetn`` is released completes no earlier than the seventh ``pclk`` rising edge after the release. A transfer that begins while the reset is being released is answered normally. The register file relies on the protocol's setup phase of exactly one cycle: a master that holds ``apb_psel`` high without ``apb_penable`` for longer can see ``apb_pready`` in the setup phase and the transfer served more than once.

=======  =============  ======  ========================================================================
Address  Name           Access  Fields
=======  =============  ======  ========================================================================
0x000    CTRL           RW, S   0 ``ENABLE``, 1 ``PI_EN``, 2 ``ROT_EN``, 3 ``HOP_EN``
0x004    PATTERN        RW, S   5:0 ``DX`` (1 to 32), 10:8 ``DY`` (2 or 4)
0x008    ROTATION       RW, S   11:0 ``ROT_COS``, 27:16 ``ROT_SIN`` (signed, Q10)
0x00C    HOP            RW, S   4:0 ``HOP_STEP``
0x010    LOOP           RW, S   11:0 ``MARGIN`` (unsigned, Q10), 18:16 ``MU_SHIFT``, 26:24 ``BLEND_SHIFT``
0x014    APPLY          RW      write: 0 ``APPLY``. Read: 0 ``PENDING``, 1 ``REFUSED``
0x018    STATUS         RO      0 ``CORE_ENABLED``, 1 ``DRAINED``, 2 ``HELD`` (an apply has been accepted since the APB reset)
0x020    SYMBOLS        RO      15:0 symbols processed since the core reset (snapshot)
0x024    SKIPPED        RO      12:0 skipped updates in the last symbol (snapshot)
0x028    NOISE          RO      11:0 noise variance at the end of the last symbol (snapshot, Q14)
0x100    THRESH_I[t]    WO, T   11:0 threshold ``TI[t]``, ``t`` = 0 to 14, at 0x100 + 4 t
0x140    THRESH_Q[t]    WO, T   11:0 threshold ``TQ[t]``, at 0x140 + 4 t
0x200    REGION[u]      WO, T   5:0 point, 8 boundary flag, ``u = 16 uI + uQ``, at 0x200 + 4 u
0x600    POINT[n]       WO, T   11:0 I, 27:16 Q, ``n`` = 0 to 63, at 0x600 + 4 n
=======  =============  ======  ========================================================================

S marks a shadowed register, which reaches the core only through an apply. T marks a table entry.

Reset values are zero, except ``DX`` = 4, ``DY`` = 4, ``ROT_COS`` = 1024 and ``MU_SHIFT`` = 4. ``CORE_ENABLED`` and ``DRAINED`` show the core's state, also after an APB reset.

Apply
~~~~~

Writing 1 to ``APPLY`` checks the pattern in ``PATTERN``. A pattern that fails the rule of the specification (DDCE specification, section Scattered-pilot pattern) is refused: ``REFUSED`` is set, nothing is sent, and the core keeps its configuration. Otherwise ``REFUSED`` is cleared, the shadowed registers are copied into the hold bank and ``PENDING`` is set until the core has loaded both parts of the copy. Writing 0 to ``APPLY`` changes nothing, and while ``PENDING`` it completes with ``apb_pslverr`` like any write to ``APPLY``.

``PENDING`` also reads set in a read that begins three or more ``pclk`` rising edges after ``rst_n`` is asserted, until the core has taken its own copy of the hold bank. After the release this takes a few cycles.

``PENDING`` clears, and ``DRAINED`` is set for a copy that disables the core, at the latest at the sixth ``pclk`` rising edge after the ``clk`` edge at which the core loads the second part of the copy. For a copy that disables the core while output words are still in flight, ``DRAINED`` is set and ``PENDING`` clears at the latest at the ninth ``pclk`` rising edge after the ``clk`` edge at which the last output word is transferred. Both bounds include one edge for the synchronizer to resolve. ``PENDING`` does not clear before that load, and the cycle within the bound is free. ``DRAINED`` can read zero between the write to ``APPLY`` and that load, also for a copy that keeps the core disabled, because a copy counts as pending in the core from its capture until it is loaded. With the input idle and no symbol in flight, both bits have settled at the latest at the eighth ``pclk`` rising edge after the write to ``APPLY`` completes.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - write to a shadowed register or to ``APPLY`` while ``PENDING``
     - completes with ``apb_pslverr``, changes nothing
   * - table write while ``PENDING``, or while the core is not both disabled and drained
     - completes with ``apb_pslverr``, changes nothing
   * - table write while the core is disabled and drained and ``PENDING`` is clear
     - holds ``apb_pready`` low until the entry is written in the core
   * - table write that begins two or more ``pclk`` rising edges after ``rst_n`` is asserted, while it is still asserted
     - completes with ``apb_pslverr``, changes nothing
   * - ``rst_n`` asserted while a table write waits, or fewer than two ``pclk`` rising edges before the write begins, also where it has been released by then
     - completes without ``apb_pslverr`` once the core has written the entry, or with ``apb_pslverr``, and the entry then keeps its old value or takes the written one, no other entry changes
   * - ``presetn`` asserted while a table write waits
     - the transfer ends with the reset, the entry keeps its old value or takes the written one, no other entry changes
   * - ``presetn`` asserted while ``PENDING``
     - the core loads either the applied set or keeps its own copy, never part of both
   * - two status snapshots closer than about 20 ``clk`` cycles
     - the newer one replaces the older, which may never be read
   * - apply at an idle core that meets the first carrier of a symbol at the input
     - the symbol runs wholly on the old set or wholly on the new one. For a copy that disables the core it is processed wholly on the old set or dropped whole
   * - store read and write in one frame
     - fixed and different cycles, no collision. A carrier whose entry is written by the carrier entering the loop waits one frame
   * - wait buffer read and write
     - the read has its own cycle, the input is held off for it
   * - output word offered while ``m_axis_tready`` is low
     - held unchanged, no word lost or repeated

A table entry cannot be read back. ``DRAINED`` is set when the core's copy is disabled, no copy is pending and the input stage, wait buffer, loop and output stage are empty. ``CORE_ENABLED`` is the ``ENABLE`` bit of the input-side part that the core has loaded. The three snapshot registers always hold values of the same symbol end.

Resets
------

==================  ==========================================================================================================
Reset               Effect
==================  ==========================================================================================================
``rst_n`` alone     The core empties its buffers, clears ``D`` and the noise variance, and requests a copy of the hold bank. ``s_axis_tready`` and ``m_axis_tvalid`` are low during the reset. The first frame carrier after it is the first processed. Tables are kept. The APB side keeps its registers and hold bank. A pending apply completes when the core has taken its copy. ``CORE_ENABLED`` and ``DRAINED`` read zero in a read that begins three or more ``pclk`` rising edges after ``rst_n`` is asserted and completes before it is released. ``SYMBOLS``, ``SKIPPED`` and ``NOISE`` read zero in a read that begins three or more ``pclk`` rising edges after the reset starts, until the next snapshot. Both bounds include one edge for a synchronizer to resolve.
``presetn`` alone   The register file returns to its reset values, ``PENDING`` and ``REFUSED`` clear, ``HELD`` clears, and ``apb_pready`` is low during the reset. The core keeps running on its own copy and the tables are kept. A table write that waits ends with the reset, and what the bus carries during the reset reaches no entry. Status snapshots during the reset, and in the first five ``pclk`` cycles after it, are lost.
both                Both of the above. The core loads its reset configuration (disabled).
==================  ==========================================================================================================

No port accepts a transfer while the logic behind it is in reset. The APB side learns of a core reset through a synchronizer, so a table write that begins in the first two ``pclk`` rising edges of a core reset can still be passed on, and the core then writes the entry after the reset, as the table of requests that meet states.
