==========================================================
Hand-off views and skew table on the clean run of a1bf9e4
==========================================================

The hand-off targets of a8e1316 and the skew table of 10fa9b9 were tried on the final databases of the clean run of a1bf9e4 (``/var/cache/fhgw-release``), the only routed top so far. That folder was only read. The sessions ran at 3 threads beside other work on the machine.

Skew table
==========

``make -j3 skew-table LANE=/var/cache/fhgw-release/build/flow/fhgw_lane TOP=/var/cache/fhgw-release/build/flow/fhgw_top SKEW_RUN="the clean run of a1bf9e4"`` read the two final layouts in place and wrote the committed page Skew schedule in 3 min 14 s (six sessions, one a level and corner). Run again, it wrote the same page. With ``LANE`` pointing at a missing folder the session stopped on ``missing /nonexistent/final.odb`` and make failed.

The page shows that ``onehot_early``, added to the top's schedule after that run, has no tap cell in its layout, and that the top's ``sram_early`` taps, meant to clock the bin buffers 60 ps early, left two of them 35 ps early, four near the mean and two 15 ps late at SS.

Views
=====

The lane's ``final.odb``, ``final.spef``, ``final.v``, ``final.gds``, ``final.def`` and ``final.png`` and the top's ``final.odb``, ``final.spef``, ``final.v`` and ``final.gds`` were copied into this worktree's build folder. ``make views -o build/flow/fhgw_lane/final.odb -o build/flow/fhgw_top/final.odb FLOW_THREADS=3`` then built both levels' views in 12 min 31 s, without rebuilding the copied layouts.

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - lane LEF and Liberty
     - identical, byte for byte, to those of the clean run
   * - top LEF
     - 630.72 by 652.32 um, 518 pins, each obstruction cut into two rectangles that leave the notch from (315.36, 326.16) free
   * - top Liberty, ``core_clk`` minimum clock-tree path
     - 272.5 ps at SS, 219.5 ps at TT, 190.0 ps at FF
   * - mode SDCs
     - written at SS from this worktree's constraints (so the func-mode scan budget is main's 20 ps), with the reference pins of the mean-arrival budgets named and the clock ports' driving cell kept
   * - folders
     - 288 MB for the lane, 456 MB for the top, most of it GDS and the three SPEF copies

A session with the top's func SDC and the dropping of the clock ports' driving cell in place wrote an SDC with 54 of the 56 driving cells, none on a clock port.

Read-back
=========

``make views-readback FLOW_THREADS=3`` read every view back in 5 min 22 s and ended ``views-readback: every view of both levels read back``.

.. list-table::
   :header-rows: 1

   * - view
     - lane
     - top
   * - LEF
     - 68.796 by 308.880 um, 100 pins
     - 630.720 by 652.320 um, 518 pins
   * - Liberty, each corner
     - ``fhgw_lane`` with 108 pins
     - ``fhgw_top`` with 543 pins
   * - netlist
     - linked, 44,454 instances
     - linked against the lane's views, 47,338 instances
   * - SPEF, each corner
     - every loaded driver annotated
     - every loaded driver annotated
   * - SDC, func and shift
     - 2 clocks
     - 11 clocks
   * - GDS
     - cell ``fhgw_lane``, 68.796 by 308.880 um, 163 cells, 37 layers with shapes
     - cell ``fhgw_top``, 630.762 by 652.320 um, 222 cells, 45 layers with shapes

The top's GDS is 0.042 um wider than its outline on the left, where the LEF's obstructions start at -0.042 um too.

Read-back on a bad view
=======================

A copy of the lane's views with ``fhgw_lane.lef`` cut to its first 15,000 bytes was read back with ``make views-readback LANE_HANDOFF=build/views_bad/lane READBACK_LOGS=build/views_bad/logs``. Every session stopped on the LEF, the top's too, since they read the lane's LEF for the top's netlist, and make failed with exit 2::

    [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file build/views_bad/lane/fhgw_lane.lef at line 798, on token ;.
    [ERROR ODB-0292] LEF data from build/views_bad/lane/fhgw_lane.lef is discarded due to errors
    Error: readback.tcl, 35 ODB-0292
    views-readback: FAIL on lane:views lane:func lane:shift top:views top:func top:shift

The GDS reader failed the same way on the lane's GDS cut to 20 MB and on a missing file::

    readback: build/views_bad/truncated.gds: unreadable: Unexpected end-of-file (position=19999998, record number=2222987, cell=fhgw_lane), in file: build/views_bad/truncated.gds in Layout.read
    readback: build/views_bad/missing.gds: unreadable: Unable to open file: /var/cache/wt-build/handoff/views_bad//missing.gds (errno=2) in Layout.read

Not done here
=============

``make signoff`` was not run with its new views step, which needs a whole clean run. The views of a routed top of main's flow do not exist yet.
