=============================
Clean make signoff, a1bf9e4
=============================

``make signoff`` was started at 19:34 UTC on 2026-12-25 in a fresh clone of a1bf9e4 with an empty build folder, 8 flow threads, the lane's sign-off at 4 and the top's at 10. It had not reached its verdict when the session ended, during the top's sign-off; the clone and its build folder are kept so that the same command can finish it, each stage being redone only where its inputs' content differs.

A first start at 5bb39f0 stopped at once: ``views-lane`` asks for the lane's layout picture, made from ``final.def``, which had no rule in a clean checkout::

    make[2]: *** No rule to make target 'build/flow/fhgw_lane/final.png', needed by 'views-lane'.  Stop.

7cd80e8 gave the lane's DEF the same rule as the top's, and runs the top's synthesis beside the lane's flow. The run was started again at a1bf9e4 once synthesis kept the top's register files under their RTL names.

Steps
=====

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - top synthesis
     - 19:34 to 19:39
     - exit 0
   * - lane flow, synthesis to views
     - 19:34 to 21:54
     - exit 0; detailed route and ECO to 0 markers
   * - lane sign-off
     - 21:54 to 22:56
     - SIGNOFF FAIL: 26 pass, ``rtl`` open, ``record`` fails (``runs/lane_signoff_release.txt``)
   * - top flow
     - 21:54 to 01:12
     - exit 0; detailed route 72 minutes to 0 violations, ECO 37 minutes to 0
   * - top sign-off
     - from 01:14
     - stopped with the session, before its verdict (equiv had passed)
   * - checks, simulations
     - not reached
     -

Lane
====

.. list-table::
   :header-rows: 1

   * - figure
     - lane of 89c5be0
     - clean run, a1bf9e4
   * - flops
     - 6,013
     - 6,148
   * - die area (um2)
     - 21,116
     - 21,250
   * - starting utilization
     - 52.94%
     - 52.92%
   * - setup at SS, sign-off (ps)
     - +34.2
     - +15.2
   * - hold at FF, sign-off (ps)
     - +7.5
     - +2.6
   * - rtl, registers and macro inputs not shown equal
     - 174 and 48
     - 3 and 24
   * - insertion at SS (ps)
     - 303.8
     - 334.8
   * - skew outside offsets (ps)
     - 63.9
     - 69.9
   * - hold buffers
     - 2.74%
     - 2.86%

The 135 flops that synthesis now keeps apart grew the die by 0.6% and took 19 ps of setup margin and 31 ps more insertion. ``record`` compares the run with ``runs/signoff.csv``, which still held the figures of the lane of 89c5be0 (setup 34.2 against 15.2 ps, wire length and timed endpoints over their 2%). A sign-off run with ``--record`` on this same lane, from the project's checkout, ended SIGNOFF OPEN with 27 checks passing and only ``rtl`` open, and wrote the new figures (``runs/lane_signoff_record.txt``), so the next clean run of an unchanged lane compares against them.

The lane's project checks were run on this lane from the project's checkout (``make check-lane-* LANE=... LANE_RUN=...`` on the clone's databases): every one passes.

Top
===

At global route the top had 0 overflow, setup -168.2 ps at SS (func-mode scan-out paths at the 300 ps budget), hold -4.4 ps at FF and 1,488 hold buffers (1.56%). Its trunk has the repair buffers that uneven the branches (lane pins at 308.4 and 332.6 ps at SS after the tree), and the lane's 334.8 ps of insertion puts the lanes' registers at 620.9 ps. Both were changed on main after this run began (``runs/top_clock_repair.rst``), so this run's top will show them as misses.

.. list-table:: the flow's own figures (``reports/eco_before.txt``, ``reports/final_timing.txt``)
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - final
   * - setup WNS at SS (ps)
     - -86.7
     - -81.9 (lane 7's scan_core_out to scan_out, 300 ps budget); -5.2 on other paths (``u_uplane_tx/message_onehot``)
   * - hold WNS at FF (ps)
     - -26.2
     - +0.1
   * - slew and capacitance violations
     - 52
     - 0
   * - hold buffers
     -
     - 1,677 (1.75% of standard-cell area)

The ECO inserted 54 slew buffers, resized 17 cells, moved 4 register clock pins to a nearer leaf and rerouted 768 nets. The L-shaped die is unchanged (630.72 by 652.32 um bounding box, notch from 315.36, 326.16), with 3.21% cell utilization.

.. image:: img/fhgw_top_final.png
