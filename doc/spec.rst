DDCE specification
==================

The DDCE is the channel estimator and MIMO equalizer of the receiver. It sits between the FFTs of the two receive antennas and the demapper. For every active carrier of an 8K data symbol it predicts the 2x2 channel matrix, equalizes both transmitted streams with an unbiased MMSE equalizer, slices both streams against the configured constellation and feeds the decisions back as virtual pilots. The refined matrix of each carrier is written to a matrix store and serves as the prediction for the same carrier in the next symbol.

The block runs on one core clock (``clk``, 100 MHz) and takes one carrier of both streams every 12 cycles, which is 8.33 million carriers per second. An 8 MHz channel at the shortest guard interval needs 7.6 million. Configuration and status use a 32-bit APB interface on its own clock (``pclk``, 50 MHz, asynchronous to ``clk``). The ports and registers are listed in the interface description (DDCE interface, sections Ports and Registers).

Symbols and carriers
--------------------

A symbol contains 6,913 active carriers, delivered in order of carrier index from 0 to 6,912. The first carrier of a symbol has index 0 and carries the first-carrier flag. The last carrier carries ``s_axis_tlast``. The first symbol of a frame carries the frame flag on its first carrier. The block relies on this order: carrier indices of one symbol are consecutive and start at 0. A symbol with fewer carriers is processed in the same way and ends at its last carrier.

Every carrier is one of three kinds.

========================  ===========================================================  ============================
Kind                      Rule                                                          Transmitted vector
========================  ===========================================================  ============================
Scattered pilot           pattern position, see below                                   ``r (1, c)``
Continual or edge pilot   input bit 63 set and not a scattered pilot                    ``r (1, 1)``
Data                      all others                                                    ``PH Pi R s``
========================  ===========================================================  ============================

``r`` is the reference sign of the carrier (+1 or -1) and ``c`` the Walsh-Hadamard code of the second transmitter (+1 for the first pilot of a pair, -1 for the second). Pilots have an amplitude of 1.0 on each transmitter and are never precoded.

Scattered-pilot pattern
~~~~~~~~~~~~~~~~~~~~~~~

The pattern is set by ``DX`` (1 to 32) and ``DY`` (2 or 4), with ``P = DX * DY``. Symbols are counted from the last frame start, so the frame's first symbol has ``l = 0``. They are counted also while the core is disabled, and a frame start seen while disabled puts the core in step. Carrier ``k`` of symbol ``l`` is a scattered pilot when ``k mod P = DX * (l mod DY)``. The scattered pilots of a symbol are paired in order: the first and second form pair 0, the third and fourth pair 1, and so on. A last pilot without a partner is still a pilot carrier (``c = +1``) but forms no pair. The centre of pair ``j`` is ``C_j = ka + P/2``, where ``ka`` is its first pilot.

A pattern is accepted only when ``DY`` is 2 or 4, ``DX`` is between 1 and 32, and ``5 * P <= 496``. The reason is that a carrier can only be interpolated once the whole pair after it has arrived, which takes up to ``2.5 P + 1`` carriers of the wait buffer, and the buffer holds 256 with a few entries in flight. Patterns with ``P`` up to 99 are accepted, so of the ATSC 3.0 patterns only SP32_4 is refused.

Reference sequence
~~~~~~~~~~~~~~~~~~

The reference sign comes from an 11-bit linear feedback shift register with the feedback polynomial ``1 + x^2 + x^11``. The register ``q[10:0]`` is set to all ones at carrier 0 of each symbol. For each carrier the output bit is ``b = q[10]``, the sign is ``r = 1 - 2 b``, and the register then steps to ``q' = {q[9:0], q[10] ^ q[1]}``. The output bits then follow ``b(k+11) = b(k+9) ^ b(k)``, with ``b(k)`` the bit of carrier ``k``.

Number formats
--------------

