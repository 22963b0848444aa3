=========================================================
Main's top of fd5d648 on the signed-off lane: route, ECO
=========================================================

``make final-top`` at 11 threads from the global placement of fd5d648 (``runs/top_writer_buffers.rst``), on the lane that signed off with ``--record`` (``runs/lane_signoff_27e1f2d.txt``; main's lane build holds that run's databases, views and GDS). Figures are the flow's own unless a sign-off run is named.

Detailed route
==============

``route.tcl`` took 1 h 12 min (elapsed, from the router's own line) beside CI, and ended with no violation and no antenna violation: 574,200 um of wire and 548,660 vias. The violation count by iteration::

    19689 3329 2359 379 84 16 4 3 0

On the flow's extraction (``route.spef``, slow and fast corners loaded), as the ECO stage read it::

    slow  setup wns     -4.1 tns     -4.1  hold wns    1.7 tns     0.0
    fast  setup wns    319.6 tns      0.0  hold wns  -13.0 tns   -47.8
    electrical violations 37

against -100.1 ps setup (TNS -215.2 ps) and 64 electrical violations on ac787b2 (``runs/top_route_ac787b2.rst``). No bin-writer path misses.

First ECO and final stage
=========================

The ECO of fd5d648's flow buffered the routed-slew loads of 8 nets, repaired setup and hold and rerouted 316 nets in 33 min. The final stage then read setup +18.7 ps at SS and hold +5.1 ps at FF, with two pins over the 320 ps slew limit::

    eco_slew_213842/A        362.4 ps   a buffer 107 um from its driver, a scan register's QN at 307 ps
    u_cfg_bridge/_0914_/Y    357.1 ps   the driver itself over the limit; no load was

A sign-off trial on a copy of that final layout (``signoff run ... -D top_dir=<copy> --only drc,routing,lvs,parasitics,slack,clocks,electrical,levels,ir,grid,macros,placement --out build/signoff/top_try -j 4``) found those two pins in ``electrical``, and in ``clocks`` the clock-pin slew of the MAC reset synchroniser's two registers, 72.1 ps at TT against 60 ps (74.1 ps at SS). Those registers stand at the left edge beside their reset port, 124 um from the repeater ``wire13050`` that the tree's repair had put on their leaf net. ``slack``, ``parasitics``, ``lvs``, ``placement``, ``grid`` and ``macros`` passed there, and their pending rows of 0921733 were removed.

Two changes followed, and the ECO stage was run again from the routed database:

- ``flow/lib/eco.tcl``: a net whose driver is over the slew limit on routed wire, or within a tenth of it, gets its buffer beside the driver for all its loads; a net with only loads over the limit is buffered beside them as before. The lane's one such net (``net3660``, driver at 63.6 ps, read from the lane's ``route.odb`` and ``route.spef``) takes the old branch, so the signed-off lane's ECO is what this code gives.
- ``flow/fhgw_top/eco_hook.tcl``: register clock pins over 60 ps at the slow corner get a clock buffer beside them.

ECO of 25d65af and final stage
==============================

The ECO stage, run again from the same routed database with both changes (``make final-top``, 11 threads)::

    9 buffers for pins over the slew limit on routed wire, 4 of them beside the driver
    eco hook: 2 register clock pins of net13050 over 60.0 ps, buffered at 2.1 345.6
    320 nets rerouted, 0 rerouted again for pin access
    16 register clock pins moved to a nearer leaf

Its detailed route ended with no violation. The final stage (fillers, extraction, both corners loaded)::

    slow  setup wns     18.7 tns      0.0  hold wns   25.6 tns   0.0
    fast  setup wns    334.2 tns      0.0  hold wns    5.1 tns   0.0

with no pin over the slew, capacitance or fanout limits in the flow's report; 361,388 instances with fillers, 9,247 flops, hold buffers 824 (0.85% of standard-cell area), SLVT 1.0% of cells. The layout picture is ``runs/img/fhgw_top_final.png``.

The VSS drop
============

The trial's ``ir`` check put the worst VSS drop, 21.3 mV (3.04% against 2%), at ``clkbuf_2_3_0_core_clk_bins_west`` (159.1, 558.4 um); VDD passed. Its worst 25 cells all sit on the row at y = 558.36 um, most between x = 150 and 166 um, with the bins' upper clock buffers ``clkbuf_2_3_0`` and ``clkbuf_2_2_0`` of ``core_clk_bins_west``, ``clkbuf_0`` of the same tree and ``clkbuf_2_3__f`` of ``core_clk_bins_east`` (each a BUFx16f SLVT). Read from the final database: that row lies in the 8.88 um channel between the lower row of bin buffers (y 466.56 to 550.56 um) and the upper one (y 559.44 to 643.44 um). The core grid's M5 straps are cut over each macro and its halo, so inside the channel they cross the rails only in the gaps between macro columns (VSS at x = 173.04 and 216.24 um, none between 136.6 and 169.8 um). The rail there is fed from its ends across a whole macro's width, and it carries the trees' largest buffers. The drop was 1.71% on 0921733, whose trees were RVT and stood elsewhere. Not fixed in this session; the fix belongs in the floorplan (straps or a placement blockage for clock buffers in that channel), which reruns the top from its floorplan.

Of the 82 cells over 14 mV in the trial's VSS drop file (``ir/VSS.voltage.csv``), 67 stand on that channel row (y = 558.36 um) and 15 on the row at y = 631.80 um between x = 176.5 and 179.5 um, in the 10.8 um gap between bin buffers 2 and 3, where the gap's one VSS strap (x = 173.04 um) is up to 6.5 um away along the rail and the register tree's leaf buffer ``clkbuf_leaf_31_core_clk_bins_west`` (16.8 mV) stands at the row's end. Both spots are SLVT clock buffers at the end of a long run of rail, so a fix has to cover the gaps as well as the channel: straps over the channel and a denser pitch in the gaps, or clock buffers kept beside a strap. Neither was tried here.
