=================================================
Top: register trees set against the lanes in ECO
=================================================

Cause
=====

The project's checks on the top's sign-off of 25d65af (``runs/top_checks_25d65af.txt``) missed block skew (115.3, 112.9 and 110.3 ps at SS, TT and FF against 100 ps), the ``message_onehot`` offset (-117.6 ps against a bar of 90 ps) and flat hold at two lane inputs (-2.5 ps at FF). The flat dumps of that run, split by owner (core_clk late arrivals against the mean of all 46,883 sinks, SS)::

    top registers   8,947   mean -45.4   min -66.5   max  +0.5 ps
    lane registers 37,848   mean +10.9   min -12.1   max +40.2 ps
    top SRAMs           8   mean -77.5 ps (scheduled -60)

The top's registers came 56 ps ahead of the lanes'. The clock-tree stage sets each register tree's delay chain on a measurement global route. The top's own clock report on the same layout puts the top's registers at a mean of 502.1 ps at SS on the global route's parasitics (``clock_global_route_slow.txt``) and at 442.9 ps on the sign-off's extraction, and the lane pins at 270.8 to 273.4 ps against 227.5 to 237.1 ps. The estimate is 59 ps slow on the register trees and 40 ps slow on the trunk. Flat timing then puts the lanes' registers a further 25 ps or so later than the lane pin plus the view's latency, since the lane pin's edge is slower there.

Fix
===

The top's ECO hook measures each register tree's mean arrival at SS on the routed tree's extraction, and adds BUFx4 delay cells at the tree's root until the mean meets the lanes' register mean. That target is the lane pins' mean arrival plus the view's ``max_clock_tree_path``, less 4.3 ps, the gap between that sum and the lanes' flat mean on 25d65af. The stage's setup and hold repair then runs again, with 10 ps more hold margin at the lanes' clock pin (``set_clock_uncertainty -hold`` in the ECO session alone). The flat hold misses at lane inputs were 4 to 7 ps worse than the view gave.

Trial
=====

The hook's balance, run in a scratch session on 25d65af's routed database and its ``route.spef`` (no repair, no routing)::

    eco hook: core_clk_bins_east, 927 registers, mean 468.5 ps, 1 delay cells bring it to 492.2 ps against the lanes' 498.3 ps
    eco hook: core_clk_bins_west, 906 registers, mean 453.6 ps, 2 delay cells bring it to 502.6 ps against the lanes' 498.3 ps
    eco hook: core_clk_lane_channel, 44 registers, mean 463.7 ps, 1 delay cells bring it to 488.5 ps against the lanes' 498.3 ps
    eco hook: core_clk_registers, 7086 registers, mean 438.0 ps, 2 delay cells bring it to 487.1 ps against the lanes' 498.3 ps

Each delay cell adds about 24 ps, so a tree ends within half a cell of the target. The worst hold into a lane input went from -4.3 ps to +18.2 ps in the view (+8.2 ps with the added 10 ps), and the worst hold from a lane output into the top from +42.7 to +14.4 ps.

The effect on the flat checks was estimated from 25d65af's flat dumps by moving every top sink by the same amount and judging skew and offsets with the checks' own rules (``scripts/checks/check_common.py``). The estimate ignores that TT and FF move less than SS:

.. list-table::
   :header-rows: 1

   * - top sinks moved by
     - skew SS / TT / FF (100 ps)
     - worst offset SS (90 ps)
   * - 0 (25d65af)
     - 115.3 / 112.9 / 110.3
     - -117.6
   * - 30 ps
     - 85.3 / 82.9 / 82.8
     - -93.3
   * - 40 ps
     - 75.3 / 75.0 / 82.8
     - -85.2
   * - 50 ps
     - 68.0 / 76.2 / 85.2
     - -77.2
   * - 60 ps
     - 72.6 / 86.2 / 95.2
     - -69.1

The routed layout of b603a4c, which carries this hook, had not reached its ECO stage when this record was written, so the flat checks have not judged it.

Correction
==========

A pin's ``set_clock_uncertainty -hold`` replaces the SDC's 10 ps of hold uncertainty rather than adding to it. On f81b7a9's final database, with the flow's extraction, the hold check at lane 2's core_clk inputs reads 10 ps of uncertainty and +45.4 ps of slack with no pin value, the same with the pin at 10 ps, and 20 ps and +35.4 ps with the pin at 20 ps; a register clock pin set to 15 ps moves its required time by 5 ps. The hook of a549f29 to 9561eda therefore gave the lanes' inputs no extra hold margin, and the "+8.2 ps with the added 10 ps" above does not describe what that setting did. Main's hook since 9f88206 sets each pin to the SDC's 10 ps plus the extra (``runs/top_main_9468ca2.rst``).
