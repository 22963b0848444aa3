==============================================
Main's top at global route on the 14-bit lane
==============================================

The top was built with main's flow and RTL (the reset change, the R16 counters, the regional register trees and the 76.03 um lane pitch) on the views of the 14-bit lane that was signed off (``runs/lane_signoff_record.txt``), with ``make build/flow/fhgw_top/global_route.odb`` at 2ced757, 11 threads, from 12:02 on 2026-12-26, beside the lane's sign-off run and CI. The clock figures are from ``make clock-top TOP_CLOCK_STAGE=global_route`` on the stage's own SPEF (late arrivals). The run went no further than global route: routing and sign-off of the top take about 5 hours, more than the session had left.

The CTS stage's measurement route::

    clock: global route, no delay cells, lane pins 258.6 to 261.5 ps, lane target 521.7 ps, groups' mean/tail, bins_east 403.9/407.3 ps, bins_west 473.2/489.7 ps, lane_channel 343.4/355.7 ps, registers 513.5/525.2 ps

.. list-table:: global route, late arrivals (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - lane pins (budget 265 ps at SS)
     - 259.7 to 261.1
     - 162.5 to 164.0
   * - the lanes' latest registers (pin plus the view)
     - 542.1
     - not listed
   * - top registers outside the schedule, min / mean / max
     - 487.1 / 506.7 / 544.1
     - 290.1 / 307.7 / 332.5
   * - insertion from the top pin (600 ps)
     - 544.1
     - 358.9
   * - block skew against the lanes' latest registers (100 ps)
     - 57.0
     - 68.8
   * - setup WNS before / after repair
     - -327.7 / -252.9
     - -151.8 / -67.5
   * - hold WNS before / after repair
     - -4.6 / +19.9
     - -30.8 / +2.8
   * - overflow
     - 0
     -
   * - hold buffers
     - 745 cells, 0.77% of standard-cell area
     -

The reset fan-out that missed by 73.4 ps at SS in trial C no longer appears: the worst path from a reset register, ``rst_egress`` into ``u_uplane_tx/serial``, has -2.6 ps. Setup is set by three func-mode port paths from lane 7's scan output to ``scan_out`` at the die's left edge::

    -252.9  top -> top  u_lane7/scan_core_out[2] -> scan_out[2]
    -237.3  top -> top  u_lane7/scan_core_out[0] -> scan_out[0]
    -174.3  top -> top  u_lane7/scan_core_out[1] -> scan_out[1]
     -10.2  u_uplane_tx -> u_uplane_tx  u_uplane_tx/request -> u_uplane_tx/read_row[2]
      -2.6  top -> u_uplane_tx  rst_egress -> u_uplane_tx/serial[60]

The scan-out ports carry no function in func mode, but the func-mode constraints give them the 20 ps budget of main (300 ps at a1bf9e4, where the same path missed by 89.5 ps), and lane 7 stands about 560 um from those pins. Either the lanes' chains end nearer the pins or func mode states, with its reason, what the scan-out ports must meet; neither has been done. The internal paths are within 11 ps of closing at global route, where the clean run's detailed route gained 20 to 45 ps over global route.
