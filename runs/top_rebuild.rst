=========================================
Top rebuilt against the routed lane views
=========================================

The top was rebuilt from synthesis at commits 06c61e2 to 89c5be0, this time against the views of a routed lane (the lane of 974d1fa, abstracts written again from its final database into ``build/flow/lane_r1``, 68.58 by 308.88 um). The first pass had been floorplanned and routed against the placed lane's abstract. Run as ``make LANE=build/flow/lane_r1 final-top`` with 8 threads; the figures come from ``build/flow/fhgw_top/reports``.

Changes since the first pass
============================

- Synthesis names each flop after its register.
- Bin buffers by column: lanes 0 to 3 feed the left column and lanes 4 to 7, whose bins come west above the lane row, the column nearer the notch.
- The placer had spread the left column's writer cells out to the die's left edge, up to 190 um from their macros' pins (setup -457 ps at placement). A placement region for them stopped the placer (GPL-0304, with the region's free area read as negative), so ``flow/fhgw_top/global_place.tcl`` moves each writer cell outside its column into it after global placement (1,486 cells), and the placement stage legalizes them.
- Core-clock trunk: BUFx16f throughout and no leaf buffers (``runs/top_trunk.rst``). Hand-built nets have names of their own, their cells are joined to the supplies before they become dont_touch, and no non-default rule reaches a lane pin or the port.
- Left-edge and notch pins on M4 tracks at the floorplan.
- The flow times scan ports at the 5,000 ps shift period.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - note
   * - place
     - +11.8
     - -5.1
     - from -457.8 before the writer cells were moved
   * - skew, repaired
     - +3.9
     - +3.3
     - reset register and bin-buffer clock pins tapped early
   * - global route, before repair
     - -71.1
     - -93.2
     - 847 hold endpoints, led by lane register data into ``u_cfg_bridge``
   * - global route, repaired
     - -5.9
     - -1.2
     - 0 overflow, 2,583 hold buffers (2.69% of cell area), 47,398 cells

Across the channel above lanes 4 to 7 (x = 320.68 um) the global route uses 98 of 240 M2 tracks, 94 of 180 on M4 and 34 of 135 on M6, and the widest channel between lanes is 9.18 um (``make check-floorplan-top`` at global route, every item passed).

Detailed route and final
========================

Detailed routing took 59 minutes with 8 threads and ended with no router marker. The ECO stage was left out of this pass for time: ``eco.odb`` is a copy of ``route.odb``, and ``final`` was built from it with ``make -o build/flow/fhgw_top/eco.odb``. On the flow's own extraction the routed top misses setup by 41.7 ps at SS (fanout of ``u_uplane_tx/message_onehot`` into its row registers) and hold by 21.3 ps at FF (278 ps in all), which the ECO is there to mend.

.. image:: img/fhgw_top_final.png

Core clock at global route
==========================

``make clock-top TOP_CLOCK_STAGE=global_route``, one corner a session, with the lane's own insertion read from its view:

.. list-table::
   :header-rows: 1

   * - corner
     - lane pins (ps)
     - lane registers (ps)
     - top registers, min / mean / max (ps)
     - skew across the block (ps)
   * - slow
     - 297.0 to 297.7
     - 582.0 to 582.6
     - 466.8 / 561.7 / 707.3
     - 240.5
   * - typical
     - 240.1 to 241.7
     - 470.6 to 472.1
     - 373.3 / 446.0 / 576.3
     - 203.0
   * - fast
     - 207.6 to 209.2
     - 408.1 to 409.7
     - 320.2 / 380.6 / 503.0
     - 182.8

The lanes now meet the 600 ps budget at every corner. The top's own register tree does not: 90% of its 8,647 sinks lie within 30 ps of each other, but about 1% arrive some 150 ps later. They are the row registers of the bin writers 2 and 3, which legalization packed into the 9 um strip between the upper bin buffers and the die's top edge, far from any leaf of the tree. That tail sets the block's insertion (707 ps) and skew (240 ps against 100 ps), and it is the next thing to mend at the top, together with the hold repair on lane-to-top paths, which took most of the global-route stage's hour.

Sign-off
========

``signoff run signoff/fhgw_top.toml -D lane_dir=build/flow/lane_r1`` ran on that database for the rest of the session (``runs/top_signoff_rebuild.txt``). Its drc step had checked 146 of its 845 windows when the session ended, so the run has no verdict.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - size, placement, design, equiv, crossings, grid, parasitics, macros, lvs, routing, corners, sdc, constrained, exceptions, power, bench, coverage, mutants, and structure and gatesim after the fixes below
   * - miss
     - electrical (221 slew pins at SS, worst 444 ps at the register tree's leaf inputs), slack (func-mode scan paths -123 and -393 ps against 0.3 ns budgets, hold -20.7 ps on 41 bin-writer links), clocks (port-register skew 161 ps, clock-pin slew up to 387 ps at TT), ir (4.45% on VDD at bin buffer 7 against 2%), rtl (648 registers of ``u_uplane_tx`` reported differing)
   * - not run to its end
     - drc

Two misses were mended after the run started. ``structure`` asked for the APB inputs that the interface ignores (``apb_paddr[1:0]``, ``apb_pprot``) to be listed, which ``[[allow]]`` now does (``--only structure`` passes). ``gatesim`` failed the apb run from one random start, where lane 3's STATUS read ``CPRI_SYNC`` 1 after reset: the bench released ``cpri_rst_n`` before any ``cpri_clk`` edge, against the specification's four cycles, so nothing ever reset that lane's receiver. Held for five cycles, gatesim passes on both netlists (run ``top_gatesim2``) and the top's mutants still pass (run ``top_mut3``).

The first pass's grid, parasitics, macros, lvs and routing misses are gone: the clock cells reach the supplies, the hand-built nets have names of their own, the lane views are the routed lane's, and the pins stand on their tracks.
