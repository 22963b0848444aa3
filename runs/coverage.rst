========
Coverage
========

Line and branch coverage is measured on the RTL over every run of each level's bench, by ``signoff run signoff/fhgw_lane.toml --only coverage`` and ``signoff run signoff/fhgw_top.toml --only coverage``. The bar is 90% of lines and 90% of branches at each level. A module's instances count as one, so at the top the eight lanes count once, over all their streams. Constant functions and code that parameters switch off are not counted (11 points in the lane, 10 at the top).

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines
     - branches
     - time
   * - ``fhgw_lane``
     - 10 (``workload``, ``align``, ``los``, ``regs``, ``cpri_reset``, ``core_reset``, ``both_reset``, ``clock_stop``, ``false_peak``, ``low_level``)
     - 98.9% (1,346 of 1,361)
     - 98.5% (772 of 784)
     - 175 s
   * - ``fhgw_top``
     - 3 (``workload``, ``apb``, ``full_rate``)
     - 98.4% (2,102 of 2,137)
     - 97.4% (1,090 of 1,119)
     - 240 s

Both levels pass with the benches as they stand, and no exclusion is used. The figures are from commit 0876573, with ``ENGINE_WIDTH`` 14 and the lane's ``low_level`` run, in ``signoff run signoff/fhgw_lane.toml --only lock,design,bench,coverage,mutants --out build/so_lane -j 3`` and the same command for ``fhgw_top`` into ``build/so_top``. The machine was shared with other jobs, so the times are long. The uncovered items are listed below with the reason they remain.

.. list-table:: coverage before and after the change of width
   :header-rows: 1

   * - level
     - d378ba2 (16 bits)
     - 8cbd697 (16 bits)
     - 0876573 (14 bits)
   * - ``fhgw_lane``, lines
     - 1,330 of 1,345
     - 1,346 of 1,361
     - 1,346 of 1,361
   * - ``fhgw_lane``, branches
     - 756 of 768
     - 772 of 784
     - 772 of 784
   * - ``fhgw_top``, lines
     - 2,084 of 2,121
     - 2,102 of 2,137
     - 2,102 of 2,137
   * - ``fhgw_top``, branches
     - 1,073 of 1,103
     - 1,090 of 1,119
     - 1,090 of 1,119

The column of 8cbd697, the commit before the change of width, comes from ``--only coverage`` runs on a copy of that commit (``build/scratch/out_w16_cov`` and ``build/scratch/out_w16_topcov``). The counted points grew with the only RTL change between d378ba2 and 8cbd697 (8ac0d73, assertions armed by the first reset), and the change of width and the new lane run left every figure as it was. At 14 bits the engine elaborates the 14-bit twiddle table, so that table's default arm (line 270) takes the place of the 16-bit one's (line 796) in the list.

Lane
====

The top misses these items as well.

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - ``cp_corr.sv:216``, ``QSHIFT`` of 15 taken as 14
     - No run writes 15 into ``QSHIFT`` while samples flow. The register tests store and read the field only.
   * - ``cp_corr.sv:301``, ``THR`` of 64 or more
     - ``P`` never exceeds about 0.71 ``E``, because ``|Cr| + |Cq|`` is at most the square root of 2 times ``|C|`` and ``|C|`` is at most ``E / 2``. Such a threshold never passes, and no run sets one while samples flow.
   * - ``cpri_rx.sv:66``, a K28.5 in the wrong place during ``CONFIRM``
     - The streams break sync only with words whose K flags are all set, so no new hunt candidate appears while the receiver confirms.
   * - ``fft_twiddle_rom.sv:270``, default arm
     - The table lists every index.
   * - ``lane_regs.sv:69``, ``reg_valid`` low inside a write
     - The register bus sends the five bytes of a write back to back, and neither bench breaks that rule.
   * - ``link_monitor.sv:75``, sample index wrapping at 307,199
     - This needs 10 ms of stream after a radio frame boundary. The longest stream (``false_peak``) lasts 1.2 ms.
   * - ``sym_loop.sv:281``, an unlocked loop measuring more than 4 samples off
     - The lane streams have settled peaks, so every measurement of an acquired loop is within 4 samples. The ``false_peak`` stream misses its updates instead of measuring them.
   * - ``sym_loop.sv:291`` and ``293``, a locked loop measuring more than 16 samples off, and the unlock after eight of them
     - No stream moves its symbol timing after lock.
   * - ``sym_loop.sv:353``, the integral term at its limit
     - This needs a timing drift of about 8 samples a symbol. The streams have none.

Top
===

Besides the lane's items, the top misses these. Two symbols completed in the same cycle (``symbol_queue.sv:31``), missed at d378ba2, are now reached.

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - ``cfg_bridge.sv:127``, ``128`` and ``169``, the core side held by the APB side's reset while an access is in progress
     - The core side finishes an access in about 15 core cycles, and the APB side's handshake can hold it only after ``apb_presetn`` has been low for at least 4 ``apb_pclk`` cycles and released. The ``apb`` and ``workload`` runs sweep ``apb_presetn`` over the cycles of an access without reaching it.
   * - ``cpri_rx.sv:68``, a failed word check during ``CONFIRM``
     - No top stream fails a word check while its receiver confirms. The lane bench covers it.
   * - ``lane_regs.sv:131`` and ``176``, lane register numbers above 10
     - The top rejects these addresses with ``apb_pslverr`` before the register bus, so a lane never sees them. The lane bench covers both.
   * - ``sym_loop.sv:114``, ``115``, subframe 9 followed by subframe 0
     - The top streams end in subframe 0.
   * - ``sym_loop.sv:233`` and ``241``, acquisition moving ahead by more than one symbol
     - With the top streams' timing offsets the first peak lies late in its acquisition span, so the next symbol always ends after the span. The lane streams cover both.
   * - ``sym_loop.sv:273``, ``281``, ``285``, ``319``, an unlocked loop that misses or measures far off, and the unlock that follows
     - The top streams measure every symbol before lock within 4 samples. The lane's ``false_peak`` stream covers the missed updates and the unlock.
   * - ``uplane_tx.sv:529``, a symbol dropped during the lookup of its message
     - The drop happens when the carrier's next header beat arrives, and in these runs it always arrives while the message is queued or being sent, never in the few cycles of its lookup.
   * - ``uplane_tx.sv:535``, a lookup that ends before its message can start
     - In every run the message starts in the cycle its lookup ends.
   * - ``uplane_tx.sv:559``, default state
     - No state code outside the listed ones is reachable.
