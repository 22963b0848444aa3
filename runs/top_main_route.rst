==================================================================
Main's top to GDS on the 14-bit lane: scan ports, route and ECO
==================================================================

Main's top was built with ``make global-route-top`` and then ``make final-top`` at 0921733 (11 threads) on the views of the lane signed off at 17ea360's inputs, from 14:03 on 2026-12-26. The lane's skew trial (``runs/lane_skew_tap.rst``, 4 threads) and, later, the top's RTL-level sign-off checks and CI ran beside it. The flow's figures below come from its own reports and extraction; the sign-off figures are in the section at the end.

Core-clock scan ports
=====================

At global route of 2ced757 (``runs/top_main_gr.rst``) setup was set by func-mode paths from lane 7's scan outputs to ``scan_out[0:3]`` on the left edge's upper half: lane 7's arc (388 ps from its clock pin) and then 972 ps of buffered wire across about 900 um of die, against the 20 ps func-mode budget::

    -252.9  top -> top  u_lane7/scan_core_out[2] -> scan_out[2]
      -1.8  top -> top  scan_in[0] -> u_lane0/scan_core_in[0]

The core-clock chains run from lane 0 to lane 7, so 0921733 places ``scan_in[0:3]`` on the left edge and ``scan_out[0:3]`` on the right edge, each level with the lane pin it meets (y = 308.94 to 315.852 um). The top adds one port buffer to each lane arc. ``scripts/check_floorplan.tcl`` now expects ``scan_out[0:3]`` on the right; its pin-side check passed on the new floorplan (518 ports).

.. list-table:: global route, flow's parasitics (ps)
   :header-rows: 1

   * - figure
     - 2ced757
     - 0921733
   * - setup WNS / TNS at SS after repair
     - -252.9 / -683.1
     - -22.3 / -356.9
   * - worst path
     - ``u_lane7/scan_core_out[2]`` to ``scan_out[2]``
     - ``u_top_regs/take_read`` to ``take_section[29]``
   * - hold WNS at FF after repair
     - +2.8
     - +2.9
   * - hold buffers
     - 745, 0.77%
     - 753, 0.77%
   * - lane pins at SS (265)
     - 259.7 to 261.1
     - 259.2 to 262.4
   * - top registers at SS, min / mean / max
     - 487.1 / 506.7 / 544.1
     - 480.9 / 502.9 / 558.9
   * - insertion at SS / FF (600)
     - 544.1 / 358.9
     - 558.9 / 360.3
   * - block skew at SS / FF, late (100)
     - 57.0 / 68.8
     - 78.0 / 69.3
   * - overflow
     - 0
     - 0

The new placement moved the worst internal paths from ``u_uplane_tx`` to two fan-outs: ``u_top_regs/take_read`` into the ``take_section`` enables and the reset register ``rst_egress`` into ``u_uplane_tx/serial``, both within 23 ps.

Detailed route
==============

