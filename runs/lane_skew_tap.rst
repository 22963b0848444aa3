=====================================================
Lane skew: one tree level above the 40 um tap bound
=====================================================

The lane signed off at 17ea360's lane inputs (``runs/lane_signoff_record.txt``) missed the project's skew check at every corner: 85.9 ps of core_clk skew at FF against 80 ps (``runs/lane_checks_final.txt``). The skew stage taps each macro clock pin of the ``sram_early`` entry from the tree net whose trial arrival lies nearest the -40 ps target, among the nets whose nearest load lies within 40 um of the pin. For bank 2 of carrier 1, at the top of its column, only the level-4 net ``clknet_4_15__leaf_core_clk_regs`` was that close, so the macro took its clock one buffer after the regular registers' leaf drivers::

    skew: g_carrier[1].u_buffer/g_bank[2].u_bank.u_macro/clk on clknet_4_15__leaf_core_clk_regs through skew_sram_early_6

On the routed lane at FF (the sign-off run's FF parasitics) its clock path ran ``clkbuf_3_7_0`` (127.7 ps), ``clkbuf_4_15__f`` (143.0 ps), the tap buffer (162.2 ps) and the macro pin (177.1 ps), 56.9 ps after the core_clk mean less its scheduled offset.

Change
======

``flow/lib/skew_schedule.tcl``: a pin that finds only one net within the bound also tries the next net up the tree, wherever that net's nearest load stands. Every other pin keeps the 40 um bound. For this lane the rule admitted one net::

    skew: g_carrier[1].u_buffer/g_bank[2].u_bank.u_macro/clk also tries clknet_3_7_0_core_clk_regs, nearest load 40.6 um away
    skew: g_carrier[1].u_buffer/g_bank[2].u_bank.u_macro/clk on clknet_3_7_0_core_clk_regs through skew_sram_early_6

The top's skew stage applies its own offsets (``flow/fhgw_top/clock_offsets.csv`` through ``apply_clock_offsets``) and does not call this procedure.

Run
===

Branch ``laneskew`` from 0921733's parent (lane inputs as at 17ea360 but for this file), ``make final-lane LANE_THREADS=4`` from the saved clock-tree database (skew stage to GDS, 14:05 to 16:25 on 2026-12-26, beside the top's flow at 11 threads), then ``signoff run signoff/fhgw_lane.toml --only parasitics`` for the extracted views and the project's lane checks on them (``make -k -j 2 check-lane-... LANE_RUN=build/signoff/lane_trial``). The whole sign-off of this lane was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off lane (17ea360's inputs)
     - trial
   * - bank 2 of carrier 1, offset less its schedule, SS / TT / FF
     - +56.5 / +56.9 / +56.9 ps
     - +26.2 / +37.9 / +44.0 ps
   * - core_clk skew outside the schedule, SS / TT / FF (80 ps)
     - 82.9 / 84.7 / 85.9 ps, FAIL
     - 53.3 / 66.2 / 73.4 ps, PASS
   * - largest scheduled offset, unlisted pins over 80 ps
     - 56.6 ps, 0
     - 57.4 ps, 0
   * - insertion from the lane pin, SS (330 ps)
     - 316.1 ps
     - 314.0 ps
   * - hold buffers (10% of standard-cell area)
     - 8.10%
     - 7.78%
   * - utilization at floorplan, SLVT share
     - 52.95%, 0.24%
     - 52.95%, 0.24%
   * - flow's slack after routing, SS setup / FF hold
     - +6.2 / +12.6 ps (sign-off)
     - +12.5 / +15.0 ps (flow, before the ECO)
   * - ECO
     - changed nothing
     - changed nothing
   * - detailed route
     - 53 min at 14 threads
     - 87.5 min at 4 threads, 0 violations

The check's earliest register stays ``u_engine/u_butterfly/buffer_x_wdata[123]`` (-29.3 ps at FF), so bank 2 still sets the skew, with 6.6 ps to spare at FF. The rest of the skew gained is the tree level that the tap no longer passes through.

What was not run: the lane's whole sign-off on this layout, and the top on this lane's views. Main's top of this session was built on the lane signed off at 17ea360's inputs, so this lane reaches the top only with the next clean run.
