===========================================================
Main's top of 9468ca2: the grid fix and the ECO balance built
===========================================================

``make final-top`` at 11 threads, rebuilt from the floorplan with the power grid of 9468ca2 (``runs/top_ir_channel.rst``) and, at its ECO stage, the hook of a549f29, bd77eda and 4e73ed4 (``runs/top_eco_balance.rst``). The lane is the signed-off one (``runs/lane_signoff_27e1f2d.txt``). Figures up to the final stage are the flow's own; the sign-off and the project's checks follow below.

Floorplan to global route
=========================

From 16:22 to 17:30 on the day before this record's sign-off, 68 minutes (``top-main-9468ca2`` in ``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - stage
     - fd5d648: setup WNS at SS / hold WNS at FF
     - b603a4c
     - 9468ca2
   * - placement
     - +24.3 / n/a
     - +24.0 / +4.1 ps
     - +22.9 ps / n/a
   * - skew stage
     - n/a
     - +4.9 / +2.4 ps
     - +12.0 / +3.3 ps
   * - global route, after repair
     - -8.6 ps / n/a
     - +3.2 / +4.7 ps, no overflow
     - +4.3 / +4.4 ps, no overflow, 720,782 um

Detailed route
==============

The router's violation count by iteration::

    fd5d648  19689 3329 2359 379 84 16 4 3 0
    b603a4c  21552 4300 3288 827 621 489 386 359 311 285 221 110 41 25 25 25 4 4 4 4 4 ... 1 (stopped at 4 h 20 min)
    9468ca2  20107 3387 2157 278 157 74 5 5 0

The route ended with no violation after 1 h 07 min 48 s (wall; 9 h 05 min of processor time at 11 threads). With one set of M5 straps the corridor below the bin buffers, where b603a4c's second set had left the last markers, routed like fd5d648's.

ECO
===

