==================================
Top clock trees at global route
==================================

``core_clk`` enters the top at its left edge. A trunk of BUFx16f runs along the channel above the lane row to the middle of the row and branches in a binary tree to the eight lane pins. The top's own registers (8,658 at this placement) hang on trees built by the tree builder, rooted at the middle of the row behind delay chains that bring them level with the lanes' registers. The budget at SS is 265 ps from the top's pin to any lane pin and 330 ps inside a lane; at every corner the insertion from the top pin stays within 600 ps and the block skew within 100 ps.

All trials started from one saved placement of main's flow (old top RTL) with the lane views of the clean run of main, and ran CTS, the skew stage and global route at 4 threads, two at a time, from a copy of the flow at the commit named. Figures are late arrivals from ``flow/fhgw_top/clock_report.tcl`` on the global route's SPEF, unless a line says otherwise. The lanes' registers are their pin plus the view's ``max_clock_tree_path`` (300.3 ps at SS, 214.1 ps at FF); the block skew counts the top's registers outside the skew schedule against those latest lane registers.

Placement parasitics misled
===========================

The clock report fell back to placement parasitics whenever the stage had no SPEF, and no stage wrote one, so the figures recorded before as "at global route" for the register tree (trial C: 485.3 / 590.7 / 681.9 ps, lane pins 297.1 to 298.8 ps) were placement estimates of the global-routed database. The ``global_route`` stage now writes ``global_route_slow.spef`` and ``global_route_fast.spef`` and the report reads them.

On the global route's parasitics the single register tree was far later than on placement, while the wide trunk was earlier. Trial E's CTS log::

    clock: global route, no delay cells, lane pins 264.0 to 265.3 ps, lane target 514.9 ps, registers 678.1 ps
    clock: core_clk_registers -163.2 ps from the lanes' target on the global route, 0 delay cells add 0.0 ps
    clock: placement, with delay cells, lane pins 297.1 to 298.8 ps, lane target 548.3 ps, registers 629.7 ps

Placement parasitics take every clock wire at M7's resistance (12.5 ohm/um), while the tree's long H-tree segments land on M4 and M5 (19 to 20 ohm/um) at minimum width, and the trunk's 0.12 and 0.16 um wire is faster than either. The hold miss of the earlier wide-trunk trial (-93.5 ps at FF before repair) came back exactly in trial E, on ``u_cfg_bridge/rdata_q[50]``. No delay chain can mend a tree that is 163 ps late.

Balancing on a measurement route
================================

