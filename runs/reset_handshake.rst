======================================
Reset handshake and abort beat mends
======================================

Two resets close together, or one reset with synchronizers of unequal latency, let a reading side of the CPRI FIFO or the egress FIFO read entries written before the reset, and a core reset inside a frame let ``m_axis_tvalid`` fall for one ``mac_clk`` cycle before the abort beat. The causes were in ``reset_handshake``. A side left hold as soon as the other side's synchronized ``REQ`` fell, whatever made it fall. An ``ACK`` raised for one request could complete a later one. The write pointer was cleared on the edge on which ``REQ`` fell and crossed in synchronizers of its own. In ``axis_tx`` the abort beat waited for ``abort_pending``, one edge after ``hold`` was seen.

Benches
=======

Three unit benches were written from the specification before the mend and run on the RTL of 54f7979 (``make unit-tests UNIT_SEED=1``). ``sync_bit_jitter`` stands in for ``sync_bit`` in the crossing bench and takes each changed bit on its edge or, at random, one edge later.

.. list-table::
   :header-rows: 1

   * - bench
     - 54f7979
     - first mend (d2851b0)
     - with ``CLOSE``, working tree
     - mend (ab66617)
   * - crossing, 3,876 resets
     - 570 read old entries, 583 fail
     - none read old entries, 631 read nothing after (egress FIFO, core resets)
     - 3 read old entries, 10 fail (egress FIFO, double core resets)
     - 0 fail
   * - lane double resets, 41 gaps each
     - case A fails at 2 gaps, case B at 21
     - not run
     - not run
     - pass
   * - abort beat, 800 resets
     - 600 fail (every core reset in a frame)
     - not run
     - not run
     - pass

The first mend sent ``RUN`` beside ``REQ`` and ``ACK`` and held a side until the other side's cleared pointer had arrived. Run with ``rtl/sync_bit.sv`` it left an egress write side free to write one core cycle after its own handshake, before ``mac_clk`` had sampled the cleared pointer, and the read side then waited for a zero that never came (181 of 200 core resets at 6,400 ps with writes running read nothing after). The first full run of ``make signoff`` (started on d2851b0) was stopped at the top's flow for this. With the ``CLOSE`` state, where the requester waits until the answering side drops ``ACK`` on seeing its cleared pointer, that went to 10 failures in 3,876. The remaining ones were double core resets in which the second came a few cycles after the write side entered ``RUN``: the write side had written beats that the read side, seeing that ``RUN`` late, read after the second reset. A write side now also waits for the read side's registered open level, so such a ``RUN`` writes nothing.

Lane bench
==========

The mend adds the ``CLOSE`` round trip and the open level to a core reset at the CPRI FIFO, so the write side leaves hold a few ``cpri_clk`` cycles later than before. The lane bench's ``regs`` run times a core reset so that the FIFO restarts with pair 5 of a basic frame, and failed (window 0 one symbol early) until that timing was set to the new latency.
