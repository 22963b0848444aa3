=====================================
Lane at ENGINE_WIDTH 14, a trial build
=====================================

A lane was built from synthesis to detailed route at ``ENGINE_WIDTH`` 14 with the RTL of 8cbd697 (before the reset change and the 8-bit BFN), in its own folder (``make final-lane LANE=build/flow/lane_w14 ENGINE_WIDTH=14 FLOW_THREADS=8``), while the other work of the session shared the machine. It tested the bounded skew taps, the per-layer global-route adjustments and the larger hold margin before the lane that is signed off was built. Its figures are from the flow's own reports.

Outline
=======

The floorplan stage gave ``lane: plan shape, 67.39 x 308.88 um, cells 5744.4 um2, macros 9831.4 um2``, 20,816 um2 against the 21,000 um2 goal (the 16-bit lane was 21,316 um2). With the reset change the same stage gives 67.50 by 308.88 um (20,849 um2).

Skew taps
=========

With each tap at most 40 um from its pin (8cbd697), all eight macro clocks were fed from level-2 nets of the tree, none from the root or the lane's input net::

    skew: g_carrier[0].u_corr/u_history.u_macro/clk on clknet_2_0_0_core_clk_regs through skew_sram_early_3
    skew: g_carrier[1].u_corr/u_history.u_macro/clk on clknet_2_1_0_core_clk_regs through skew_sram_early_7
    sram_early       slow       -40.0        -30.0      8
    sram_early       fast       -40.0        -11.4      8

Routing
=======

The global route held fewer tracks on M2 and M3 and more on M4 to M6 (8afd75e). It had no overflow, and the detailed router's first passes left fewer violations:

.. list-table::
   :header-rows: 1

   * - figure
     - 16-bit lane, clean run of a1bf9e4 (flat 0.25)
     - this trial (M2 0.5, M3 0.4, M4 to M6 0.15)
   * - M2 / M3 / M4 / M5 usage at global route
     - 39.5% / 59.3% / 15.5% / 35.8%
     - 51.2% / 61.5% / 17.5% / 40.3% (of fewer M2 and M3 tracks)
   * - M3 demand (tracks)
     - 232,720
     - 176,577
   * - violations after passes 0 / 1 / 2 / 3
     - 14,143 / 1,996 / 1,503 / 89
     - 12,025 / 1,212 / 840 / 13
   * - detailed route
     - 66.1 min at 8 threads
     - 55.2 min at 8 threads, on a loaded machine (load 15 to 18)
   * - setup / hold after global route repair, SS / FF
     - +15.6 ps (after routing) / -3.1 ps (after routing)
     - +18.2 ps / +15.6 ps

ECO
===

After routing, setup was -0.8 ps at SS, hold +13.5 ps at FF and 14 electrical violations remained. The ECO took the flow's hold margin of 20 ps and buffered 189 endpoints that had no violation (191 buffers), then stopped in its detailed route::

    [ERROR DRT-1231] Pin u_cpri_fifo/rd_data\[57\]$_DFFE_PP_/SE does not have access point

The ECO now mends hold below 6 ps only (dd3744b), and on DRT-1231 destroys the wires of the named pins' nets and routes again (1058894, 17ea360). Rerun on this trial's routed database with those changes, the ECO inserted 3 slew buffers and no hold buffer and rerouted 14 nets. Its first rerun stopped at the same pin, because the retry looked the pin up without the escape characters that the database's names hold. With that corrected (17ea360, 8 threads) the router stopped at the same pin after its second pass (19 violations), and the ECO went on::

    [ERROR DRT-1231] Pin u_cpri_fifo/rd_data\[57\]$_DFFE_PP_/SE does not have access point
    eco: rerouting 1 nets whose pins had no access point: u_cpri_fifo/rd_data\[57\]$_DFFE_PP_/SE

The route started again and left 279 violations after its first pass. The session ended before that route finished, so whether the retry clears the stop is not known. The signed-off lane needed no ECO.