The CTS hook now builds the tree, legalizes, runs ``global_route`` with the global-route stage's settings and ``estimate_parasitics -global_routing``, and takes from that route how far each register tree stands from the lanes. The delay chain is then sized on placement parasitics, where only its own short wires change, and the route's guides are dropped. The ``global_route`` stage routes the final tree from scratch, so the flow stays a plain sequence of stages. A global route of this top takes under 3 minutes at 4 threads (2:42 in trial F's global-route stage); the CTS stage took 7 minutes in trial E and 15 in trial H, which tries six sizes for each group's last cell.

Register trees by region
========================

The sinks of the single tree spread over a box of 549 by 331 um: 7,138 registers below the bin buffers, 897 beside them west of the gap between the two columns of pairs (the pin channel of bins 0 to 3, a column left of bin buffers 0 and 2, the strip along the die's top edge), 591 east of it (the pin channel of bins 4 to 7) and 32 right of the notch, in the channel above lanes 4 to 7 (``u_cfg_bridge/rdata_q``). The builder laid one H-tree over the whole box, about two buffers a level, and could not put its nodes on the macros:

.. list-table:: tree builder's report (CTS-0101, CTS-0102)
   :header-rows: 1

   * - tree
     - sinks
     - average sink wire (um)
     - buffers in a path
   * - single register tree (trial E)
     - 9,121
     - 617.8
     - 11 to 12
   * - below the bin buffers (``registers``)
     - 7,138
     - 424.5
     - 6 to 7
   * - west of the gap (``bins_west``)
     - 897
     - 559.9
     - 4 to 5
   * - east of the gap (``bins_east``)
     - 591
     - 344.0
     - 3 to 4
   * - right of the notch (``lane_channel``)
     - 32
     - 217.4
     - 3

The hook now gives each of these four groups its own clock net and root at the middle of the row, with its own delay chain, and the tree builder lays a tree over each box. The group boundaries come from the floorplan: the lowest bin-buffer edge, the middle of the gap between the two columns of pairs, and the notch. The 96 nets of the four trees above their leaves take the trunk's wide rule. On the measurement route of trial F every group came ahead of the lanes' target, and the chains (1 to 8 cells) brought each to within 0.1 to 12.6 ps of it::

    clock: global route, no delay cells, lane pins 267.9 to 269.5 ps, lane target 518.9 ps, bins_east 379.7 ps, bins_west 455.2 ps, lane_channel 308.4 ps, registers 472.5 ps

The bin writers' row registers no longer hang on far leaves. In trial G the east group's leaf buffers stand at most 43.9 um from their parents, the west group's 100.3 um (8 of its 62 leaves over 60 um, in the column left of bin buffers 0 and 2), and no leaf input sees more than 66.8 ps of slew at SS, against 160 to 250 ps before. The 407 registers in the pin channel between bin buffers 6 and 7 arrive at 524.4 ps on average and 528.1 ps at the latest at SS.

Four roots on the trunk's middle hop made the lane pins 4 ps later during the measurement (267.9 to 269.5 ps) than in trial E. Trial G feeds all four chains from one BUFx4 tapped off that hop, which brought the pins back to 262.8 to 264.3 ps. The first delay cell behind a root adds about 40 ps (37.4 ps in trial F), so a group nearer its target than that (``bins_west``, 12.7 ps early in trial G) now has its root resized instead, and a chain its last cell.

Where the balance sits
======================

Trials F and G set each group's mean at the middle of the lanes' span in their view, the pin plus the mean of ``min_clock_tree_path`` and ``max_clock_tree_path`` (250.4 ps at SS). The view's minimum is an early-analysis figure, so that target lies below the lanes' own late spread (in the lane's own run its latest core_clk register came at 298.6 ps at SS, and those outside its schedule spread over 61.9 ps). The top's registers then came 50 ps ahead of the lanes' latest at SS and 67 ps at FF, which set the block skew (73.8 and 79.7 ps in trial G). From trial H each group's 99th-percentile arrival is set 20 ps before the lanes' latest register, so that the top's registers fall inside the lanes' span. Trial H's CTS log::

    clock: global route, no delay cells, lane pins 262.8 to 264.3 ps, lane target 543.8 ps, groups' mean/tail, bins_east 425.5/429.7 ps, bins_west 501.2/512.5 ps, lane_channel 354.1/362.5 ps, registers 518.1/527.0 ps
    clock: core_clk_bins_east 114.1 ps from the lanes' target on the global route, 4 delay cells add 110.5 ps
    clock: core_clk_bins_west 31.3 ps from the lanes' target on the global route, 1 delay cells add 30.7 ps
    clock: core_clk_lane_channel 181.4 ps from the lanes' target on the global route, 7 delay cells add 181.6 ps
    clock: core_clk_registers 16.9 ps from the lanes' target on the global route, 1 delay cells add 18.6 ps

On its global route every group lies within 515 and 550 ps at SS, inside the lanes' span, and the block skew against the lanes' latest registers is 48.5 ps at SS and 69.6 ps at FF. Counting the lanes' own late spread below their latest register (61.9 ps at SS in the lane's run) it would be about 62 ps at SS.

.. list-table:: trial H, registers outside the schedule by group, late arrivals on the global route (ps)
   :header-rows: 1

   * - group
     - registers
     - SS min / mean / max
     - FF min / mean / max
   * - ``registers``
     - 7,121
     - 515.4 / 530.2 / 549.4
     - 312.7 / 322.5 / 334.8
   * - ``bins_west``
     - 897
     - 524.2 / 531.7 / 543.6
     - 319.3 / 324.7 / 333.4
   * - ``bins_east``
     - 591
     - 528.2 / 541.0 / 545.9
     - 316.3 / 325.1 / 329.0
   * - ``lane_channel``
     - 32
     - 523.0 / 531.4 / 539.4
     - 310.5 / 318.0 / 325.3

Trials
======

.. list-table:: SS, late arrivals (ps); E measured on its skew-stage database with the stage's route settings
   :header-rows: 1

   * - trial (flow)
     - lane pins
     - top registers min / mean / max
     - insertion
     - block skew
   * - C (records, placement parasitics)
     - 297.1 to 298.8
     - 485.3 / 590.7 / 681.9
     - 681.9
     - not comparable
   * - E (2515c78), single tree
     - 263.1 to 265.0
     - 645.2 / 673.8 / 761.2
     - 761.2
     - 197.7
   * - F (3cbb667), four trees
     - 263.6 to 265.0
     - 494.5 / 512.5 / 538.5
     - 565.3
     - 70.8
   * - G (76d95fc), tap and trim
     - 262.1 to 263.5
     - 490.0 / 513.2 / 532.2
     - 563.8
     - 73.8
   * - H (a7315f0), tails at the lanes' latest
     - 262.1 to 263.6
     - 515.4 / 531.1 / 549.4
     - 563.9
     - 48.5

.. list-table:: FF, late arrivals (ps)
   :header-rows: 1

   * - trial
     - lane pins
     - top registers min / mean / max
     - insertion
     - block skew
   * - E
     - 165.0 to 167.6
     - 423.9 / 444.3 / 523.2
     - 523.2
     - 144.1
   * - F
     - 165.2 to 166.8
     - 301.1 / 312.8 / 330.9
     - 380.8
     - 79.7
   * - G
     - 164.4 to 165.8
     - 300.2 / 312.4 / 324.7
     - 379.9
     - 79.7
   * - H
     - 164.4 to 166.1
     - 310.5 / 322.9 / 334.8
     - 380.1
     - 69.6

.. list-table:: timing at global route (ps) and overflow
   :header-rows: 1

   * - trial
     - setup WNS at SS before / after repair
     - hold WNS at FF before / after repair
     - hold buffers
     - overflow
   * - E
     - -105.9 / not reached
     - -93.5 / not reached
     - not reached
     - 0 (first route)
   * - F
     - -118.2 / -47.9
     - -30.6 / +0.6
     - 542 (0.58%)
     - 0
   * - G
     - -118.2 / -47.8
     - -30.6 / +0.6
     - 526 (0.56%)
     - 0
   * - H
     - -118.2 / -47.2
     - -30.6 / +0.6
     - 528 (0.56%)
     - 0

Run I, of the flow at 7dac86c (trial H's flow with comments and the report's header changed), gave the same figures as H to the tenth of a picosecond in every row above. Trial E's global-route stage was stopped during its hold repair, as trial A's had been, to leave the machine to the next trials. In F, G and H the setup misses left after repair are data paths inside ``u_cfg_bridge`` (``access_addr[8]`` to ``read_shift``) and ``u_top_regs`` (``take_read`` to ``take_section``), with launch and capture on the same register tree: in trial F about 870 ps of data path with stages of 100 to 170 ps on long wires, and 32 ps of the tree's early and late derates beyond the reconvergence credit.

Budget
======

.. list-table:: trial H at global route
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - FF
   * - top pin to lane pins (ps)
     - 265 at SS
     - 262.1 to 263.6
     - 199.1 to 200.8
     - 164.4 to 166.1
   * - inside a lane, view's latest register (ps)
     - 330 at SS
     - 300.3
     - 244.5
     - 214.1
   * - top registers min / mean / max (ps)
     -
     - 515.4 / 531.1 / 549.4
     - 385.0 / 397.3 / 411.1
     - 310.5 / 322.9 / 334.8
   * - insertion from the top pin (ps)
     - 600
     - 563.9
     - 445.3
     - 380.1
   * - block skew outside the schedule (ps)
     - 100
     - 48.5
     - 60.3
     - 69.6

All are met at global route on the lanes' views. The typical figures come from the report run on the slow SPEF, which is the fast one too (the kit has one set of layer RC, and the stage's two files are identical). The lane figure is the view's; the clean run's flat check measured 334.8 ps inside the lane, over the 330 ps share, and the lanes were not changed here.

Global router's incremental pass
================================

F, G and H finished the global-route stage's incremental pass after repair with no overflow. In them nothing moves a tree buffer after the tree is built, and the measurement route in the CTS stage is thrown away, so the route that counts starts from the final tree.

Trial D's stop was taken apart on its own skew-stage database (two leaf drivers moved after CTS), each case in a session of its own: the stage's ``global_route``, ``global_route -start_incremental``, the repair steps listed, ``global_route -end_incremental``.

.. list-table::
   :header-rows: 1

   * - steps between start and end
     - end of the incremental pass
   * - none
     - finished
   * - ``repair_design``, ``detailed_placement``
     - finished
   * - ``repair_timing -setup``
     - finished
   * - ``repair_design``, ``repair_timing -setup``
     - finished
   * - ``repair_design``, ``repair_timing -hold``, ``detailed_placement``
     - finished
   * - ``repair_timing -setup``, ``detailed_placement``
     - stopped
   * - ``repair_design``, ``repair_timing -setup``, ``detailed_placement``
     - stopped
   * - all four, as in the stage
     - stopped

Each stop is at the same edge::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (110, 707) usage=65535 limit=3300

Gcell (110, 707) spans 62.70 to 63.27 um by 402.99 to 403.56 um, among ``u_top_regs`` logic and bank registers, about 140 um and 430 um from the two moved buffers (at 179.8, 476.0 and 482.1, 319.4 um). The smallest case is setup repair followed by legalization inside the incremental window; either alone passes. The moves therefore did not break the router where they stood: they changed the tree's timing, hence what setup repair edited, and legalizing those edits left an edge whose usage reads 65535, a 16-bit count taken below zero. Trial C's database, the same flow without the moves, finished the same stage.

In the smallest case legalization moved 14 cells, nine of them buffers that setup repair had just inserted (``rebuffer12222`` to ``rebuffer12245``), none within 8 um of that gcell; the nearest, ``u_top_regs/rebuffer12234`` and ``rebuffer12236`` on ``u_top_regs/net6621``, moved 0.1 and 0.3 um at 55 um, 442 to 458 um. This points at a net that the window handled twice, once for the repair and once for the move, rather than at the cell under the edge; which net was not pinned down.

Running a trial
===============

From the worktree's root, with a folder holding a copy of the top's ``place.odb`` and ``scan_chains.json``::

    export BLOCK=fhgw_top FLOW_OUT=<folder> LANE_DIR=<lane views> FLOW_THREADS=4
    openroad -exit -no_init -threads 4 flow/lib/cts.tcl > $FLOW_OUT/cts.log
    openroad -exit -no_init -threads 4 flow/lib/skew.tcl > $FLOW_OUT/skew.log
    openroad -exit -no_init -threads 4 flow/fhgw_top/global_route.tcl > $FLOW_OUT/global_route.log
    for corner in slow fast; do
      VIEW_CORNER=$corner FLOW_STAGE=global_route openroad -exit -no_init -threads 4 flow/fhgw_top/clock_report.tcl
    done

In the flow itself these are ``make global-route-top`` and ``make clock-top TOP_CLOCK_STAGE=global_route``.

Not checked
===========

None of these trials was detailed-routed or signed off, and flat timing with the lanes' own trees was not run, so the block skew here takes the lanes' registers from their view. The skew stage still taps its early pins (reset, bin buffers, message select) against the top's mean on placement parasitics, so their offsets on the routed top are not judged here. The lanes' own insertion (300.3 ps in their view, 334.8 ps in the clean run's check) is the lane's matter and was not changed.