The first ECO stopped in its hook (``can't set "before": variable is array``): the hook runs at the ECO stage's top level, and its per-tree ``before`` met the stage's array of the same name. The trial of ``runs/top_eco_balance.rst`` had sourced the hook alone, not inside the stage, and so had not met it. The hook's working variables were moved into procedures (4e73ed4), and the stage was run again from the routed database.

After the route, before the ECO (the stage's own report, extracted): setup +6.0 ps at SS, hold -26.6 ps at SS and -9.3 ps at FF (151 endpoints, the worst on a scan input), 9 electrical violations. The ECO's lines::

    eco: 6 buffers for pins over the slew limit on routed wire, 4 of them beside the driver
    [INFO RSZ-0032] Inserted 163 hold buffers.
    eco hook: 0 clock buffers for register clock pins over the slew limit
    eco hook: core_clk_bins_east, 888 registers, mean 437.6 ps, 3 delay cells bring it to 511.9 ps against the lanes' 500.1 ps
    eco hook: core_clk_bins_west, 904 registers, mean 471.0 ps, 1 delay cells bring it to 496.1 ps against the lanes' 500.1 ps
    eco hook: core_clk_lane_channel, 34 registers, mean 468.6 ps, 1 delay cells bring it to 491.0 ps against the lanes' 500.1 ps
    eco hook: core_clk_registers, 7137 registers, mean 427.2 ps, 3 delay cells bring it to 501.5 ps against the lanes' 500.1 ps
    eco hook: 8 delay cells on the register trees
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco hook: wires of 0 nets at the route's violations taken up
    eco: 369 nets rerouted

The register trees came 29 to 73 ps earlier than the lanes' register mean on extraction at SS; one to three BUFx4 delay cells at each tree's root brought them within -9.1 to +11.8 ps of it (the step of one cell is about 25 ps, and the loop stops within half a step). The ECO's router ended with no violation; the stage took 40 min 35 s.

Final stage
===========

Setup +6.0 ps at SS (``u_top_regs/take_read`` to ``take_section[44]``), hold +22.4 ps at SS and +2.3 ps at FF, on the flow's extraction, timed by the lane's views. 364,275 cells with fillers, 9,247 registers, 841 hold buffers (61.3 um2, 0.87% of the 7,030.1 um2 of standard cells). Final stage and GDS 6 minutes (20:04 to 20:10).

Drop before sign-off
====================

``signoff --only ir`` reads the extracted, connected database, so it cannot judge a global route (``extraction found no routed net``) or the routed database before the final stage's ``global_connect`` (``their supply pins are on no supply net``). The routed database was connected in a scratch copy (``global_connect`` only, no other change) and judged while the ECO ran:

.. list-table::
   :header-rows: 1

   * - database
     - VDD
     - VSS
     - worst cell
   * - 25d65af final (sign-off)
     - passes
     - 3.04%
     - clkbuf_2_3_0_core_clk_bins_west (159.1, 558.4)
   * - 9468ca2 grid on 25d65af's placement (trial)
     - 1.48%
     - 1.75%
     - leaf clock buffer at the end of the gap between bin buffers 2 and 3
   * - main's 9468ca2 top, routed and connected
     - 1.53% (10.7 mV)
     - 1.88% (13.2 mV)
     - clkbuf_2_3__f_core_clk_bins_west (178.8, 616.1)

The worst cell is a bins_west clock buffer of the rebuilt tree. VSS has 0.12% of margin in this figure. The pending row ``fhgw_top:ir`` was removed on it (f81b7a9), before the sign-off below.

Sign-off
========

``signoff run signoff/fhgw_top.toml --record --out build/signoff/fhgw_top -j 11`` from f81b7a9, 20:20 to 21:55, every check run: **SIGNOFF PASS**, 29 checks passed (``runs/top_signoff_f81b7a9.txt``). The figures that this build changed:

.. list-table::
   :header-rows: 1

   * - figure
     - 25d65af (SIGNOFF OPEN)
     - f81b7a9 (SIGNOFF PASS)
   * - setup WNS at SS (``slack``, timed by the lane's views)
     - +18.7 ps
     - +6.0 ps (``u_top_regs/take_read`` to ``take_section[44]``)
   * - hold WNS at FF
     - +5.1 ps
     - +2.3 ps (``u_lane4/reg_rdata[4]`` to ``u_cfg_bridge/rdata_q[36]``)
   * - IR drop, VDD / VSS (``ir``)
     - passes / 3.04%
     - 1.53% / 1.79%, both at clkbuf_2_3__f_core_clk_bins_west (178.8, 616.4)
   * - wire length
     - 573,994 um
     - 626,125 um
   * - cell area
     - 7,088.3 um2
     - 7,030.1 um2
   * - power with the eight lanes
     - 537.7 mW
     - 538.2 mW
   * - drc
     - passes (819 of 4,092 windows)
     - passes (819 of 4,092 windows; 595,205 markers in the 20 rules that stock blocks break too, not judged)
   * - mutants
     - passes, seven survivors
     - passes, the same seven survivors

The sign-off took 96 minutes at ``-j 11``; drc, the last check to end, finished 5,773 s in.

Project checks
==============

On that run, with the lane's ``--record`` run (``runs/top_checks_f81b7a9.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - 25d65af
     - f81b7a9
   * - block skew outside the schedule (100 ps)
     - 115.3 / 112.9 / 110.3 ps at SS / TT / FF, fails
     - 68.1 / 71.1 / 86.2 ps, passes
   * - scheduled offsets (90 ps, all listed)
     - 117.6 ps (``message_onehot``), fails
     - 66.8 ps, nothing unlisted, passes
   * - insertion from the top pin (600 ps)
     - 528.6 ps at SS
     - 533.4 ps at SS
   * - flat timing, hold
     - -2.5 ps at FF on two lane-input paths, fails
     - -6.1 ps at FF on nine paths from lane outputs, fails
   * - hold buffers (10%)
     - 4.45%
     - 3.50%
   * - SLVT share (25%)
     - 1.69%
     - 1.65%

The register balance closed block skew and offsets, and the lane-input hold misses with them. It moved the top's register trees 22 to 74 ps later at SS, so the paths from lane outputs into the top's registers lost hold margin. On the view those paths keep +2.3 ps at FF, but inside the flat netlist the lane's output reaches the top register 8.4 ps earlier than the view gives (arrival 367.9 ps flat against 376.3 ps by the view on ``u_cfg_bridge/rdata_q[36]``, the same required time). The hook's 10 ps extra margin sat on the lanes' clock pins, which serves lane inputs only.

Next ECOs
=========

9561eda gave the registers that lane outputs reach with under 20 ps of hold slack on the view 15 ps of hold uncertainty. Its ECO, run again from this build's routed database (21:58 to 22:57, final stage included), logged ``15 ps at the 26 registers that lane outputs reach`` and repaired 13 endpoints with 15 buffers, but its final stage still read +2.3 ps at FF on ``u_lane4/reg_rdata[4]`` to ``u_cfg_bridge/rdata_q[36]``, unchanged: that register was not among the 26. Its sign-off was stopped after a few minutes, since the flat check would fail on the same path. Two faults were found in that hook:

- A pin's ``set_clock_uncertainty -hold`` replaces the SDC's 10 ps rather than adding to it (tried on this final database: a register's required time moved 5 ps for a 15 ps setting, and the lanes' input checks did not move for a 10 ps setting and moved 10 ps for 20 ps). So 9561eda gave those registers 5 ps more, and no hook so far gave the lanes' inputs any.
- Choosing the registers by slack in the ECO session left ``rdata_q[36]`` out; on this final database the same query returned 36 registers, that one included. The cause in the ECO session was not found.

9f88206 sets the SDC's 10 ps plus the extra (20 ps at the lanes' clock pins, 25 ps at the registers) and takes every register that a path from a lane's clock pin reaches, by topology (296 on this final database). Tried on this final database, the repair took ``rdata_q[36]`` from -12.7 ps (with the margin) to +11.0 ps with 30 hold buffers, and the worst path out of the lanes to +5.1 ps with the margin. The ECO runs again from the routed database with it.

ECO of 9f88206
==============

Run from f81b7a9's routed database, 23:16 to 00:13 (ECO 51 min, its router 43 min from 924 violations to none; final stage and GDS 6 min). The hook's lines::

    eco hook: 10 ps more hold margin at the lanes' clock pins, 15 ps at the 296 registers that lane outputs reach
    eco hook: with that margin, hold into the lanes 7.9 ps at u_lane3/scan_cpri_in, from the lanes -8.8 ps at g_bin[2].u_bin_writer/stage_beat[25]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 285 hold buffers.
    eco hook: after the repair, hold into the lanes 7.9 ps at u_lane3/scan_cpri_in, from the lanes 5.0 ps at g_bin[4].u_bin_writer/stage_beat[15]$_DFF_P_/D

The final stage reads setup +6.0 ps at SS and hold +5.0 ps at FF on the view, 1,121 hold buffers (1.16% by the flow's count). This layout has no full sign-off. With parasitics from ``signoff --only parasitics`` (PASS) the project's checks give (``runs/top_checks_9f88206.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - f81b7a9 (signed off)
     - 9f88206's ECO
   * - flat timing, hold at FF
     - -6.1 ps, 9 endpoints
     - -2.6 ps, 4 endpoints (``u_lane4/u_regs/resp_data[3]`` to ``u_cfg_bridge/rdata_q[35]``), fails
   * - flat timing, hold at TT
     - -1.2 ps
     - +1.2 ps
   * - block skew at SS / TT / FF
     - 68.1 / 71.1 / 86.2 ps
     - 67.9 / 72.2 / 87.4 ps
   * - largest offset
     - 66.8 ps
     - 67.7 ps
   * - insertion at SS
     - 533.4 ps
     - 535.8 ps
   * - hold buffers (project count)
     - 3.50%
     - 3.78%

In the ECO session the worst path out of the lanes was at ``stage_beat[25]``, and the ``rdata_q`` paths were not the worst; after the ECO's route and the final extraction they lose several ps more than the margin allowed for. The lane outputs' extra margin therefore needs to cover both the flat-against-view gap (8.4 ps on f81b7a9) and the change from the ECO session's parasitics to the final extraction. This was not run again in this session.
