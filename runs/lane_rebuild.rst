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

``rtl`` stays open at 174 of 6,070 registers and 48 of 984 macro inputs not shown equal, from 893 registers before the flops kept their names. The unproved points are led by the CPRI FIFO's read data (70), the correlators' power compare (28), the address dividers' quotients (16) and one write-data bit in sixteen of one sample-buffer bank (48 macro inputs). Whether synthesis merged or moved these registers, or something differs, is not settled.
