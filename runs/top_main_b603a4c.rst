===============================================================
Main's top of b603a4c: rebuilt from the floorplan with the grid
===============================================================

``make final-top`` at 11 threads from the floorplan, with the power grid of ``runs/top_ir_channel.rst`` and, for its ECO stage, the hook of a549f29 and bd77eda (``runs/top_eco_balance.rst``). The lane is the signed-off one (``runs/lane_signoff_27e1f2d.txt``). Figures are the flow's own.

Floorplan to global route
=========================

Floorplan 12 min, global placement 20 min, placement 6 min, clock trees 15 min, skew stage 6 min and global route 12 min, from 10:50 to 12:01. The clock stage's measurement route gave the lane pins at 272.4 to 274.2 ps at SS, as on fd5d648. The stages' own reports, slow and fast corners loaded:

.. list-table::
   :header-rows: 1

   * - stage
     - fd5d648: setup WNS at SS / hold WNS at FF
     - b603a4c
   * - placement
     - +24.3 / n/a
     - +24.0 / +4.1 ps
   * - skew stage
     - n/a
     - +4.9 / +2.4 ps
   * - global route, before repair
     - n/a
     - -55.9 / -1.7 ps
   * - global route, after repair
     - -8.6 ps / n/a
     - +3.2 / +4.7 ps, no overflow

Detailed route
==============

The router's violation count by iteration::

    fd5d648  19689 3329 2359 379 84 16 4 3 0
    b603a4c  21552 4300 3288 827 621 489 386 359 311 285 221 110 41 25 25 25 4 4 4 4 4
             3 3 3 3 3 3 3 3 3 2 2 2 1 1 1 1 1 1 1 1

The first run ended in 1 h 12 min. This one had one violation left after 3 h 44 min, in its 43rd iteration. All 221 markers of the 10th iteration's report lie in one 20 um square at x 210 to 217 um, y 430 to 434 um, below bin buffers 1 and 4, where the bin writers' nets cross between the columns. The last ones are spacing markers and a short between bin-writer nets and the straps at x 216.24 (VSS) and 216.43 um (VDD)::

    Metal Spacing  g_bin[2].u_bin_writer/_0390_  VDD  (216.537, 431.713) M3
    Metal Spacing  g_bin[0].u_bin_writer/_0544_  VDD  (216.440, 433.902) M4
    Metal Spacing  g_bin[3].u_bin_writer/_0048_  VSS  (216.248, 434.136) M4
    Short          g_bin[1].u_bin_writer/_0039_  VSS  (216.248, 434.160) M4

Those straps belong to the first set. The second set adds a pair at 220.64 um, 4.4 um away, with its via stack down to the rails at every row, and the corridor between the two pairs is where the 10th iteration's markers stood. The extra set costs routing where the bin writers' nets are densest, which the first floorplan did not. A later floorplan can keep the second set off that region, for example by placing it only in the three gaps and the channel between the bin buffers, where the drop was.

The router was stopped in its 46th iteration, 4 h 20 min in, with the one marker left. Its stubborn-tile iterations had grown to 25 to 40 minutes each, and the stage saves nothing before its end. The grid was changed instead (9468ca2, ``runs/top_ir_channel.rst``) and the top rebuilt from its floorplan. The ECO stage now removes the wires of nets left at a violation, so that they are drawn afresh (bd77eda), for a route that ends with a few.
