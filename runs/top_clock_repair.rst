===================================================
Top register tree, bin-buffer grid and ECO trial
===================================================

The top rebuilt at 89c5be0 (``runs/top_rebuild.rst``) missed insertion (802.5 ps at SS), block skew (233.5 ps), clock slew (221 leaf inputs over 320 ps), clock-pin slew (387 ps at ``mac_rst_n_sync``), port-register skew (161 ps) and static IR drop (4.45% at bin buffer 7). These runs looked for the causes and tried the fixes at global route, and tried the top's ECO stage for the first time. All used 4 threads and the development lane of 89c5be0.

Register tree
=============

The latest top registers were the bin writers' row registers above bin buffers 2 and 3, at the die's top edge. Their clock path at SS (``report_checks -format full_clock_expanded`` on the routed top) shows one long wire from a level-6 buffer to the leaf buffer::

    clkbuf_6_29_0_core_clk_registers/Y   fanout 6   52.4 fF   15.5   30.9   590.1
    clkbuf_leaf_165_core_clk_registers/A             slew 443.5  146.7   736.8
    clkbuf_leaf_165_core_clk_registers/Y   fanout 13  10.3 fF   31.6   63.7   800.5

The top's trees (the register tree, ``mac_clk`` and ``apb_pclk``) were built without the long-wire repair that the lane's tree has. The CTS hook now passes ``-repair_clock_nets``, which inserted 10 buffers on 7 nets.

.. list-table:: core_clk at global route, SS (``flow/fhgw_top/clock_report.tcl``)
   :header-rows: 1

   * - run
     - lane pins, late (ps)
     - top registers min / mean / max (ps)
     - skew across the block (ps)
   * - 89c5be0, before
     - 297.0 to 297.7
     - 466.8 / 561.7 / 707.3
     - 240.5
   * - a1bf9e4 with long-wire repair
     - 309.1 to 333.2
     - 457.9 / 551.0 / 631.2
     - 173.3

The tail went from 707 to 631 ps, but the repair also buffered the trunk's left branch, so lanes 0 to 3 now take their clock 24 ps after lanes 4 to 7. Holding the trunk nets with ``set_dont_touch`` before the tree was built did not work: the repair then stopped the stage instead of skipping them::

    [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'clock_trunk_1_net' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net clock_trunk_1_net

That change was reverted. From 6160a8d the hook instead takes the repair's buffers off the trunk nets once the trees are built (5 in the trial), which brought the lane pins level again:

.. list-table:: core_clk at global route, 6160a8d
   :header-rows: 1

   * - corner
     - lane pins, late (ps)
     - lanes' registers (ps)
     - top registers min / mean / max (ps)
     - skew across the block (ps)
   * - slow
     - 297.6 to 299.2
     - 567.8 to 569.4
     - 459.1 / 549.2 / 637.3
     - 178.2
   * - fast
     - 208.1 to 209.7
     - 394.0 to 395.6
     - 303.9 / 363.4 / 430.6
     - 126.7

The top's own register tree still spreads over 178 ps at SS, from registers near its root to the bin writers, and its latest register stands 37 ps over the 600 ps insertion budget. Both remain open; the tree is built without level balancing, which is the next thing to try.

Global route at a1bf9e4
=======================

With the tree repair, the bin-buffer grid below and the scan ports timed at their functional budget in the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - 89c5be0
     - a1bf9e4
   * - overflow
     - 0
     - 0
   * - setup WNS at SS, all paths (ps)
     - -5.9
     - -175.5 (lane 7's scan_core_out to scan_out, 300 ps budget)
   * - setup WNS at SS, other paths (ps)
     - -5.9
     - -31.0 (``u_cfg_bridge`` address to read data)
   * - hold WNS at FF (ps)
     - -1.2
     - -1.8
   * - hold buffers
     - 2,583 (2.69%)
     - 1,744 (1.86%)

At 6160a8d (trunk repair buffers removed, scan ports at no external budget in func) global route gave 0 overflow, setup -8.5 ps at SS (the reset synchronizer into ``u_top_regs``), hold -9.1 ps at FF and 1,958 hold buffers (2.08%).

The scan-out paths run from lane 7 at the row's right end to the left-edge pins, about 600 um. Sign-off's func budget of 300 ps for them was the project's own choice, and the tester neither drives nor samples scan ports in func mode, so from 06360d0 they took no external share of the period in func (``constraints/fhgw_top/top.sdc``, ``signoff/fhgw_top.toml``). The sign-off configuration then failed to read, because a port budget's minimum may not exceed its maximum and scan_in keeps a 20 ps minimum for hold::

    error input_delay/func: timing.port.input_ns = [0.02, 0.0]: it takes two numbers, [min, max]

so the func budgets are now 20 ps in and out. Shift mode keeps its 2,000 ps budgets.

Bin-buffer grid
===============

Over bin buffer 7 the core grid gave three M5 straps (10.8 um pitch), so each of the macro's M4 supply rails, 0.096 um wide, carried its current up to 5 um to a strap. The buffers' macro grid now adds its own M5 straps every 2.16 um and M6 straps every 5.4 um, joined to the core's M7. A floorplan of the top in a scratch folder placed 15 M5 and 16 M6 straps over the macro (1,620 M4 to M5 vias) and reported every VDD and VSS shape connected. The drop itself is judged only by sign-off's ir on a routed top, which has not run with this grid.

ECO trial
=========

The top's ECO stage had never run. It was tried on a copy of the routed top of 89c5be0 (scratch folder, lanes of 974d1fa), with the constraints of 06360d0:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS (ps)
     - -401.9 (scan ports at the old 300 ps budgets)
     - -38.5 (``u_uplane_tx/message_onehot`` into ``row_a``)
   * - hold WNS at FF (ps)
     - -21.3
     - -4.6
   * - slew violations
     - 225
     - the register tree's leaf inputs up to 459 ps remain

The stage inserted 242 slew and 213 hold buffers, moved 4 register clock pins to a nearer leaf, and rerouted 823 nets. Detailed routing took 5 passes (3,207, 284, 232, 7 and 0 violations) and the whole stage 70 minutes. Clock nets are outside ``repair_design``, so the ECO cannot mend the leaf-input slews; that is left to the tree's own repair above. The repair ran with ``EST-0027`` (no estimated parasitics), so the nets it changed were timed without their wires until the final extraction.
