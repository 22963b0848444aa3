=====================================
Lane rebuilt from synthesis (v2, v3)
=====================================

The lane was rebuilt from synthesis at commit 8ac0d73 and carried to GDS with 8 threads, for three reasons. The rtl check could not pair 893 of 4,374 registers with the RTL, because synthesis gave every flop a generated name, so synthesis now runs ``splitnets`` and ``rename -wire t:*DFF*`` ahead of the flop mapping and each flop takes its register's name (``u_fifo.mem[3][5]$_DFFE_PP_``). The skew stage gained a step that delays a clock gate's branch to the mean arrival of the other sinks. Each RTL assertion now waits for a first reset, which changes no netlist.

The skew stage measured the engine's gated branch 3.8 ps ahead of the other sinks at the slow corner and so inserted no delay cell (on the previous lane it read 13.5 ps at this stage and 24 ps once routed). The figures below are the flow's, from ``build/flow/fhgw_lane/reports``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - note
   * - place
     - +67.0
     - +9.8
     - 52.94% starting utilization
   * - skew, repaired
     - +55.6
     - +7.7
     - 1,362 hold buffers
   * - global route, repaired
     - +37.7
     - +3.5
     - no overflow
   * - detailed route
     - +34.2
     - +2.9
     - 0 router markers, 28 slew misses at the fast corner
   * - ECO and final (v3)
     - +34.2
     - +7.5
     - 115 hold and 2 slew buffers, 5 clock pins moved to a nearer leaf, 241 nets rerouted to 0 markers

The die is 68.364 by 308.88 um (21,116 um2), 0.216 um narrower than the previous lane because the floorplan sizes the core from the synthesized cell area. The final utilization is 54.85%, hold buffers are 1.91% of the cell area and SLVT cells 0.2%.

Sign-off of v2
==============

The first sign-off run (``runs/lane_signoff_rebuild.txt``, before the clock-pin move) passed 24 checks and failed four. ``crossings`` failed because two entries named registers as the old synthesis had named them (``cpri_in_sync``, ``u_cpri_fifo._*_``). Renamed to ``u_cpri_rx.in_sync`` and to the FIFO words ``u_cpri_fifo.u_fifo.mem`` into ``u_cpri_fifo.rd_data``, the check passes (``--only crossings``, run ``lane_cross2``). ``mutants`` and ``record`` failed only on pending rows that had gone stale, and ``runs/signoff.csv`` was written by that run. ``clocks`` failed on one register clock pin::

    fail slew/func/TT: 86.237 ps (at most 60), g_carrier[0].u_corr/tap_a_word[6]$_SDFFE_PP0P_/CLK; 1 of 6013 pins over

That register stood 88 um from its leaf buffer, where legalization had carried it after the tree. The ECO now moves every register clock pin more than 40 um from its driver to the nearest leaf of its own tree that already clocks registers (``flow/lib/clock_repair.tcl``), which moved five pins in v3.

``rtl`` stays open at 174 of 6,070 registers and 48 of 984 macro inputs not shown equal, from 893 registers before the flops kept their names, with 169 unmatched, 48 undecided and 5 differing points.

The groups were traced through the synthesis log and the netlists, and compared with the RTL module by module in Yosys (``equiv`` with synthesis's own renames given as aliases, ``sat`` on each merged pair in the RTL). The final netlist equals the synthesized one in functional mode (172,481 of 172,496 points proved, the rest being scan outputs). Most of the unproved points come from equal registers that synthesis merged:

.. list-table::
   :header-rows: 1

   * - unproved points
     - what synthesis did
   * - CPRI FIFO read side (81, ``rd_data`` among them)
     - bit 3 of each Gray pointer equals bit 3 of its binary count, so ``wr_bin[3]`` became the ``u_wr_gray_sync.d[3]`` flop and ``rd_gray[3]`` the ``rd_bin[3]`` flop; everything that the empty flag feeds follows
   * - ``power_compare`` (28)
     - ``power_scaled[19:6]`` and ``result_power[13:0]`` load ``power`` on the same strobe and were merged
   * - dividers by three and what they address (60, and 2 ``remainder`` points)
     - ``upper_terms[5]`` and ``value_low[0]`` merged into ``lower_terms[0]``, ``value_low[1]`` into ``upper_terms[6]``, and unread ``lower_terms[4:1]`` removed
   * - ``wd_in[16n+15]`` of one bank (48 macro inputs)
     - samples are 15-bit values sign-extended, so bit 15 of each field equals bit 14 and shares its flop
   * - ``boundary_bfn``, ``bfn[11:8]`` and 40 undecided FIFO words
     - bits that the kept units carry but nothing reads survive in the netlist

With those merges given as aliases every such point was proved equal to the RTL. ``t_pred[23]`` in both loops was also proved equal by that comparison, and why the check reports it as differing is not explained. Listing the merged registers under ``[[retimed]]`` left the check's result unchanged (runs ``h_rtl`` with the entries and ``h_rtl/baseline`` without, 174 registers in both), so the entries were not kept. The remedy to try next is in synthesis: keep these registers apart, so that the netlist holds a flop for each RTL register.
