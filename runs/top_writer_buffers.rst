=====================================================
Top: the placer's buffers follow their bin writer
=====================================================

The cause of the routed setup miss of ac787b2
=============================================

The routed top of ac787b2 missed setup by 100.1 ps at SS on bin writer 6's ``stage_beat[30]`` to ``beat_q[3]`` (``runs/top_route_ac787b2.rst``). The fan-out of the path's inverter ``g_bin[6].u_bin_writer/_0645_`` (its only load is ``beat_q[3]``'s D pin, 1 um away), read from each stage's database of ac787b2 with a script that walks buffers and inverters to their loads::

    place         _0645_ (301.2,500.4) -> place7930 BUFx3 (412.7,324.9) -> beat_q[3]/D (302.0,502.9)
    global route  _0645_ -> wire13186 (308.0,448.1) -> wire13185 (372.5,324.9) -> place7930 (412.7,324.9)
                  -> wire13172 (389.0,324.7) -> wire13171 (308.0,430.5) -> beat_q[3]/D (301.4,502.9)

The buffer ``place7930`` already stood 110 um right of and 175 um below both of its pins after the placement stage; the global route's repair then broke its two long wires with four more buffers. The buffer comes from the timing-driven global placement (``place`` names, ``GPL-0107``: 180 um2 of buffers kept). The global placement stage then pulls every bin-writer cell into its writer's column (``global_place.tcl``), by the cells' hierarchical names. The placer's buffers carry no writer's name, so they stayed where the spread placement had put them.

The same script, counting the ``place`` buffers of ac787b2's global placement: 1,216 in all, 411 of them joined to one writer's cells alone, and 318 of those with a pin over 50 um away (up to 159 um). The other routed misses of ac787b2 are in bin writers 6 and 7 as well (-29.5, -17.9 and -15.6 ps, read from ``route.odb`` and ``route.spef`` of ac787b2 in OpenSTA at SS), beside the ``rst_egress`` fan-out into ``u_uplane_tx/serial`` (-13.2 ps).

The fix
=======

After the bin-writer cells move, each buffer or inverter whose nets join only one writer's cells and other such buffers (no port, no second writer, no other logic) moves to the mean position of the cells it joins, in three passes so that chains settle. On ac787b2's global placement, read in a scratch session with the code of the stage::

    worst setup at placement (estimate)   -62.4 ps before, +45.8 ps after
    pass 1: 593 of 593 writer buffers moved, farthest 263.6 um
    pass 2: 176 moved, farthest 62.2 um
    pass 3: 170 moved, farthest 10.4 um

The placement stage's detailed placement then legalizes them with the writers' cells. The flow's own global placement log on the signed-off lane's views gives the same counts and +45.78 ps.

Main's top of fd5d648 on the signed-off lane
============================================

``make final-top`` from the global placement (the lane's Liberty of the signed-off lane, and this stage's change), 11 threads. The flow's own reports, slow and fast corners loaded, placement parasitics up to the tree and global-route parasitics after:

.. list-table::
   :header-rows: 1

   * - stage
     - ac787b2: setup WNS / TNS at SS, hold WNS at FF
     - this run
   * - placement
     - -162.3 / -560.0 ps, +4.4 ps
     - +24.3 / 0 ps, +4.4 ps
   * - clock tree (before the skew stage)
     - -198.5 / -701.6 ps, -101.9 ps
     - -1.3 / -1.3 ps, -101.9 ps
   * - skew stage
     - not kept
     - +8.4 / 0 ps, +3.9 ps
   * - global route, before repair
     - not kept
     - -74.4 / -475.7 ps, -8.7 ps
   * - global route, after two repair rounds
     - -10.1 / -38.5 ps, +3.5 ps
     - -8.6 / -33.7 ps, +4.2 ps

No overflow on any layer after the global route (668,894 um of wire). The remaining misses at global route are all on the ``rst_egress`` fan-out into ``u_uplane_tx/serial`` (seven endpoints, -8.6 to -2.1 ps), where the reset reaches a 99-load enable net driven by one BUFx24; no bin-writer path is among the 40 worst. One pin, ``u_cfg_bridge/_0914_/Y``, is over the slew limit (338.9 ps against 320 ps). Hold buffers 716 (0.74% of standard-cell area), SLVT 1.7% of cells.