All arithmetic is two's complement on integers. A value is written with its scale: ``Qn`` means that the real value is the integer divided by ``2^n``. The following operators define every rounding in the block, and the reference model uses the same ones.

===============  ====================================================================
Operator         Meaning
===============  ====================================================================
``sh(x, n)``     ``floor(x / 2^n)``, an arithmetic right shift. For negative ``n`` it is ``x * 2^-n``.
``rnd(x, n)``    ``floor((x + 2^(n-1)) / 2^n)``, rounding half up
``sat(x, w)``    ``x`` clamped to ``[-2^(w-1), 2^(w-1) - 1]``
``usat(x, w)``   ``x`` clamped to ``[0, 2^w - 1]``
===============  ====================================================================

A complex product of ``a = ar + j ai`` and ``b = br + j bi`` is ``(ar br - ai bi) + j (ar bi + ai br)``, computed exactly. ``conj`` negates the imaginary part. A real-by-complex product is a complex product with a zero imaginary part. Every operand of the shared array is 12 bits signed, so every value below that enters a product is a 12-bit field.

=========================  ==========  ======  ==========================================
Quantity                   Symbol      Width   Scale
=========================  ==========  ======  ==========================================
Received sample            ``y_i``     12      Q9
Stored matrix entry        ``S_ij``    8       Q6
Channel entry, prediction  ``Hp_ij``   12      Q9
Correction                 ``D_ij``    12      Q9
Interpolated pilot         ``Hi_ij``   12      Q9
Symbol, decision, vector   ``x, s``    12      Q10
Noise variance             ``nv``      12      Q14, never negative
Noise accumulator          ``na``      16      Q19, never negative
Rotation, hop phasor       ``cs, sn``  12      Q10
=========================  ==========  ======  ==========================================

Index ``i`` is the receive antenna and ``j`` the transmitter. ``H`` has rows ``i`` and columns ``j``, so ``y = H x + n``.

Pilot separation and interpolation
----------------------------------

For pair ``j`` with pilots ``a`` and ``b`` (signs ``ra``, ``rb``), for each antenna ``i``:

* ``pa = ra * y_i[a]``, ``pb = rb * y_i[b]`` (exact, 13 bits)
* ``E_j[i][0] = sat(sh(pa + pb, 1), 12)``, ``E_j[i][1] = sat(sh(pa - pb, 1), 12)`` (Q9, each part separately)

The interpolated estimate of carrier ``k`` of the same symbol is:

* ``k < C_0``: ``Hi = E_0``
* ``C_j <= k < C_(j+1)``: ``f = sh((k - C_j) * INV, 4)`` with ``INV = floor((2^16 + P) / (2 P))`` (the value of ``2^15 / P`` rounded, because pair centres are ``2 P`` apart), then each real part ``Hi = E_j + sh((E_(j+1) - E_j) * f, 12)``
* ``k >= C_last``: ``Hi = E_last``
* a symbol without a complete pair: ``Hi = 0``

``f`` is below 4,096 (Q12). The interpolation uses only pairs of the carrier's own symbol.

The loop
--------

Carriers enter the loop in order. The sequencer runs frames of 12 cycles, one after another, whether or not a carrier is ready. A frame has three positions: carrier ``k+1`` in its pre-work, carrier ``k`` in the loop and carrier ``k-1`` in its post-work. A carrier enters pre-work at a frame start when its wait-buffer entry and its interpolated estimate are present and an output slot is free. An empty position leaves that part of the frame idle, and the loop never stalls inside a carrier. The correction ``D`` is the loop state: step 10 of carrier ``k`` writes it and step 0 of carrier ``k+1`` reads it. An idle loop position leaves ``D`` as it is.

Schedule
~~~~~~~~

One slot is one product of the shared array: an ordinary complex product, a squared magnitude or a real-by-complex product. Each step is one register-to-register cycle with operand select, one 12x12 complex product and the additions after it.

