=========================================
Top: VSS drop in the bin buffers' channel
=========================================

Cause
=====

The top's sign-off of 25d65af failed ``ir`` on VSS only (``runs/top_signoff_25d65af.txt``)::

    drop/VSS  3.04 % (at most 2), 21.3 mV at clkbuf_2_3_0_core_clk_bins_west (159.1, 558.4)

The bin buffers stand in two rows of four, with an 8.88 um channel between the rows (y 550.56 to 559.44 um) and gaps of 8.6 to 10.9 um between the columns. The cell named above is a BUFx16f (SLVT) of the bins' clock tree in the channel's top row, 558.09 to 558.36 um. Its VSS rail is the channel's top M2 rail at 558.36 um, which is also the edge of the bin buffers' macro grid (the placement halo, 1.08 um). Read from the floorplan database of 25d65af, the core grid's M5 straps in the channel ran from 551.86 to 557.84 um on VSS and to 558.11 um on VDD. pdngen puts no via across a grid's edge, so the top VSS rail took no strap between x 136.6 and 169.8 um and was fed from the gaps at its ends through 0.018 um rails. 67 of the 82 cells over 14 mV stood on that row. The other 15 stood around a leaf clock buffer at the right end of the gap between bin buffers 2 and 3 (x 176 to 179.5 um). That gap's rails run from 170.9 to 179.55 um, and their only strap pair was at 173.1 um.

Fix
===

Two changes in the top's floorplan (``flow/fhgw_top/floorplan.tcl``):

- The bin buffers' macro grid takes half the placement halo (0.54 um). The core grid then reaches the rows' outer rails at the halo's edge. The macro grid's own M5 and M6 straps lie over the macros and do not move.
- A second set of core M5 straps, 4.4 um on from the first. Each gap between columns now holds two pairs (173.1 and 177.5 um in the gap named above) and the channel a pair every 5.4 um on average. The added straps take 3.6% of M5 over the top's own rows.

The floorplan stage, run alone on 25d65af's netlist, gives VSS vias at 558.36 um at every strap of the channel, and M5 stubs there from 551.86 to 558.38 um.

Trial
=====

The power grid of 25d65af's final database was deleted and built again with the new floorplan's commands, on an otherwise unchanged routed database. The new straps cross signal wires there, which the drop analysis does not judge. ``signoff run signoff/fhgw_top.toml --only ir`` on that database (``-D top_dir`` on a folder with it, 40 min at 3 jobs)::

    drop/VDD  pass  1.086 % (at most 2), 7.6 mV at clkbuf_leaf_5_core_clk_bins_east (258.282, 604.53)
    drop/VSS  pass  0.99343 % (at most 2), 6.95 mV at clkbuf_2_0_0_core_clk_bins_west (178.848, 537.3)

.. list-table::
   :header-rows: 1

   * - 
     - 25d65af sign-off
     - same placement, new grid
   * - VDD
     - passes
     - 1.09% (7.6 mV)
   * - VSS
     - 3.04% (21.3 mV)
     - 0.99% (6.95 mV)

The trial judges the grid and not a layout, since its straps short signal wires.

The layout rebuilt with this grid (b603a4c) did not finish its detailed route: its last markers stood beside the straps below the bin buffers, where the second set narrows the bin writers' corridor (``runs/top_main_b603a4c.rst``). The grid was changed again at 9468ca2. The second set is dropped, and the one set moves from an offset of 0.3 um to 2.3 um. The bin-buffer columns stand 43.0 um apart, four strap pitches, so one pair now stands near the middle of each gap (175.2, 218.4 and 261.6 um against gap centres of 175.2, 218.2 and 261.2 um). The macro grid keeps half the halo. The same trial on 25d65af's final database::

    drop/VDD  pass  1.4837 % (at most 2), 10.4 mV at clkbuf_2_0_0_core_clk_bins_west (178.848, 537.03)
    drop/VSS  pass  1.7527 % (at most 2), 12.3 mV at clkbuf_leaf_31_core_clk_bins_west (178.362, 631.8)

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - M5 straps
   * - 25d65af (sign-off)
     - passes
     - 3.04%
     - one set, offset 0.3 um
   * - b603a4c (trial)
     - 1.09%
     - 0.99%
     - two sets, 0.3 and 4.7 um
   * - 9468ca2 (trial)
     - 1.48%
     - 1.75%
     - one set, offset 2.3 um

The worst VSS cell is still the leaf clock buffer at the right end of the gap between bin buffers 2 and 3, now 3 um from its strap, so the margin is 0.25% of supply. A placement that puts a larger clock buffer at a gap's end could cross the limit, and the rebuilt layout's sign-off judges that.
