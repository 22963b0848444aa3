==========================
Dalhart-FHGW specification
==========================

Dalhart-FHGW converts eight CPRI option 3 links from an LTE baseband unit into O-RAN split 7.2 downlink U-plane traffic. Each link carries two 20 MHz antenna-carriers of time-domain IQ at 30.72 Msps. The block finds every OFDM symbol from its cyclic prefix, transforms a 2,048-sample window of it, keeps the 1,200 active subcarriers, compresses the configured PRB sections to 9-bit block floating point and sends one eCPRI message per carrier and symbol on a 64-bit AXI4-Stream to a 25G Ethernet MAC. The process is ASAP7 and the core clock is 1,105.92 MHz, 36 times the LTE sample rate, so one sample of one carrier lasts 36 core cycles.

The design has two levels. ``fhgw_lane`` is a hardened partition that serves one CPRI link and is placed eight times (``u_lane0`` to ``u_lane7``). ``fhgw_top`` holds the lanes, the bin buffers, the U-plane formatter, the egress and the register file. The ports and registers of both levels are given in the interface description. This document gives their behaviour, bit-exact where a model must match it.

Terms
=====

A *carrier* is one antenna-carrier of one lane, numbered ``c`` (0 or 1) inside the lane and ``2 * lane + c`` (0 to 15) at the top. A *sample* is a complex value of one carrier. ``x >>> s`` is an arithmetic shift right, which rounds toward minus infinity. ``round(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s >= 1``, which rounds halves upward. ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit two's complement number. All arithmetic is exact integer arithmetic unless a width is stated.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period in the SDC
     - source
   * - ``core_clk``
     - 1,105.92 MHz
     - 904 ps
     - chip PLL
   * - ``cpri0_clk`` to ``cpri7_clk`` (lane port ``cpri_clk``)
     - 61.44 MHz
     - 16,276 ps
     - recovered clock of the lane's SerDes PCS
   * - ``mac_clk``
     - 390.625 MHz
     - 2,560 ps
     - MAC transmit clock
   * - ``apb_pclk``
     - 100 MHz
     - 10,000 ps
     - firmware bus

All clocks are mutually asynchronous. In mode ``func`` the inputs ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both are 1 and every clock port carries a 200 MHz shift clock. Scan chains never mix clock domains.

Each domain has an active-low reset input: ``core_rst_n``, ``cpriN_rst_n``, ``mac_rst_n`` and ``apb_presetn``. A reset input only feeds a reset synchronizer (``reset_sync``), which asserts asynchronously and releases on the second rising clock edge after the input rises. Every other flip-flop has a synchronous reset or none. Only registers whose value after reset matters are reset: control state, valid flags, pointers, counters and the registers that firmware reads. Data registers (samples, bins, pipeline data words, message bytes, RAM write data and read responses) have no reset. Their value is undefined until they are first loaded, and it is used only under a valid flag or state that says it has been.

Core reset distribution
-----------------------

The top synchronizes ``core_rst_n`` once. The synchronizer output ``core_rst_n_sync`` feeds one reset register for each core unit of the top and a separate three-stage pipeline for each lane, so all lanes leave reset in the same cycle. Inside the lane, ``core_rst_n`` is registered twice at the pin. ``rst_regs`` resets ``lane_regs`` and keeps it in step with the register bus inputs, which are registered beside it. ``core_rst_n_q`` feeds one reset register for each other unit. A reset register feeds only its unit, and synthesis keeps each as a separate flop although several hold equal values.

Edge 1 is the first rising edge of ``core_clk`` that samples ``core_rst_n`` high at the pin of the block in question. A unit leaves reset at the edge listed, the first edge at which its registers are no longer held at their reset values.

.. list-table::
   :header-rows: 1

   * - unit
     - reset register
     - leaves reset at edge, from the top's pin
     - from the lane's pin
   * - ``cfg_bridge`` (core side), ``top_regs``, bin writer ``l``, ``uplane_tx``, ``egress_fifo`` (write side)
     - ``rst_bridge``, ``rst_regs``, ``rst_bin[l]``, ``rst_uplane``, ``rst_egress``
     - 4
     -
   * - lane ``l`` (its ``core_rst_n`` port)
     - ``lane_rst_n[l][2]``
     - high after edge 5
     -
   * - ``lane_regs``
     - ``rst_regs``
     - 7
     - 2
   * - ``cpri_fifo`` (core side), ``link_monitor``, ``win_queue``, ``fft_engine``
     - ``rst_fifo``, ``rst_link``, ``rst_queue``, ``rst_engine``
     - 8
     - 3
   * - ``cp_corr``, ``sym_loop`` and ``sample_buf`` of carrier ``c``
     - ``rst_corr[c]``, ``rst_loop[c]``, ``rst_buffer[c]``
     - 8
     - 3

Assertion passes the same registers but not the synchronizer. Counted from the first edge after ``core_rst_n`` falls at the top's pin, the top's units are first reset at edge 2, ``lane_regs`` at edge 5 and the other lane units at edge 6. At the lane's pin, assertion and release take the same number of edges. The units on ``mac_clk`` and ``apb_pclk`` take their domain's synchronizer output directly.

Reset lengths
-------------

.. list-table::
   :header-rows: 1

   * - input
     - minimum assertion
   * - ``core_rst_n``
     - 8 cycles of ``core_clk`` with the clock running
   * - ``cpriN_rst_n``
     - 4 cycles of ``cpriN_clk``, or 10 ns while the clock is stopped (it then acts when the clock restarts)
   * - ``mac_rst_n``
     - 4 cycles of ``mac_clk``
   * - ``apb_presetn``
     - 4 cycles of ``apb_pclk``

These lengths cover the synchronizer, the longest synchronous reset path (three pipeline stages to the lanes, the lane's input register and its unit register) and the start of every reset handshake. A shorter pulse on an asynchronous reset input still resets its synchronizer, but is outside the specification. At power-on every reset input is held active until each clock has run for its own minimum length, so every flop of a crossing has been reset before either side leaves reset. Released any earlier, the handshake settles within a cycle in silicon, but a four-state simulation carries an unknown from the not yet reset side.

Reset handshake
---------------

Every clock-domain crossing (the CPRI FIFO of each lane, the egress FIFO and the configuration bridge) has two sides, and each side holds its crossing logic in reset until the other side has reset its own crossing logic on clock edges. The two sides run the same sequence. Each sends its request ``REQ``, its acknowledge ``ACK`` and its ``RUN`` flag to the other, and the read side of a FIFO also sends an ``OPEN`` level, each through a two-stage ``sync_bit``.

1. While its own domain reset is active, a side is in state ``WAIT_LOW`` with ``REQ`` and ``RUN`` low.
2. Once its domain reset is released, it raises ``REQ`` (state ``WAIT_HIGH``).
3. When the synchronized ``ACK`` is high, it clears its FIFO pointer and lowers ``REQ`` on the same edge (state ``CLOSE``).
4. When the synchronized ``ACK`` is low again, it raises ``RUN`` (state ``RUN``).

A side raises its ``ACK`` on an edge at which the other side's synchronized ``REQ`` is high and its synchronized ``RUN`` is low, and clears its own FIFO pointer on every such edge. It lowers ``ACK`` once the other side's ``REQ`` is low and that side's FIFO pointer, as synchronized here, reads zero. The domain reset clears ``ACK``. A side's crossing logic is held in reset while any of these is true:

* its own domain reset is active, or its state is not ``RUN``;
* the other side's synchronized ``RUN`` is low;
* on a FIFO, the other side's pointer, as synchronized on this side, has not read zero since this side last cleared its own (the configuration bridge has no pointer);
* on the write side of a FIFO, the read side's synchronized ``OPEN`` is low. ``OPEN`` is a flip-flop that is high while the read side is not held.

A side raises ``REQ`` only while its ``RUN`` is low, and the other side holds from the edge at which it sees that ``RUN`` low until it sees it high again. A request that a second reset cuts short therefore leaves the other side held with its pointer cleared, and only a request that ends in ``RUN`` releases it. For the same reason a late copy of a ``REQ`` that was lowered on the way to ``RUN`` neither clears a pointer nor raises ``ACK`` once that ``RUN`` is seen. A side enters ``RUN`` only after the other side has seen its cleared pointer, which crosses in synchronizers of its own, apart from ``REQ``. An ``ACK`` that is high when a side enters ``WAIT_HIGH`` was raised for a request of the same reset that a second reset cut short. The answering side has held with its pointer cleared since it raised it, so that ``ACK`` answers the new request as well. A write side waits for ``OPEN`` so that a ``RUN`` which a second reset cuts short has written nothing by the time the read side sees it.

A held side neither writes nor reads the FIFO. A write side stops within three of its own cycles of a reset of the read side, since it holds once that side's ``RUN`` falls, so the FIFO cannot fill while its read side is held.

So a reset of either domain resets both sides of the crossing, and a side whose partner's clock is stopped stays in reset until that clock runs again. A port of a crossing accepts no transfer while either side is held.

What a reset of one domain alone does
-------------------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``cpriN_rst_n``
     - Lane N's CPRI receiver loses sync and its FIFO is emptied on both sides. The core side sees no entry until the link is in sync again, and the first entry after that carries the discontinuity mark, so both carriers of the lane restart (see link supervision). Nothing else changes.
   * - ``core_rst_n``
     - Every ``core_clk`` register of the top and the lanes that has a reset returns to its reset value, including the configuration. The CPRI FIFOs and the egress FIFO are emptied on both sides through the handshake. CPRI sync is kept. A frame that ``axis_tx`` has started is ended with an abort beat. APB accesses complete with an error until the bridge has finished its handshake.
   * - ``mac_rst_n``
     - ``axis_tx`` and the egress FIFO are emptied, and ``m_axis_tvalid`` is low. A frame that the core side was writing is dropped from there on and counted in ``CUT_COUNT``. After the reset ``axis_tx`` discards FIFO beats until a start of frame.
   * - ``apb_presetn``
     - The APB side of the bridge returns to idle and a pending access is lost. The core side completes any access it has started and then resets its side through the handshake. No configuration register changes.

Lane
====

The lane's units in data-flow order are ``cpri_rx`` and ``cpri_fifo``, two correlators (``cp_corr``), two timing loops (``sym_loop``), two sample buffers (``sample_buf``), the shared ``fft_engine`` and ``lane_regs``. Everything after the CPRI receiver runs on ``core_clk``. Every lane port is registered inside the lane.

CPRI receiver
-------------

The PCS delivers one 32-bit word a ``cpri_clk`` cycle with a K flag for each byte. Byte ``b`` of a word is ``cpri_data[8*b+7:8*b]`` and its flag is ``cpri_k[b]``. A basic frame is 16 words. Word 0 is the control word and words 1 to 15 carry IQ data. A hyperframe is 256 basic frames (4,096 words). Control byte ``Z.X.0`` is byte 0 of word 0 of basic frame ``X``.

Synchronization uses the K28.5 character (``8'hBC`` with its flag set), which is sent only in byte 0 of word 0 of basic frame 0.

After ``cpriN_rst_n`` rises, the receiver hunts from the word that the lane samples on the synchronizer's releasing edge.

* ``HUNT``: a word with ``cpri_k == 4'b0001`` and byte 0 equal to ``8'hBC`` starts a hyperframe. The receiver goes to ``CONFIRM`` and counts words from it.
* ``CONFIRM``: every word must pass the word check below. If the word 4,096 words later is again a K28.5 word, the receiver goes to ``SYNC`` at that word. The word at which the receiver goes to ``SYNC`` counts as received in ``SYNC``. A failed check returns it to ``HUNT``, and a K28.5 word at that moment starts a new hunt candidate.
* ``SYNC``: every word must pass the word check. A failed check is a loss of sync and returns the receiver to ``HUNT``.

The word check: word 0 of basic frame 0 must have ``cpri_k == 4'b0001`` and byte 0 equal to ``8'hBC``. Every other word must have ``cpri_k == 4'b0000``.

Only words received in ``SYNC`` give samples, and a basic frame gives samples only if all 15 of its IQ words were received in ``SYNC``. A failed word check in ``SYNC`` returns the receiver to ``HUNT`` without taking that word as a candidate. The 15 IQ words of a basic frame form a 480-bit block ``{word 1, word 2, ..., word 15}`` with word 1 in the most significant bits. Sample slot ``s`` (0 to 15) is ``block[479-30*s -: 30]``. Slots 0 to 7 are samples 0 to 7 of carrier 0 in time order and slots 8 to 15 are samples 0 to 7 of carrier 1 (packed position, one 240-bit AxC container a carrier). In a slot, I is bits [29:15] and Q is bits [14:0], both 15-bit two's complement. Samples are passed on as pairs: pair ``j`` of a basic frame holds sample ``j`` of both carriers.

The hyperframe number ``HFN`` is ``Z.64.0``. The node B frame number ``BFN`` is ``{Z.192.0[3:0], Z.128.0}``. A hyperframe is *whole* if the receiver was in ``SYNC`` at each of its words. The first sample pair of a hyperframe in ``SYNC`` whose preceding hyperframe was whole and had ``HFN == 149`` is a radio frame boundary, and it carries ``BFN + 1`` (modulo 4,096) of that preceding hyperframe.

CPRI FIFO and link supervision
------------------------------

``cpri_fifo`` is an asynchronous FIFO of 8 entries with Gray-coded pointers, each pointer bit passed through a two-stage ``sync_bit``. An entry holds a sample pair (60 bits), a radio frame boundary flag with the low 8 bits of its BFN, and a discontinuity mark (70 bits in all). The lane reads no more of the BFN than the frame number ``fid``, so the receiver keeps only ``Z.128.0`` and never stores ``Z.192.0``. The receiver writes one entry for each sample pair received in ``SYNC``. The first entry written after the receiver enters ``SYNC``, and the first entry after the FIFO's reset handshake, carries the discontinuity mark. Neither side can overflow it, because the core side reads an entry in every cycle in which one is present.

The core side also declares a link loss when no entry has arrived for 1,024 core cycles after at least one entry. A link loss acts as a discontinuity, and the next entry is treated as marked.

At a discontinuity, both carriers of the lane restart: the correlator's sample count and sums clear, the loop becomes unlocked and its frame count invalid, and an open window (placed but not yet complete) is dropped and counted in ``DROP_COUNT``. Windows whose last sample arrived before the discontinuity are transformed and sent as usual. No bins of a carrier are sent again until its loop has locked after a radio frame boundary.

The lane keeps one sample-in-frame index ``idx`` (0 to 307,199) and an 8-bit frame number ``fid`` for both carriers. A boundary entry sets ``idx`` to 0 and ``fid`` to the low 8 bits of its BFN, and makes the frame count valid. Otherwise ``idx`` counts samples and wraps at 307,200, with ``fid`` incremented at the wrap. Only a discontinuity makes the frame count invalid again, so disabling a carrier keeps it. ``DISC_COUNT`` counts every discontinuity mark and every link loss, so an outage that the timeout detects counts twice.

Cyclic prefix correlator
------------------------

Each carrier has its own correlator. ``n`` counts the carrier's samples since the correlator's last restart (reset, discontinuity, or the end of a carrier disable), from 0.

Quantizer
  ``qi(n) = max(-4, min(3, I(n) >>> QSHIFT))`` and ``qq(n)`` alike from Q, where ``QSHIFT`` is the register field (0 to 14). ``q(n)`` is 0 for ``n < 0``.

History
  The quantized samples are kept in one 256x64 macro, ten 6-bit samples a word (bits [6k+5:6k] hold sample k of the word, I in the upper three bits), 2,560 samples in all. Samples older than the restart read as zero, whatever the macro holds.

Sums
  With ``p(n) = q(n) * conj(q(n-2048))`` and ``a(n) = |q(n)|^2 + |q(n-2048)|^2``::

     pr(n) = qi(n)*qi(n-2048) + qq(n)*qq(n-2048)
     pq(n) = qq(n)*qi(n-2048) - qi(n)*qq(n-2048)
     C(n)  = sum of p(n-k) for k = 0 .. 143
     E(n)  = sum of a(n-k) for k = 0 .. 143
     P(n)  = |Cr(n)| + |Cq(n)|

  ``C`` and ``E`` are kept as running sums (add the new term, subtract the term 144 samples old), which are exact because every term is recomputed from the stored history. ``Cr`` and ``Cq`` fit 14-bit signed, ``E`` and ``P`` 14-bit unsigned.

Metric
  Sample ``n`` passes the metric when ``P(n) > 0`` and ``64 * P(n) >= THR * E(n)``. Each sample is judged with the ``THR`` in force when it is correlated.

Peak
  The peak of a span of samples is the earliest ``n`` in it with the largest ``P(n)``.

For a symbol with a 144-sample prefix, ``P`` peaks near the last sample of the symbol, though with the 3-bit quantizer often not on it. For 16-QAM at rms 2,048 in I and Q with ``QSHIFT`` 10, the peak of the span from 32 samples before the last sample to 32 after it lies on the last sample in about a quarter of the symbols and within 4 samples in about four fifths, and was seen up to 30 samples away in 3,834 symbols of the reference model. A locked loop then places 99% of its windows within 5 samples of the exact back-off, and none more than 10 samples from it. For the 160-sample prefix it has a plateau 17 samples wide that ends at the last sample, so that symbol's peak is not used for timing.

Symbol timing loop
------------------

LTE symbols with the normal prefix come seven to a slot. Slot position ``k = 0`` has a 160-sample prefix (2,208 samples in all) and positions 1 to 6 a 144-sample prefix (2,192 samples). A slot is 15,360 samples, a subframe two slots and a radio frame 10 subframes (307,200 samples). The symbol number in the subframe is ``7 * half + k`` (0 to 13). The loop assumes that the baseband unit's symbol timing lies within 1,000 samples of the radio frame boundary that CPRI gives. The timing must stay fixed against the CPRI radio frame while the link is up. A step of more than 32 samples is not followed until a discontinuity or a disable.

The loop of each carrier has these states, all cleared at a restart.

.. list-table::
   :header-rows: 1

   * - state
     - format
   * - ``T``, predicted last sample of the next symbol
     - sample count with 8 fraction bits (the integer part is the carrier's sample count ``n``)
   * - ``F``, integral term
     - signed, 8 fraction bits, clamped to -2,048 to 2,047 (8 samples a symbol)
   * - tag of the next symbol
     - ``fid`` (8 bits), subframe (0 to 9), symbol (0 to 13)
   * - ``locked``, ``good``, ``lost``
     - flag and two small counters

``Ti = (T + 128) >> 8`` is the predicted last sample as an integer. ``L(k)`` is 2,208 for ``k == 0`` and 2,192 otherwise, where ``k`` is the symbol number modulo 7.

Acquisition
  The loop acquires once the frame count is valid and ``n >= 2191``. It takes the peak ``p`` of the span of 2,192 samples that starts at the first such sample. With ``v = idx(p) - 1111`` (plus 307,200, and ``fid - 1``, if negative), the subframe is ``v / 30720``, ``w = v mod 30720``, ``half = w / 15360``, ``j = min((w mod 15360) / 2192, 6)`` and the symbol is ``7 * half + j``. If ``p`` fails the metric or ``j == 0``, a new span starts at the next sample. Otherwise the loop sets ``F = 0``, ``good = 0``, ``lost = 0``, takes the symbol after the one that ends at ``p`` as the next symbol with ``T = (p + L(next)) << 8``, and while ``Ti - 32 <= n_now`` (``n_now`` being the last sample of the span) it advances ``T`` by ``L`` of the following symbol and moves the tag on by one.

Tracking
  For each symbol, when sample ``Ti + 32`` has been correlated, the loop makes one update. For ``k != 0`` it takes the peak ``pk`` of the span ``Ti - 32`` to ``Ti + 32``, and ``e = pk - Ti``. A measurement is *good* when ``pk`` passes the metric. Symbols with ``k == 0``, and those whose peak fails the metric (empty symbols), make no measurement and the loop holds::

     measurement:   F' = clamp(F + ((e << 8) >>> (KI + 1)), -2048, 2047)
                    T' = T + (L(next) << 8) + F' + ((e << 8) >>> (KP + 1))
     no measurement: F' = F
                    T' = T + (L(next) << 8) + F

  ``next`` is the symbol after the one just measured, and the tag moves on by one (symbol 13 goes to 0 of the next subframe, subframe 9 to 0 of frame ``fid + 1``).

Lock
  While unlocked, a good measurement with ``|e| <= 4`` increments ``good`` and clears ``lost``. Any other update of a symbol with ``k != 0`` (a good measurement with ``|e| > 4``, which also clears ``good``, or an empty symbol) increments ``lost``, so a loop that acquired on a false peak starts again. The loop locks when ``good`` reaches 2. While locked, a good measurement with ``|e| > 16`` increments ``lost`` and any other good measurement clears it, and empty symbols change neither counter. At ``lost == 8``, locked or not, the loop is unlocked and acquires again from the next sample.

Window placement
  At each update that leaves the loop locked (including the one that locks it), a window is placed for the next symbol. Its last sample is ``We = Ti' - BACKOFF`` and its first ``Ws = We - 2047``, where ``Ti'`` follows from ``T'``. ``BACKOFF`` and ``GAIN`` are copied into the window's tag with the symbol's ``fid``, subframe and symbol number. With ``BACKOFF`` at most 72, ``KP`` of 0 and ``F`` at its limit, ``Ws`` lies at least 17 samples after the update, so the window is always placed before its first sample arrives. A window whose first sample has already been written when it is placed is dropped and counted in ``DROP_COUNT``.

Sample buffer
-------------

Each carrier's samples are written into a circular buffer of 3,072 positions, four samples to a 128-bit word and 768 words in all. Word ``w`` lives in bank ``w mod 3`` (three 256x128 macros) at row ``w / 3``. Lane ``l`` of a word (bits [32l+31:32l]) holds I in its upper 16 bits and Q in its lower 16 bits, each the engine's load value sign-extended to 16 bits.

The engine's load value of a 15-bit sample ``x`` is ``x >>> (16 - ENGINE_WIDTH)``, which leaves one bit of headroom at every width.

Every sample is written at the next position, whether or not a window covers it. When the sample at ``Ws`` arrives and the position is not a multiple of four, the writer skips to the next multiple of four, so every window starts at lane 0 of a word and occupies 512 whole words. A word is written when its lane 3 is filled or when the writer skips past it. Skipped lanes hold no defined value and are never read.

Because the distance between the two words of an engine pair is a power of two and never a multiple of three, the two words are always in different banks. A window's words keep their bank pattern across the wrap because 768 is a multiple of three.

A window is *complete* when its last word has been written. The engine must finish reading a window before the writer returns to its first position, which happens 1,024 samples (36,864 core cycles) after the window's end.

FFT engine
----------

The engine transforms one window at a time, in order of window end, with carrier 0 first when both end on the same sample. It has one radix-2 decimation-in-frequency butterfly, whose internal sample width is the parameter ``ENGINE_WIDTH`` (``W``, 14 to 16). The design uses ``W`` = 14, the default wherever the parameter appears.

Of the three widths, 14 brings the lane nearest the requirements' size estimate, with 40,345 cells after synthesis against 42,387 at 16 on the same RTL. With the present synthesis the lane has 40,918 cells and the top 40,852 with the lanes as blocks. The narrower engine costs bin accuracy. For a 16-QAM carrier at rms 2,048 in I and Q and ``GAIN`` 1,024, the bins have an EVM of -26.0 dB against the sent constellation at 14 bits, against -38.1 dB at 16.

Twiddles
  ``wr(t) = round-to-nearest(cos(2*pi*t/2048) * 2^(W-2))`` and ``wi(t) = round-to-nearest(-sin(2*pi*t/2048) * 2^(W-2))`` for ``t`` from 0 to 2,047, so ``w(t) = exp(-2*pi*i*t/2048)`` scaled by ``2^(W-2)``. No value lies exactly halfway between two integers.

Passes
  Pass ``p`` (0 to 10) has half-size ``s = 1024 >> p``. For every window index ``i`` with ``i mod 2s < s`` it takes ``a = x[i]``, ``b = x[i+s]`` and ``t = (i mod s) << p``, and writes back, for each of the real and imaginary parts::

     A = round(a + b, 1)
     D = a - b
     B = round(D * w(t), W - 1)        (complex product)

  ``x[i] = A`` and ``x[i+s] = B``. Every result fits ``W`` bits, because the load leaves one bit of headroom and no stage raises the magnitude. After 11 passes ``x[bitrev11(k)]`` holds bin ``k`` of the window's DFT divided by 2,048.

Readout
  The 1,200 active bins are read in natural order. Bin ``m`` (0 to 1,199) is subcarrier ``k = m - 600`` for ``m < 600`` and ``k = m - 599`` otherwise, so DC is skipped. Its value ``X`` is read from window index ``bitrev11(k mod 2048)``. The back-off leaves a phase ramp, which is removed with the twiddle ``r = (-k * BACKOFF) mod 2048`` and a second scaling by the output gain ``G`` (``GAIN``, unsigned)::

     Y = round(X * w(r), W - 2)        (complex product)
     Z = sat(round(Y * G, W - 8), 12)  (each part)

  ``BACKOFF`` and ``GAIN`` are the values in the window's tag.

Schedule
  A pass reads a word pair in the first cycle of every four-cycle slot (phase 0) and writes the pair back 11 cycles later, in phase 3, counted from the address at the macro pins to the write of the result. For strides of four samples or more the pair is ``(j, j + s/4)`` and gives four butterflies, one for each lane. For strides of two and one the pair is two adjacent words, each of which gives two butterflies. So each bank sees at most one read and one write in every four cycles. A pass takes 256 slots (1,024 cycles) and the next one starts 12 cycles after its last slot, when every write of the pass has landed, so a window takes 11 * 1,036 = 11,396 cycles of passes. Readout reads one word a cycle. The next window's first read comes 13 cycles after the last readout read (12 idle cycles). The sample writer writes in phase 1 or 2 during passes, and during readout in the first cycle in which the engine does not read the writer's bank. The engine's own accesses always have priority.

Latency
  The latency of a window is measured from the ``cpri_clk`` edge at which the lane samples the last word of the basic frame that holds the window's last sample, to the window's last bin beat. With both carriers' windows complete in the same cycle, the second window's last bin leaves about 2 * (11,396 + 1,215) = 25,222 cycles later, against the limit of 30,000 and the buffer's 36,864. The engine is busy about 32% of the time, and its clock is gated while no window is waiting.

Bin port
--------

A window leaves the lane as a header beat followed by 1,200 bin beats, on consecutive cycles with ``bin_valid`` high and ``bin_carrier`` giving the carrier.

.. list-table::
   :header-rows: 1

   * - beat
     - ``bin_first``
     - ``bin_last``
     - ``bin_i``
     - ``bin_q``
   * - header
     - 1
     - 0
     - ``{fid[7:0], subframe[3:0]}``
     - ``{symbol[3:0], 8'h00}``
   * - bin ``m`` (0 to 1,198)
     - 0
     - 0
     - ``Z`` real part
     - ``Z`` imaginary part
   * - bin 1,199
     - 0
     - 1
     - ``Z`` real part
     - ``Z`` imaginary part

Register bus
------------

The top reaches each lane's registers over a byte-wide bus on ``core_clk``. A transfer starts with a header byte (bit 7 set for a write, bit 6 zero, bits [5:0] the register number). A write sends four data bytes, least significant first, in the four cycles after the header, with ``reg_valid`` high in all five. A read sends the header alone. The lane answers a read with ``reg_rvalid`` high for exactly four consecutive cycles carrying the register's bytes, least significant first, starting 2 to 8 cycles after the header. A transfer may start in the first cycle in which ``core_rst_n`` is high at the lane's pin. The top starts a transfer only after the previous one has finished. Writes to read-only or unused registers are ignored and reads of unused registers return 0. The register map is in the interface description.

Top
===

Configuration path
------------------

``apb_regs`` is an APB4 slave on ``apb_pclk``. It holds an access (address, data, direction) stable, raises a request level that is synchronized into ``core_clk``, and keeps ``apb_pready`` low until the acknowledge level returns with the read data and the error flag. The request is then lowered and the acknowledge falls in turn (a four-phase handshake), so a reset, which can only lower a level, never produces a false answer. Only one access is in flight. ``cfg_bridge`` also sends a ready level, synchronized into ``apb_pclk``, that is high while the core side is out of reset and has finished its handshake. An access made while it is low completes with ``apb_pslverr``. After ``apb_presetn`` an access waits until the APB side's own handshake has finished, and fails instead if the core side has not answered within 31 ``apb_pclk`` cycles of the release of ``apb_presetn``. The core side decodes the address: top registers live in ``top_regs`` and lane registers are reached over the lane's register bus. All configuration that core logic uses therefore lives on ``core_clk``.

An access ends with ``apb_pslverr`` high, and changes nothing, when the address is unused, when a write has ``apb_pstrb`` other than ``4'hF``, when it writes a read-only register, when it writes a section of a carrier whose commit is pending, when it writes a section with ``start > 99`` or ``start + count > 100``, or when the core side is held in reset. ``apb_pprot`` is ignored.

Sections and commit
-------------------

Each carrier has two section entries in each of two banks. An entry holds a 12-bit section ID, a start PRB and a PRB count (0 disables the entry). Firmware writes the shadow bank and then sets the carrier's bit in ``COMMIT``. The bit stays set until the banks swap, and a section write to that carrier meanwhile ends with ``apb_pslverr``. A pending commit swaps the banks and clears its bit in the first cycle in which ``uplane_tx`` takes a completed symbol of the carrier, whether or not it is then sent, or in which the carrier is silent. A carrier with no enabled section can be switched on by a commit.

A carrier is silent from 131,072 core cycles (about 118.5 us) after its last header beat reached its bin writer, and from a core reset until its first header beat. A locked carrier sends a header beat for every symbol, at most a symbol period (79,488 cycles) plus one window's time in the engine apart, so it never becomes silent and always switches at its next take. A carrier without symbols, because its lane has no link, its loop is unlocked or the carrier is disabled, switches at once when its last header beat is older than the silence interval and otherwise when the interval ends, so firmware can update every carrier.

The banks are read only in the cycle after a take, and ``uplane_tx`` keeps both entries for the whole message, so a message always uses one whole bank, and a swap in any other cycle cannot change a message. A symbol taken in the cycle of the ``COMMIT`` write uses the old bank, and every symbol of the carrier taken later uses the new one, whichever of the two events swapped the banks. This holds as well when a header beat arrives in the cycles around the commit, as when a link returns, and when a link is lost in mid-message, because that message has already read its entries.

Bin writer and bin buffer
-------------------------

Each lane's bins pass three register stages in the top and reach that lane's ``bin_writer``, which packs ten bins into a 256-bit word (bin ``j`` of the word at bits [24j+23:24j] as ``{I, Q}``, 240 bits used) and writes row ``120 * c + m / 10`` of the lane's 256x256. A header beat stores the carrier's tag. The write of row 119 (or 239) completes the symbol, which is queued for ``uplane_tx``. A bin write always has priority at its macro, and ``uplane_tx`` reads in a cycle without one.

A carrier's rows must be read before its next symbol's bins overwrite them. When a carrier's next header beat arrives before ``uplane_tx`` has finished reading its previous symbol, the rest of that symbol is dropped and counted in ``DROP_COUNT``. If its message has started, it is ended with an abort beat. The rule is by event, so no timer is involved. In the worst case the reader has about 65,000 cycles.

U-plane messages
----------------

For each completed symbol of a carrier, in order of completion, ``uplane_tx`` sends one message if ``TX_EN`` is set and the carrier's bank (latched at the start, after any pending commit) has at least one enabled section. Otherwise the symbol is discarded without a count. All fields are big-endian and byte 0 is sent first.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 5, 6 to 11
     - destination and source MAC address
   * - 12 to 13
     - EtherType (``ETHERTYPE``, 0xAEFE after reset)
   * - 14
     - eCPRI revision 1, no concatenation (0x10)
   * - 15
     - eCPRI message type 0, IQ data
   * - 16 to 17
     - eCPRI payload size: 8 plus the size of the sections
   * - 18 to 19
     - PC_ID, the carrier's ``EAXC``
   * - 20 to 21
     - SEQ_ID: the carrier's 8-bit sequence number (0 after reset, incremented after every message started), then 0x80
   * - 22
     - data direction 1 (downlink), payload version 1, filter index 0 (0x90)
   * - 23
     - frame ID (``fid``)
   * - 24
     - subframe ID in bits [7:4], slot ID bits [5:2] (0) in bits [3:0]
   * - 25
     - slot ID bits [1:0] (0) in bits [7:6], symbol ID in bits [5:0]
   * - per section, 6 bytes
     - section ID (12 bits), rb 0, symInc 0, start PRB (10 bits), PRB count (8 bits), udCompHdr 0x91 (9-bit block floating point), reserved 0x00
   * - per PRB, 28 bytes
     - one byte with the exponent in bits [3:0], then 12 subcarriers of 9-bit I and 9-bit Q, packed most significant bit first

Sections follow in entry order, disabled entries skipped. PRB ``b`` holds bins ``12b`` to ``12b + 11``, which lie in rows ``12b / 10`` and the one after it, so each PRB takes two reads. Its exponent ``e`` is the smallest of 0 to 3 for which every one of its 24 values satisfies ``-256 <= v >>> e <= 255``, and each mantissa is ``v >>> e``. A full carrier (one section of 100 PRBs) makes a frame of 2,832 bytes, which needs jumbo frames at the MAC.

Egress
------

Byte ``b`` of a frame travels in beat ``b / 8`` on ``m_axis_tdata[8*(b mod 8)+7 : 8*(b mod 8)]``. ``m_axis_tkeep`` is ``8'hFF`` except on the last beat, where it has one bit set for each byte present, from bit 0. ``m_axis_tlast`` marks the last beat and ``m_axis_tuser`` is 0 except on an abort beat. An abort beat has ``tdata`` zero, ``tkeep`` ``8'hFF``, ``tlast`` and ``tuser`` high, and ends a frame that must be discarded.

A message starts when ``uplane_tx`` decides to send it, which is when ``FRAME_COUNT`` and the sequence number advance. ``uplane_tx`` takes the next symbol once the previous message's last beat has entered ``egress_fifo``, and the message starts a few cycles after that take. A symbol dropped before its take gives no frame and no sequence number. Every started message gives exactly one frame on the stream, whole or ended by an abort beat, except where a reset of either side cuts it.

``egress_fifo`` carries beats from ``core_clk`` to ``mac_clk`` in 8 entries of 75 bits (data, keep, last, user and a start-of-frame mark). ``axis_tx`` registers the stream outputs and holds a beat until ``m_axis_tready`` is high. After its own reset it discards beats until a start of frame. When the core side is reset in the middle of a frame that ``axis_tx`` has started, it ends the frame with an abort beat in the cycle after the last beat sent, so ``m_axis_tvalid`` stays high up to the abort beat while ``m_axis_tready`` is high. When ``mac_rst_n`` cuts a frame, the core side learns of it through the reset handshake, drops the rest of that frame and counts it in ``CUT_COUNT``.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - CPRI FIFO pointers, each lane
     - Gray code, two-stage ``sync_bit`` on each bit; entries read only when the synchronized pointers say they are written
   * - CPRI sync status to ``core_clk``
     - two-stage ``sync_bit`` on a level
   * - egress FIFO pointers
     - as the CPRI FIFO
   * - configuration request and acknowledge
     - four-phase levels through two-stage ``sync_bit``; address, data and direction held stable while the request is open, read data and error flag held while the acknowledge is high
   * - configuration ready (core side out of reset)
     - two-stage ``sync_bit`` on a level
   * - reset handshakes
     - ``REQ``, ``ACK``, ``RUN`` and a FIFO read side's ``OPEN`` levels through two-stage ``sync_bit``; a side leaves hold only once the other side's cleared FIFO pointer has arrived through its own synchronizers
   * - reset inputs
     - ``reset_sync``, asynchronous assertion, synchronous release

Scan chains never cross domains.

Floorplan and clocking
======================

This section gives the physical plan of both levels as the flow builds it. Each figure names the run that measured it; the runs are listed in ``runs/runs.csv``. The SRAM macros are the kit's fakeram models, which have one timing view, so every figure that rests on a macro's timing (its clock-to-output, setup and hold, and the clock offsets set for them) is an estimate.

Lane outline
------------

The lane is a rectangle of 67.392 by 308.88 um (20,816 um2 against the goal of 21,000). Its height is the macro stack: each of two columns holds one carrier's 256x64 history macro at the bottom, beside the correlator, and its three 256x128 sample banks above it, with an 8.64 um strip of rows over the stack for the register and bin ports. Its width follows from a starting utilization of 53% (standard-cell area at floorplan, scan flops included, over the core less the macros): 52.90% was measured at floorplan. The two columns are mirrored, so that every macro's pin edge faces the central column, where the FFT engine, the correlators and the symbol loops are placed. Each macro has a 1.08 um keep-out.

The CPRI pins sit on the bottom edge between the columns, the core-clock side (register bus, bin port, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``) on the top edge, and the core-clock scan chains' inputs on the left edge and outputs on the right, above the macro stack, so that the chains run from lane to lane through the channels. The lane routes signals on M2 to M6 and clocks on M4 to M6. Its supply grid is M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um) every 5.4 um, with its supply pins on M6, where the top's M7 straps join them. The lane is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 4.0 fF on each output, and its Liberty views give each input one setup and one hold figure, so the top brings every lane input with an edge of at most 120 ps at every corner; the views carry that limit as each input's ``max_transition``.

Top outline
-----------

The top is an L in a bounding box of 616.896 by 652.32 um (402,414 um2 against the goal of 410,000). The eight lanes stand in one row along the bottom edge, 8.64 um from the die's edges and 76.032 um apart (8.64 um channels). The channels between lanes have no rows: the top has no horizontal routing layer over a lane, since the lane uses M6 and the top's M8 carries power, so a cell there could not be reached. The channels at the row's two ends keep their rows for the buffers of the long nets down the sides. The upper right quarter, above lanes 4 to 7, is the MAC's notch; between the lane row and the notch there is an 8.64 um channel through which lanes 4 to 7 send their bins west. The upper left quarter holds the top's own logic and the eight bin buffers, in two rows of two facing pairs near the inner corner, pin edges facing a 10.8 um channel.

The pin map by edge is in the integration notes. The CPRI pins of each lane stand straight below it, the stream pins on the notch's vertical edge, and clocks, resets, APB and the top's own scan chains on the left edge's upper half. The core-clock scan chains run from lane 0 to lane 7, so their inputs enter at the left edge beside lane 0 and their outputs leave at the right edge beside lane 7.

Clock structure
---------------

The core clock is budgeted at most 600 ps of insertion from the top's ``core_clk`` pin to any register at every corner, split at the slow corner into at most 265 ps from the top's pin to a lane's ``core_clk`` pin and at most 330 ps inside the lane. Block skew, across the top's registers and every lane's registers, is at most 100 ps, and each level's own skew outside its scheduled offsets is at most 80 ps.

Inside the lane the flow builds a clock tree from the pin. The engine's registers sit behind a clock gate, and the eight macros' clock pins are tapped from the tree 40 ps early at the slow corner (the skew schedule), since their inputs need 50 ps of hold and their read paths gain the time.

At the top, the trunk runs from the pin along the channel above the lanes to the middle of the row, and a binary tree of equal segments and equal buffer count reaches every lane pin, so every lane sees the same wire and the same number of BUFx16f stages. The top's clock nets are routed on M6 and M7, which have about 60% of the resistance of M4 and M5, and every buffer of the top's trees is SLVT. The trunk, its branches and the register trees' upper nets keep 0.072 um to their neighbours at minimum width. Wider wire is not used, because the platform's extraction gives each layer the resistance of its minimum width, so a wide wire buys nothing that sign-off sees (``runs/top_clock_m6.rst``). The top's own registers hang on four trees by region (the registers right of the notch, the bin writers west and east of the gap between the bin-buffer columns, and the channel above lanes 4 to 7), each rooted at the middle of the row behind a chain of delay buffers. The chains' delays are set on a measurement global route, so that each tree's late tail falls inside the span of the lanes' own registers. Global-route parasitics put the register trees about 20 ps later against the lane pins than extraction does, so the ECO stage adds delay buffers at each tree's root until its mean arrival at SS, on the extracted tree, meets the lanes' register mean (the lane pins' mean arrival plus the view's latest register, less 4.3 ps, the gap that flat timing showed between the two). The bin buffers' clock pins are tapped 60 ps early, and the U-plane formatter's message select 50 ps early (the skew schedule).

Power grid and drop
-------------------

Of the 3% static drop allowed from the bumps to any cell, the top takes 2% (14 mV) up to the lanes' supply pins and its own cells, and each lane 1% (7 mV) from its pins. The top's grid is M1 and M2 rails, M5 and M6 straps every 10.8 um over its own rows (the M5 straps placed so that a pair stands near the middle of each gap between bin-buffer columns), M7 straps (0.544 um) every 10.8 um down to the lanes' M6 pins, and M8 and M9 straps of 2.0 um every 5.4 um for each net, which carry nothing but the two supplies. The bin buffers' M4 rails get their own M5 straps every 2.16 um and M6 straps every 5.4 um. That macro grid reaches 0.54 um past each bin buffer, half the placement halo, so that the rows' outer rails beside a bin buffer lie inside the core grid and take its vias (``runs/top_ir_channel.rst``). The drop is judged with ideal supplies at bump points on M9, a 50 um grid for each net with the VSS grid offset by half a pitch, as the integration notes give.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - budget or goal
     - measured
     - run
   * - lane die area
     - 21,000 um2
     - 20,849 um2 (67.5 by 308.88 um)
     - ``lane-main-4b119a1-signoff``
   * - lane starting utilization
     - 53%
     - 52.84%
     - ``lane-main-4b119a1-signoff`` (``check-lane-utilization``)
   * - core_clk insertion in the lane at SS
     - 330 ps
     - 310.7 ps (the check's bar is 350 ps)
     - ``lane-main-4b119a1-signoff`` (``check-lane-insertion``)
   * - core_clk skew in the lane outside the schedule, worst corner
     - 80 ps
     - 68.2 ps at FF (56.0 ps at SS, 64.2 ps at TT)
     - ``lane-main-4b119a1-signoff`` (``check-lane-skew``)
   * - macro clock offset (``sram_early``), target -40 ps at SS
     - within 90 ps
     - -41.0 ps mean at SS, -18.3 ps at FF; largest measured offset 56.6 ps
     - ``lane-record-w14`` (skew schedule table)
   * - lane static drop, ideal supplies at its M6 pins
     - 1%
     - passes
     - ``lane-record-w14``
   * - top bounding box
     - 410,000 um2
     - 402,414 um2 (616.896 by 652.32 um)
     - top floorplan of ac787b2 (``top-main-ac787b2``)
   * - channels between lanes and at the row's ends
     - 12 um
     - 8.64 um
     - ``top-main-ac787b2`` floorplan (lane positions)
   * - top pin to lane pin at SS
     - 265 ps
     - 270.8 to 273.4 ps at global route (missed)
     - ``top-main-fd5d648``
   * - insertion from the top pin at SS / TT / FF
     - 600 ps
     - 523.2 ps at SS, flat, on the signed-off layout of bcf91eb; 533.4 / 429.5 / 378.6 ps on f81b7a9 (544.5 / 432.8 / 395.2 ps at global route of fd5d648)
     - ``runs/release5.rst``; ``runs/top_checks_f81b7a9.txt``; ``top-main-fd5d648``
   * - block skew at SS / TT / FF
     - 100 ps
     - 84.5 ps at FF flat on the signed-off layout of bcf91eb; 68.1 / 71.1 / 86.2 ps flat on the signed-off layout of f81b7a9, with the scheduled offsets taken out (115.3 / 112.9 / 110.3 ps on 25d65af, before the ECO's register balance)
     - ``runs/top_checks_f81b7a9.txt``; ``runs/top_checks_25d65af.txt``

The lane's area, utilization, insertion and skew figures are from the lane of 4b119a1's files (``runs/release5.rst``); its macro offset row is from the lane before 27e1f2d, and the page Skew schedule gives the offsets of the lane of 4b119a1. The top's figures at global route are taken on its parasitics, and the flat figures by the project's checks on the sign-off run's extraction of the final layout. On 0921733, whose trunk was drawn wide, routing moved them far (``runs/top_main_route.rst``); with minimum-width wire the global route and the extraction model the same wire. On 25d65af the flat skew missed because the register trees' delays were set on global-route parasitics, which put them 59 ps later at SS than extraction does (the ``message_onehot`` registers arrived 117 ps before the mean against their scheduled 50 ps); the ECO's balance on the extracted tree (``runs/top_eco_balance.rst``) brought the largest offset to 66.8 ps on f81b7a9 (``runs/top_main_9468ca2.rst``). The top's static drop on that layout is 1.53% on VDD and 1.79% on VSS against its 2% share, at a bins_west clock buffer (``runs/top_signoff_f81b7a9.txt``).