``route.tcl`` took 1 h 28 min (15:20 to 16:49, 11 threads, beside the lane's route at 4). The first iteration left 23,470 violations, the third 3,565. From the fourth iteration to the fortieth nine "Rect Only" markers on M4 stood still, 24 nm wide stubs of five wide-rule clock nets (``clknet_5_8``, ``5_15``, ``5_18`` and ``5_25`` of the register tree, ``clknet_1_1`` of the east bin tree); the 41st iteration cleared them, and the stage ended with no violation and no antenna violation.

After routing, on the flow's extraction (``route.spef``), both corners loaded::

    slow  setup wns -54.8 tns  -362.0  hold wns -10.3 tns   -22.8
    fast  setup wns 176.1 tns     0.0  hold wns -64.9 tns -2677.3
    electrical violations 273

The hold misses are in the bin writers' ``row_data`` shift (``row_data[202]`` into ``row_data[178]`` of bin writer 1, -64.9 ps at FF). Launch and capture hang on different regional trees, and the west bin tree arrived late:

.. list-table:: clock path of the capture register ``g_bin[1].u_bin_writer/row_data[178]`` at FF (ps)
   :header-rows: 1

   * - point
     - global route (its SPEF)
     - routed (``route.spef``)
   * - ``clkbuf_0_core_clk_bins_west/A``
     - 211.4 (wire 10.7, slew 36.7)
     - 286.3 (wire 32.1, slew 97.3)
   * - ``clkbuf_leaf_36_core_clk_bins_west/A``
     - 293.9 (wire 26.4, slew 83.1)
     - 437.0 (wire 87.0, slew 261.5)
   * - register clock pin
     - 320.2
     - 469.0

Across the 648 clock nets in both files, the routed resistance is a median 0.79 of the global route's, but the nets on the trunk's wide rule (0.12 um on M4 and M5, 0.16 um on M6 and M7) carry two to five times it: ``clock_trunk_2_net`` 1.66 kohm at global route and 8.54 kohm routed, ``clock_trunk_0_net`` 0.86 and 4.21, ``clknet_2_1_0_core_clk_bins_west`` 2.10 and 4.86, with less capacitance routed than estimated (34.8 against 58.7 fF on ``clock_trunk_2_net``). The trunk net lies in the channel above the lanes: 290 um of wide M4, with 14 um of M2 and 6 um of M3 in doglegs and about 147 vias. Its extracted 8.5 kohm is near 290 um of M4 at minimum width (20.3 ohm/um in the platform's figures) plus the doglegs, and far above the 1.2 kohm of the same length at 0.12 um. The platform's extraction rules (``rcx_patterns.rules``, read by the flow's ``extract_to``) give each layer's resistance for one width only: ``Metal 4 RESOVER`` has a width table of one entry, 0.024 um, at 18.0 ohm/um, and M5, M6 and M7 likewise at 0.024, 0.032 and 0.032 um. A wire drawn at the rule's 0.12 or 0.16 um is therefore extracted at the resistance of a minimum-width wire, while the global route's estimate scales it by the rule's width. That accounts for the factor of about five on the trunk. Which extraction sign-off uses on this kit was not read in this session; if it is the same rules file, the wide rule buys no resistance at sign-off, and the register trees must be balanced with the trunk's wires taken at minimum width (or drawn at it, with the wide spacing kept). Balancing the register trees on a global route cannot hold while the two disagree by this much.

ECO
===

``eco.tcl`` on the routed database: ``repair_design`` inserted 451 buffers in 248 nets (slew) and resized 19 cells; setup repair resized 31 cells and swapped pins on 7 (WNS -54.8 to +0.6 ps on the flow's estimate); hold repair inserted 947 buffers for 560 endpoints (-64.9 to +5.0 ps); 2,446 nets were rerouted. The ECO's detailed route stopped on a pin without an access point, and its retry destroyed that net's wires and routed again::

    [ERROR DRT-1231] Pin u_uplane_tx/seq\[2\]\[3\]$_SDFFCE_PN0P_/SE does not have access point
    eco: rerouting 1 nets whose pins had no access point: u_uplane_tx/seq\[2\]\[3\]$_SDFFCE_PN0P_/SE

The ECO stage ran from 16:53 to 18:59. Its first detailed route took about 65 minutes and ended on the error above; the second, after the retry, took 55 minutes and stopped after 14 iterations with 23 violations, all within about 10 um of (195, 391) um inside ``u_uplane_tx``: 15 "Rect Only" markers on the wide-rule register-tree nets ``clknet_5_24__leaf_core_clk_registers`` and ``clknet_5_25__leaf_core_clk_registers`` (M4 and M5), three end-of-line keep-outs, one end-of-line spacing, two metal spacings, one short on M2 between two of ``u_uplane_tx``'s signal nets, and one recheck. The stage does not fail on router violations, so the flow went on to its final stage. With 23 markers the routed top cannot pass sign-off's ``routing`` check.

.. list-table:: ECO stage
   :header-rows: 1

   * - figure
     - before (flow's extraction)
     - after repair (flow's estimate, before the route)
   * - setup WNS at SS
     - -54.8 ps
     - +0.6 ps
   * - hold WNS at FF
     - -64.9 ps (560 endpoints)
     - +5.0 ps
   * - electrical violations
     - 273
     - (repaired by 451 buffers in 248 nets)
   * - router violations
     - 0
     - 23 after the second route

Final stage
===========

``final.tcl`` (19:00 to 19:08) on the ECO's database, with its own extraction, both corners loaded::

    slow  setup wns -86.8 tns -2301.3  hold wns  17.4 tns    0.0
    fast  setup wns 176.1 tns     0.0  hold wns -20.6 tns -259.5
    -86.8  top -> u_uplane_tx  rst_egress -> u_uplane_tx/serial[72]
    -73.8  u_uplane_tx -> u_uplane_tx  u_uplane_tx/state[2] -> u_uplane_tx/serial[68]
    -20.6  g_bin[2].u_bin_writer  row_data[60] -> row_data[36]   (hold, FF)
    hold buffers 1269, 92.5 um2, 1.28% of 7216.9 um2 of standard cells

Routed again, the ECO's setup repair did not hold: the fan-outs into ``u_uplane_tx/serial`` (the reset register ``rst_egress`` and the state register ``state[2]``), in the same congested area as the 23 markers, miss by up to 86.8 ps at SS, and the report lists slew misses up to 14.4 ps over the 320 ps limit on ``u_uplane_tx`` nets. Hold misses by up to 20.6 ps at FF in the row-data shift of bin writers 2 and 3. The layout picture is ``runs/img/fhgw_top_final.png``.

What follows from this run for the next one:

- The wide rule on the register trees' nets (0.12 um on M4 and M5) is where both routes left their last markers, and it buys no resistance in the extraction. The trees' nets and the trunk can keep the wide spacing at minimum width, which the kit's tables allow, so that the global route's estimate, the router and the extraction agree.
- The register trees are balanced on a measurement global route. With the trunk's resistance estimated at a fifth of what is extracted, that balance cannot hold after routing. Balancing on minimum-width estimates, or on an extraction of a routed clock, is the next attempt.
- The ECO's retry after DRT-1231 works, but a second full detailed route of a top with about 1,400 new cells took 55 minutes.