====  =================================================================  =====  =====
Step  Work for the loop carrier ``k``                                    Loop   Other
====  =================================================================  =====  =====
0     ``Hp = Href + D``, ``D^H y``, ``z = w + D^H y``                    4
1     Gram matrix of ``Hp``                                              6
2     ``g11 g22``, ``|g12|^2``, ``nv (g11 + j g22)``, ``z2 e^-jp``,       5
      ``conj(g12) e^-jp``; ``a11``, ``a22``
3     ``d1``, ``d2``, normalization and seeds, adjugate times ``z``      4
4     ``m r`` for both streams, ``n r`` for both streams                 4
5     ``x = q (1 + delta)`` for both streams                             2      2: hop rotation of ``Hp`` column 2
6     ``s = R^T Pi x``                                                   4
7     slicing and margin of both streams                                 0      4: ``w = Href^H y`` of carrier ``k+1``
8     ``v = Pi R s'``, or the pilot vector                               4
9     ``e = y - Hh v``, ``t2 = v2 e^jp``                                 5
10    ``D = D + mu e t^H`` unless skipped                                4      2: squared residual of a pilot
11    write-back data of carrier ``k``                                   0      weights of carrier ``k-1``
====  =================================================================  =====  =====

The widest step needs six products, so the interval depends on ``N_CMUL`` as follows.

==========  ===============  ==========================================================
N_CMUL      Interval         Note
==========  ===============  ==========================================================
5           13 cycles        step 1 takes two cycles (7.69 M carriers per second)
6           12 cycles        every multiplier is used in step 1
7, 8        12 cycles        the extra multipliers would never be used, so these are not built
==========  ===============  ==========================================================

