=====================
Lane floorplan study
=====================

Each lane holds eight macros. Every carrier has one ``fakeram_256x64`` for the correlator history and three ``fakeram_256x128`` banks for the sample buffer. A 256x128 is 16.72 um wide and 84 um tall and has all of its pins on the left edge (M4), so a carrier's four macros stack into a column about 295 um tall. The two columns are mirrored so that their pin edges face a central column of standard cells that holds the engine. The left column is placed ``MY`` and the right one ``R0``. The 256x64 sits at the bottom of its column, next to the CPRI pins and the correlator.

The outline height follows from the macro column and the strips of logic above and below it. The width follows from the starting utilization of 53%, which is the standard-cell area at floorplan (scan flops included) over the core area less the macro area. Every macro has a keep-out of 1.08 um, and its position is on the site grid in x and on a 2.16 um grid in y, so that its M4 pins fall on the M4 tracks.

Shapes
======

Three shapes of this plan were placed from the same netlist, built from the RTL of the time of the study (42,387 cells after synthesis, 5,888 um2 of standard cells after the scan-flop swap). The shape is chosen by ``LANE_SHAPE`` and built by ``make study-lane``.

.. list-table::
   :header-rows: 1

   * - shape
     - logic strips
     - outline (um)
     - between the columns (um)
   * - ``plan``
     - 8.64 um above the columns
     - 68.36 x 308.88
     - 34.9
   * - ``split``
     - 6.48 um above and below the columns
     - 67.39 x 313.20
     - 33.9
   * - ``inset``
     - 6.48 um above, 5.18 um outside each column
     - 68.80 x 306.72
     - 25.0

Results
=======

All three were run through global placement, electrical and timing repair and detailed placement with the same settings. Congestion was judged by a global route of the placed database, timing at the slow corner for setup and the fast corner for hold, with ideal clocks, scan flops, OCV and uncertainty in.

.. list-table::
   :header-rows: 1

   * - shape
     - starting utilization
     - setup WNS (ps)
     - hold WNS (ps)
     - placed cells
     - route overflow
     - M3 usage
     - wire length (um)
   * - ``plan``
     - 52.87%
     - +27.1
     - +9.1
     - 41,661
     - 0
     - 49.4%
     - 354,718
   * - ``split``
     - 52.90%
     - +20.7
     - +9.8
     - 41,672
     - 0
     - 51.9%
     - 355,699
   * - ``inset``
     - 52.95%
     - +30.7
     - +6.6
     - 41,847
     - 0
     - 51.6%
     - 388,556

No shape overflows. The global router needed one extra iteration on each to clear its first pass, and M3, the vertical layer next to the cell pins, is the busiest layer on all three. The macros block M1 to M4 over 47% of the lane.

.. list-table::
   :header-rows: 0

   * - .. image:: img/fhgw_lane_plan.png
          :width: 180
     - .. image:: img/fhgw_lane_split.png
          :width: 180
     - .. image:: img/fhgw_lane_inset.png
          :width: 180
   * - ``plan``
     - ``split``
     - ``inset``

The pictures show cell outlines (grey), the macros' M4 pins and supply stripes, and the M5 supply stripes of the lane grid. They are made by ``make study-lane``.

Choice
======

The ``plan`` shape is kept. It has the shortest wire and no overflow, and it meets setup with 27 ps to spare. Splitting the logic strip gains nothing, because the CPRI receiver is small and the engine stays in the central column, and its setup margin is 6.4 ps lower. The ``inset`` shape has the best setup slack, but its strips outside the columns are only 4.1 um wide. Cells placed there reach the engine across the macros on M5 and M6 (M6 usage 6.4% against none in the other shapes), which adds 9.5% of wire and 186 cells, and the fast-corner hold margin falls to 6.6 ps.

The worst setup paths of every shape run from the correlator to the timing loop of the same carrier (``g_carrier[N].u_corr`` to ``g_carrier[N].u_loop``). The worst hold paths end at macro write-data pins, in the sample buffer's banks for ``plan`` and ``split`` and in the correlator history for ``inset``.

Top outline
===========

OpenROAD here accepts a polygonal die. ``initialize_floorplan -die_area`` and ``-core_area`` take the six corners of the L, the rows are cut to it, and tap cells, the power grid, pin placement on the notch edges, global and detailed placement all ran on it. The top therefore uses the L itself rather than a rectangle with a blockage over the MAC's quarter.

Not checked
===========

The study stops at placement. Clock tree, detailed routing and extraction were not run, so hold and setup margins rest on ideal clocks and placement parasitics, and the fakeram timing is the kit's single view for all corners, so the macro paths are estimates. Congestion is FastRoute's estimate. The RTL was still changing, so the shapes should be compared with one another rather than with later runs.