Predictor and matched filter (steps 7 and 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``Href`` is the stored entry widened to Q9, ``Href = S * 8``. In the first symbol of a frame, in a symbol that follows a dropped symbol (after a core reset or while disabled), and for any carrier whose bank does not exist, ``Href = Hi`` instead. ``D`` is cleared to zero ahead of step 0 of the first carrier of every symbol.

* step 7 of the previous frame: ``wfull_j = sum_i conj(Href_ij) y_i`` (Q18, exact)
* step 0: ``Hp_ij = sat(Href_ij + D_ij, 12)``
* step 0: ``z_j = sat(sh(wfull_j + sum_i conj(D_ij) y_i, 9), 12)`` (Q9, each part separately)

Gram matrix (step 1)
~~~~~~~~~~~~~~~~~~~~

* ``g11 = sat(sh(|Hp_00|^2 + |Hp_10|^2, 9), 12)``, ``g22 = sat(sh(|Hp_01|^2 + |Hp_11|^2, 9), 12)`` (Q9)
* ``g12 = sat(sh(conj(Hp_00) Hp_01 + conj(Hp_10) Hp_11, 9), 12)`` (Q9, complex)

The Gram matrix and ``z`` have a range of 4.0, which holds a column power of up to 4 (entries up to about 1.4). They keep nine fraction bits because the rounding error of ``g12`` reaches both streams. With seven, the reference model made decision errors on a 256-point constellation without noise.

Determinants, hop and regularization (step 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hop phasor of carrier ``k`` is ``h = (HC[p], HS[p])`` with ``p = (k * HOP_STEP) mod 32``, ``HC[p] = rnd(1024 cos(2 pi p / 32))`` and ``HS[p] = rnd(1024 sin(2 pi p / 32))`` rounded to the nearest integer. With hopping off, and on every pilot carrier, ``p = 0`` and ``h = (1024, 0)``.

* ``G = g11 g22``, ``M = |g12|^2`` (Q18, exact)
* ``N1 + j N2 = nv (g11 + j g22)`` (Q23, exact)
* ``z2h = sat(sh(z2 conj(h), 10), 12)`` (Q9)
* ``c = sat(sh(conj(g12) conj(h), 10), 12)`` (Q9), and ``a12 = conj(c)``
* ``a11 = sat(g11 + sh(nv, 5), 12)``, ``a22 = sat(g22 + sh(nv, 5), 12)`` (Q9, additions only)

Unbiasing divisors and adjugate (step 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``d1 = G + sh(N1, 5) - M``, ``d2 = G + sh(N2, 5) - M`` (Q18). A divisor below 1 is replaced by 1.
* ``num1 = a22 z1 - a12 z2h``, ``num2 = a11 z2h - c z1`` (Q18, exact)

Normalization, for each stream: ``e`` is the bit position of the leading one of ``d``, ``m = sh(d, e - 10)`` (so that ``1024 <= m <= 2047``, Q11), and the seed is ``r = SEED[m[9:4]]`` with ``SEED[t] = floor(2^21 / (1024 + 16 t + 8) + 1/2)`` (Q10). The numerator follows the same shift: ``n = sat(sh(num, e - 9), 12)`` (Q10, each part separately).

Reciprocal and unbiased estimate (steps 4 and 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* step 4: ``delta = sat(2^17 - sh(m r, 4), 12)`` (Q17), ``q = sat(sh(n r, 10), 12)`` (Q10)
* step 5: ``x = sat(q + sh(q delta, 17), 12)`` (Q10)

This is one Newton-Raphson step, ``1/m = r (2 - m r)``, written as ``q (1 + delta)`` so that no addition comes before a product. The seed error is below 2^-7, so ``delta`` always fits.

* step 5, other work: ``Hh_i1 = sat(sh(Hp_i1 h, 10), 12)`` for both antennas, and ``Hh_i0 = Hp_i0``

De-precoding (step 6)
~~~~~~~~~~~~~~~~~~~~~

Interleaving ``Pi`` exchanges the imaginary parts of the two stream entries, and is its own inverse. With ``PI_EN`` clear it does nothing. The rotation ``R = [[cs, -sn], [sn, cs]]`` comes from ``ROT_COS`` and ``ROT_SIN`` with ``ROT_EN`` set, and is ``cs = 1024, sn = 0`` otherwise.

* ``x' = Pi x``
* ``s1 = sat(sh(cs x'1 + sn x'2, 10), 12)``, ``s2 = sat(sh(cs x'2 - sn x'1, 10), 12)`` (Q10)

The two soft symbols ``s1`` and ``s2`` are the cells that leave the block.

Slicer (step 7)
~~~~~~~~~~~~~~~

The constellation is described by two threshold lists ``TI[0..14]`` and ``TQ[0..14]`` (12 bits, unsigned, Q10, ascending, unused entries 4,095), a region table ``RT[16][16]`` of a 6-bit point number and a boundary flag, and a point table ``PT[0..63]`` of first-quadrant points (12-bit I and Q, Q10, 0 to 2047). For each stream:

* ``aI = min(|Re s|, 2047)``, ``aQ = min(|Im s|, 2047)``
* ``uI`` is the number of entries ``t`` with ``aI >= TI[t]``, ``uQ`` likewise (0 to 15)
* ``(point, flag) = RT[uI][uQ]``, ``s' = (sign(Re s) PT[point].I, sign(Im s) PT[point].Q)``, where a value of exactly zero counts as positive
* ``mI = min(aI - TI[uI - 1], TI[uI] - aI)`` with ``TI[-1] = 0`` and ``TI[15] = 4095``, ``mQ`` likewise, and the margin is ``min(mI, mQ)``. Because ``TI[-1] = 0``, the distance to each axis, which is a decision boundary too, is part of the margin, for every constellation.

A data carrier is skipped when either stream has a margin below ``MARGIN`` or a set flag. Pilot carriers are never skipped.

Regeneration and error (steps 8 and 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* data: ``u1 = sat(sh(cs s'1 - sn s'2, 10), 12)``, ``u2 = sat(sh(sn s'1 + cs s'2, 10), 12)``, ``v = Pi u``
* pilot: ``v`` is the transmitted vector of the table above with 1.0 as 1,024
* ``e_i = sat(y_i - sh(Hh_i0 v1 + Hh_i1 v2, 10), 12)`` (Q9)
* ``t1 = v1``, ``t2 = sat(sh(v2 h, 10), 12)`` (Q10)

Update (step 10)
~~~~~~~~~~~~~~~~

Unless the carrier is skipped, ``D_ij = sat(D_ij + rnd(e_i conj(t_j), 10 + MU_SHIFT), 12)``. The update is rounded, not truncated, because a truncated update adds a bias of half a unit at every carrier and ``D`` drifts across the symbol.

On a pilot carrier the noise variance follows the residual through an accumulator of 32 times its value:

* ``res = usat(sh(|e_0|^2 + |e_1|^2, 5), 11)`` (Q14, the mean of the two antennas)
* ``na = na + res - sh(na, 5)``
* ``nv = sh(na, 5)``

The accumulator keeps the five bits that a direct update ``nv + sh(res - nv, 5)`` would drop. Without them the variance settles about 16 units low, which is zero at high SNR. The accumulator is cleared by a core reset and is otherwise kept across symbols.

Write-back (step 11)
~~~~~~~~~~~~~~~~~~~~

* ``Hn_ij = sat(Href_ij + D_ij, 12)``, with ``D`` after the update
* with ``BLEND_SHIFT = 0``: ``Hb = Hn``, else ``Hb = Hn + sh(Hi - Hn, BLEND_SHIFT)`` (each part separately)
* the stored word holds ``S_ij = sat(rnd(Hb_ij, 3), 8)``

The store keeps six fraction bits and a range of 2.0, which channel entries near 1.0 do not exceed. With five, the rounding error of an entry near 1.0 is only about 36 dB below it, which a 256-point constellation cannot afford.

Store word layout, from bit 0: ``S_00`` I, Q, ``S_10`` I, Q, ``S_01`` I, Q, ``S_11`` I, Q, 8 bits each.

Channel-state weights
~~~~~~~~~~~~~~~~~~~~~

The weight of a stream is eight times the base-2 logarithm of its post-equalization SINR, ``d_i / (nv a_jj)`` with ``j`` the other stream, taken piecewise-linear. For a positive integer ``v`` with leading one at bit ``e``, ``LG(v) = 8 e + (sh(8 v, e) - 8)``, and ``LG(0) = 0``. Then ``weight_1 = usat(LG(d1) - LG(a22) - LG(nv) + 40, 8)`` and ``weight_2 = usat(LG(d2) - LG(a11) - LG(nv) + 40, 8)``, where ``nv`` is the value that the carrier's own step 2 used. ``weight_1`` belongs to stream 0 (``s1``) and ``weight_2`` to stream 1 (``s2``). Pilot carriers have weights and cells of zero.

Configuration
-------------

Configuration is written over APB into the register file, which runs on ``pclk``. Software writes the shadowed registers and then sets the apply bit. The pilot pattern is checked in the APB domain, and a pattern that the wait buffer cannot hold is refused there. An accepted apply loads the whole set into a hold bank of the register file, which only an accepted apply changes and which no reset clears. The hold bank crosses into the core as one copy through a four-phase handshake. The core captures the copy into its own staging registers at once, so an APB reset during the handshake or later never leaves the core with part of two sets.

The staged copy loads in two parts, because the pipeline is up to 256 carriers deep:

* the input-side part (``ENABLE``, ``DX``, ``DY``) loads when the first carrier of the next symbol enters the input stage;
* the loop-side part (``PI_EN``, ``ROT_EN``, ``HOP_EN``, ``ROT_COS``, ``ROT_SIN``, ``HOP_STEP``, ``MARGIN``, ``MU_SHIFT``, ``BLEND_SHIFT``) loads when that same carrier starts the loop, or when the core drains if that carrier was dropped.

With no symbol in flight both parts load at once. No symbol is in flight when the wait buffer, loop and output stage are empty and the input stage is either between symbols or disabled, because a disabled core drops every carrier it accepts. A core enabled in this way inside a symbol drops the rest of that symbol and starts with the next first carrier. The copy stays pending, as seen by software, until both parts have loaded. Disabling therefore takes effect at a symbol boundary: the carriers already accepted are still processed and leave the block, and the following ones are accepted and dropped. After its own reset the core requests a copy of the hold bank by itself. If no apply has been accepted since the last APB reset, the core loads its reset configuration (disabled).

The constellation tables have no copy and no reset. They can be written only while the core reports that it is disabled and drained, and they keep their contents through a reset of either domain. They must be loaded before the first enable.

Status (symbol count, skipped updates of the last symbol, noise variance) crosses back as a snapshot at each symbol end, by the same four-phase scheme.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flop synchronizer in their own domain, which ``test_mode`` bypasses. A reset of one domain leaves the other running.

While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and APB reads of core status return their reset values. After a core reset the scattered-pilot phase is unknown, so the core accepts and drops carriers, with no output, until the first carrier of a frame (bits 61 and 62 set). The wait buffer, the pilot unit, the loop state ``D``, the noise variance and the output stage are emptied or cleared.

While the APB side is in reset, ``apb_pready`` is low. The core keeps running on its current copy and its tables, and status snapshots that arrive meanwhile are lost.

Memories
--------

================  ====================================  ===========================================================
Memory            Macro                                 Content
================  ====================================  ===========================================================
matrix store      7 x RM_IHPSG13_1P_1024x64_c2_bm_bist  bank ``b`` holds carriers ``1024 b`` to ``1024 b + 1023``, one word each
wait buffer       1 x RM_IHPSG13_1P_256x64_c2_bm_bist   the whole input word of each carrier, circular
================  ====================================  ===========================================================

The store is read once per frame for the pre-work carrier and written once per frame for the carrier that left the loop, in fixed and different cycles of the frame. The write reaches the macro in the first cycle of the next frame, ahead of that frame's read. A carrier that would read the entry which the carrier entering the loop writes in the same frame is held back one frame, so that it reads the written value. This happens only for carrier 0 of a symbol that follows a symbol of one carrier. Each access decodes its own bank enable from its own address, because at a bank boundary one frame reads carrier ``1024 b`` and writes carrier ``1024 b - 1``. Read data goes into a capture register at the macro, and the 7:1 select follows one cycle later, because the access time at the slow corner is 7.3 to 7.5 ns. The wait buffer is written once for each accepted carrier and read once for each carrier that enters pre-work. A write never falls in the frame cycle reserved for the read, because ``s_axis_tready`` is held low one cycle ahead of it.

Size
----

The first synthesis of the full design at ``N_CMUL = 6`` gives 57,931 cells, 7,873 of them registers and 411 clock gates, against the estimate of 31,000. The estimate is corrected to about 58,000 cells, for three reasons:

* each 12x12 complex multiplier with its operand selects takes about 4,200 cells, so the array of six takes about 25,000 where the plan counted 15,000;
* the two-dimensional constellation needs its thresholds, region table and point table in flip-flops (3,688 registers without reset), so the slicer takes about 14,600 cells where the plan counted 8,000;
* the update unit with its rounded correction, noise accumulator and weights takes about 6,000 cells where the plan counted 1,500.

The held table entry of the APB side (review table, TB-1) adds 34 registers, and the two further entries of the pilot unit's queue (review table, PT-1) add 237. The synthesis of the RTL gives 58,976 cells, 8,144 of them registers, under the cell ceiling of 62,000.

``N_CMUL`` stays at 6, because it is the only value that keeps the interval at 12 cycles with every multiplier used. At 5 the interval becomes 13 cycles, which misses the throughput goal of 48,000 cycles for 4,000 carriers, and at 7 or 8 the extra multipliers would never be used. The RTL therefore builds only ``N_CMUL = 6`` and stops elaboration for any other value. No logic was added or removed to move the count.
