run,commit,level,stage reached,setup WNS slow (ps),setup TNS slow (ps),hold WNS fast (ps),route overflow,DRC count,cell area at floorplan (um2),record
lane-study-plan,working tree before 9364d1e,fhgw_lane,detailed placement,27.1,0,9.1,0,not routed,5888,runs/floorplan_study.rst
lane-study-split,working tree before 9364d1e,fhgw_lane,detailed placement,20.7,0,9.8,0,not routed,5888,runs/floorplan_study.rst
lane-study-inset,working tree before 9364d1e,fhgw_lane,detailed placement,30.7,0,6.6,0,not routed,5888,runs/floorplan_study.rst
lane-ci,9364d1e,fhgw_lane,detailed placement,27.1,0,9.1,not judged,not routed,5888,make ci from a clean checkout
top-place,working tree before 9364d1e,fhgw_top,detailed placement,16.5,0,4.5,not judged,not routed,not recorded,README.md
lane-hier-by-size,working tree before 9364d1e,fhgw_lane,detailed placement,19.0,0,9.4,not judged,not routed,6185,"every module above 2,000 gates kept: a tie cell drove 1,136 constant inputs of the engine's compressors (1,463 slew misses), so only the units are kept now"
top-first,working tree before 9364d1e,fhgw_top,global placement,-4011.7,-1088249,not judged,not judged,not routed,not recorded,"apb_presetn held to its 5.0 ns budget and to the 1.0 ns reset bound at once, scan_en timed at the functional period; both fixed in the top SDC"
top-place-channels-open,working tree before 9364d1e,fhgw_top,detailed placement,16.5,0,4.5,120 (M2),not routed,6171,"repair buffers in the channels between lanes, one net crossing lane 4 where the top has no horizontal layer; the channels between lanes are now blocked"
top-place-channels-closed,working tree after ad41bd6,fhgw_top,detailed placement,36.8,0,4.4,0,not routed,6171,rows removed and placement blocked in the channels between lanes; 56 slew misses on untimed scan links whose buffers left the channels (runs/floorplan_study.rst)
top-place-end-channels,0b501a6,fhgw_top,detailed placement,-128.7,-388.5,-7.2,0,not routed,not recorded,rows kept in the two end channels and the CPRI scan pins moved under their lanes: slew misses from 56 (984 ps) to 9 (672 ps); runs/floorplan_study.rst
top-skew,0b501a6,fhgw_top,clock tree and repair,-287.5,-538.2,3.4,not judged,not routed,not recorded,trunk to the middle of the row and equal branches (seven buffers) to every lane pin; 722 hold buffers
top-global-route,0b501a6,fhgw_top,global route,-368.0,-2064.4,-1.9,0,not routed,not recorded,"no overflow with no layer adjustment and the double-width rule on trunk and branches only; channel above lanes 4 to 7: M2 59 of 240 tracks, M4 79 of 180, M6 35 of 135; one bin-buffer register above lane 6 gives the setup miss"
lane-route,0b501a6,fhgw_lane,detailed route and final,29.1,0,-0.1,0,0,5888,runs/lane_route.rst
lane-signoff,dc9b6d9,fhgw_lane,sign-off,29.1,0,-0.1,0,0 (drc passes),5888,"SIGNOFF FAIL: slack, electrical, rtl, record; runs/lane_signoff.txt"
lane-eco,974d1fa,fhgw_lane,ECO and final,29.5,0,9.9,0,0,5888,"131 hold and 2 slew buffers, 263 nets rerouted to 0 markers; sign-off slack and electrical pass (runs/lane_route.rst, runs/lane_signoff_eco.txt)"
top-route,974d1fa,fhgw_top,detailed route and final,-226.6,-2896.5,-239.7,0,3,not recorded,"routed against the lane's placement abstract, no ECO; sign-off fails grid, gatesim, macros, parasitics, electrical, slack, clocks, sdc, lvs, routing (runs/top_route.rst, runs/top_signoff.txt)"
lane-rebuild-route,3e4e670,fhgw_lane,detailed route,34.2,0,2.9,0,0,not recorded,rebuilt from synthesis with flops named after their registers; 28 slew misses left for the ECO (runs/lane_rebuild.rst)
lane-rebuild-signoff,3e4e670,fhgw_lane,sign-off,34.2,0,7.5,0,0 (drc passes),not recorded,"24 checks pass; crossings (old register names), clocks (one pin 86 ps at TT), stale mutants and record rows fail; rtl open at 174 registers (runs/lane_signoff_rebuild.txt)"
lane-rebuild-eco,89c5be0,fhgw_lane,ECO and final,34.2,0,7.5,0,0,not recorded,"115 hold and 2 slew buffers, five clock pins moved to a nearer leaf, 241 nets rerouted to 0 markers (runs/lane_rebuild.rst)"
top-rebuild-place,06c61e2,fhgw_top,detailed placement,11.8,0,-5.1,not judged,not routed,not recorded,"against the routed lane's views; writer cells moved into their columns after global placement, from -457.8 ps (runs/top_rebuild.rst)"
top-rebuild-global-route,89c5be0,fhgw_top,global route,-5.9,-31.9,-1.2,0,not routed,not recorded,"2,583 hold buffers; lanes' registers at 582 ps, top registers up to 707 ps and 240 ps of skew at SS (runs/top_rebuild.rst)"
top-rebuild-route,89c5be0,fhgw_top,detailed route and final (no ECO),-41.7,-487.0,-21.3,0,0,not recorded,"59 minutes of detailed route to 0 markers; the ECO was left out of this pass for time, so final.odb is the routed database with fill (runs/top_rebuild.rst)"
top-rebuild-signoff,c0d0f2e,fhgw_top,sign-off (drc not finished),-123 (func scan path),not recorded,-20.7,0,not finished,not recorded,"no verdict: drc at 146 of 845 windows when the session ended; electrical, slack, clocks, ir and rtl miss, the rest pass (runs/top_signoff_rebuild.txt)"
top-tree-repair-global-route,a1bf9e4,fhgw_top,global route,-175.5,-607.7,-1.8,0,not routed,not recorded,"register tree built with long-wire repair: top registers up to 631.2 ps at SS (from 707.3), trunk branches uneven by 24 ps; 1,744 hold buffers; worst setup on func-mode scan-out paths (runs/top_clock_repair.rst)"
top-trunk-dont-touch,299efd9,fhgw_top,clock tree (stopped),not reached,not reached,not reached,not reached,not routed,not recorded,RSZ-3006 on clock_trunk_1_net: the long-wire repair stops on dont_touch trunk nets; reverted (runs/top_clock_repair.rst)
top-eco-trial,89c5be0 with 06360d0 constraints,fhgw_top,ECO and final,-38.5,-154.7,-4.6,0,0,not recorded,"first run of the top's ECO stage on a copy of the routed top: 242 slew and 213 hold buffers, 823 nets rerouted in 70 minutes; leaf-input clock slews remain (runs/top_clock_repair.rst)"
top-trunk-level-global-route,6160a8d,fhgw_top,global route,-8.5,-117.9,-9.1,0,not routed,not recorded,"repair buffers taken off the trunk: lane pins 297.6 to 299.2 ps at SS; top registers 459.1 to 637.3 ps, block skew 178.2 ps; func scan ports at no external budget; 1,958 hold buffers (runs/top_clock_repair.rst)"
release-a1bf9e4-lane,a1bf9e4,fhgw_lane,sign-off (clean make signoff),15.2,0,2.6,0,0,not recorded,"clean clone: SIGNOFF FAIL, 26 pass, rtl open at 3 registers and 24 macro inputs, record stale; lane checks all pass (runs/release.rst, runs/lane_signoff_release.txt)"
release-a1bf9e4-top-global-route,a1bf9e4,fhgw_top,global route (clean make signoff),-168.2,-510.8,-4.4,0,not routed,not recorded,"func-mode scan-out paths at the 300 ps budget; lane pins 308.4 and 332.6 ps; 1,488 hold buffers; run continuing (runs/release.rst)"
lane-record-a1bf9e4,a1bf9e4,fhgw_lane,sign-off --record on the clean run's lane,15.2,0,2.6,0,0,6216.4,"SIGNOFF OPEN: 27 pass, only rtl open; figures written to runs/signoff.csv (runs/lane_signoff_record.txt)"
release-a1bf9e4-top-final,a1bf9e4,fhgw_top,ECO and final (clean make signoff),-81.9,-225.6,0.1,0,0,not recorded,"detailed route 72 min to 0 violations, ECO 37 min to 0; func scan-out paths at the 300 ps budget, -5.2 ps elsewhere; 1,677 hold buffers; sign-off stopped with the session (runs/release.rst)"
release-a1bf9e4-top-signoff,a1bf9e4,fhgw_top,sign-off and project checks (clean make signoff),-89.5,not recorded,0.1,0,0,not recorded,"SIGNOFF FAIL: 20 pass; routing 23 M4 spacing errors on the trunk rule, levels and record fail, rtl and electrical only on stale rows; ir 4.46%/4.90%, slack -5.2 ps besides the scan budget, port-register skew 89.5 ps open; flat timing -109.2 ps, insertion 713.8 ps, skew 155.4 ps, 310 unlisted offsets (runs/release.rst, runs/top_signoff_release.txt, runs/release_summary.txt)"
top-trial-first-global-route,working tree of 44cdb9b,fhgw_top,global route (stopped in repair),-118.2,-7024.2,-112.3,0,not routed,not recorded,"buffers 100 um apart, moved to their loads, trunk 0.12/0.16 um rule: registers 614.8 to 774.0 ps at SS, lane pins 262.8 to 264.8 ps; GRT-0229 in the incremental pass (runs/top_tree_grid.rst)"
top-trial-A-global-route,working tree of 44cdb9b,fhgw_top,global route (stopped by hand in hold repair),-105.9,-5731.4,-93.5,0,not routed,not recorded,"builder's own tree, trunk 0.12/0.16 um rule; figures before repair (runs/top_tree_grid.rst)"
top-trial-B-global-route,working tree of 44cdb9b,fhgw_top,global route (stopped in repair),-101.5,-5829.7,-89.3,0,not routed,not recorded,"buffers moved to their loads, trunk 0.12/0.16 um rule; GRT-0228 in the incremental pass; figures before repair (runs/top_tree_grid.rst)"
top-trial-C-global-route,b87b28c (flow) on the clean run's lane,fhgw_top,global route,-73.4,-5150.3,-1.4,0,not routed,not recorded,"main's top flow: lane pins 297.1 to 298.8 ps, top registers 485.3/590.7/681.9 ps at SS, block skew 196.5 ps; worst setup on the reset fan-out (runs/top_tree_grid.rst)"
lane-record-57a8717,57a8717 (flow),fhgw_lane,sign-off --record on the lane rebuilt with single-bit flops,4.2,0,9.2,0,0,6243.5,"SIGNOFF OPEN: 27 pass, rtl open on u_cpri_rx.boundary_bfn only; figures written to runs/signoff.csv (runs/lane_signoff_record.txt); project checks: insertion 319.8 ps pass, skew 98.1 ps and offsets 113.0 ps fail (runs/lane_checks_new.txt)"
release2-main,a5e61aa then 9942422 (records only),both,lane ECO and top synthesis when the session stopped; not resumed,not reached,not reached,not reached,not reached,not reached,not recorded,clean make signoff of main; abandoned once the RTL and flow changed (runs/release2.rst)
lane-trial-tap-limit-skew,working tree of 2151630,fhgw_lane,skew stage,7.6,0,7.6,not judged,not routed,not recorded,"skew-stage taps bounded to 40 um from the pin: history macros fed from level-2 nets instead of the root and input nets; sram_early mean -35.8 ps at SS, -15.3 ps at FF on placement parasitics; not on main (README)"
top-trial-D-global-route,working tree of 3fdc4e0,fhgw_top,global route (stopped in repair),-106.5,-5603.6,-57.0,0,not routed,not recorded,main's flow on trial C's placement with the drivers of two far leaf groups moved: GRT-0228 in the incremental pass; figures before repair (runs/top_tree_grid.rst)
lane-rtl-probe-bfn,670f0fe,fhgw_lane,floorplan (synthesized netlist),not judged,not judged,not judged,not judged,not routed,not recorded,"signoff --only rtl on the synthesized lane with the 8-bit BFN: 7 of 7 items pass, boundary_bfn matched (runs/lane_rtl_bfn.rst)"
handoff-views-a1bf9e4,a8e1316 on the clean run of a1bf9e4,both,hand-off views and read-back on copies of the final databases,not judged,not judged,not judged,not judged,not judged,not recorded,runs/handoff_views.rst
top-trial-E-global-route,2515c78 (flow) on a saved placement of main,fhgw_top,global route (stopped in hold repair),-105.9,-5731.4,-93.5,0,not routed,not recorded,"single register tree, wide trunk, balanced on a measurement route: tree 163 ps late, no delay cell; lane pins 263.1 to 265.0 ps, top registers 645.2/673.8/761.2 ps at SS on global-route parasitics; figures before repair (runs/top_clock_gr.rst)"
top-trial-F-global-route,3cbb667 (flow) on a saved placement of main,fhgw_top,global route,-47.9,-476.0,0.6,0,not routed,not recorded,"four register trees by region, wide rule above their leaves: lane pins 263.6 to 265.0 ps, top registers 494.5/512.5/538.5 ps, insertion 565.3 ps, block skew 70.8 ps at SS, 79.7 ps at FF (runs/top_clock_gr.rst)"
top-trial-G-global-route,76d95fc (flow) on a saved placement of main,fhgw_top,global route,-47.8,-397.9,0.6,0,not routed,not recorded,"register trees tapped off the trunk by one buffer: lane pins 262.1 to 263.5 ps, top registers 490.0/513.2/532.2 ps, insertion 563.8 ps, block skew 73.8 ps at SS, 79.7 ps at FF (runs/top_clock_gr.rst)"
top-trial-H-global-route,a7315f0 (flow) on a saved placement of main,fhgw_top,global route,-47.2,-296.6,0.6,0,not routed,not recorded,"register trees' tails 20 ps before the lanes' latest register: lane pins 262.1 to 263.6 ps, top registers 515.4/531.1/549.4 ps, insertion 563.9 ps, block skew 48.5 ps at SS, 69.6 ps at FF against the lanes' latest registers (runs/top_clock_gr.rst)"
top-trial-I-global-route,7dac86c (flow) on a saved placement of main,fhgw_top,global route,-47.2,-296.6,0.6,0,not routed,not recorded,trial H's flow rerun at the commit of its record: the same figures as H (runs/top_clock_gr.rst)
lane-w14-trial,8cbd697 (RTL) with 8afd75e (flow),fhgw_lane,detailed route (ECO stopped on DRT-1231),-0.8,-0.8,13.5,0,0,5744,"14-bit trial lane: 20,816 um2, taps from level-2 nets, route 55.2 min at 8 threads (first-pass violations 12,025 against 14,143); ECO at 20 ps hold margin stopped on a pin without access point (runs/lane_w14_trial.rst)"
lane-record-w14,17ea360 (lane inputs),fhgw_lane,sign-off with --record,6.2,0,12.6,0,0,5757,"SIGNOFF OPEN, 27 pass, mutants 25 of 30 open; die 20,849 um2; checks: insertion 316.1 ps, offsets 56.6 ps pass, skew 85.9 ps at FF fails, hold buffers 8.10% (runs/lane_signoff_record.txt, runs/lane_checks_final.txt)"
top-main-gr-w14,2ced757 (flow and RTL) on the 14-bit lane,fhgw_top,global route,-252.9,-683.1,2.8,0,not routed,not recorded,"main's top on the signed-off 14-bit lane: lane pins 259.7 to 261.1 ps, insertion 544.1 ps, block skew 57.0 ps at SS (68.8 at FF); reset fan-out gone; setup set by func-mode scan-out port paths from lane 7 (runs/top_main_gr.rst)"
lane-skew-tap,laneskew branch (flow/lib/skew_schedule.tcl) on 17ea360's lane inputs,fhgw_lane,final GDS and extracted parasitics,12.5,0,15.0,0,0,5757,"bank 2 of carrier 1 tapped one level above the 40 um bound: lane skew 73.4 ps at FF (85.9 before) passes, insertion 314.0 ps, hold buffers 7.78%; flow slack before the ECO, which changed nothing; whole sign-off not run (runs/lane_skew_tap.rst)"
top-main-0921733,0921733 (flow and RTL) on the 14-bit lane of 17ea360's inputs,fhgw_top,global route,-22.3,-356.9,2.9,0,not routed,not recorded,"core-clock scan ports at the lane row's ends: the scan-out port paths (-252.9 ps at 2ced757) are gone, worst path u_top_regs/take_read fan-out; lane pins 259.2 to 262.4 ps, insertion 558.9 ps, block skew 78.0 ps at SS (69.3 at FF) (runs/top_main_route.rst)"
top-main-0921733-route,0921733,fhgw_top,detailed route (flow extraction),-54.8,-362.0,-64.9,0,0,not recorded,"1 h 28 min at 11 threads to 0 violations (nine M4 Rect Only markers on wide-rule clock nets stood from the 4th to the 40th iteration); hold misses in the bin writers' row_data shift, where the west bin tree arrived up to 150 ps late; wide-rule clock nets extracted at 2 to 5 times the global route's resistance; 273 electrical violations (runs/top_main_route.rst)"
top-main-0921733-final,0921733,fhgw_top,ECO and final (flow extraction),-86.8,-2301.3,-20.6,0,23,not recorded,"ECO: 451 slew buffers, 947 hold buffers, 31 resized; DRT-1231 retry and a second 55-minute route stopping at 23 markers around u_uplane_tx; after the final stage setup -86.8 ps on the u_uplane_tx/serial fan-outs, hold -20.6 ps in bin writers 2 and 3, hold buffers 1.28% (runs/top_main_route.rst)"
top-main-0921733-signoff,0921733,fhgw_top,sign-off without drc (--record),-86.8,-2301.3,-20.6,0,"routing: 3 opens, 236 spacing markers",7216.9 (final cell area),"SIGNOFF FAIL: ir passes (VDD 1.47%, VSS 1.71%), clocks passes, 13 pass; slack, routing, lvs, parasitics, electrical, gatesim and levels miss; project checks: hold buffers 2.01%, SLVT 1.19%, channels pass, flat checks unrun on the open nets (runs/top_signoff_main.txt, runs/top_checks_main.txt)"
top-trunk-m4-min,topndr branch of afec45c (clock-tree stage on 0921733's placement),fhgw_top,clock-tree measurement global route,not reached,not reached,not reached,not reached,not routed,not recorded,"trunk and spines at minimum width with 0.072 um spacing on M4 to M7, LVT buffers: lane pins 390.4 to 394.7 ps at SS, stopped (runs/top_clock_m6.rst)"
top-trunk-m6,topm6 branch,fhgw_top,clock-tree measurement global route,not reached,not reached,not reached,not reached,not routed,not recorded,"clock nets on M6 and M7 at minimum width, LVT buffers: lane pins 313.2 to 315.2 ps, stopped (runs/top_clock_m6.rst)"
top-trunk-inv,topinv branch,fhgw_top,clock-tree measurement global route,not reached,not reached,not reached,not reached,not routed,not recorded,"M6 and M7, SLVT inverter trunk after the port buffer: lane pins 293.6 to 294.7 ps, stopped (runs/top_clock_m6.rst)"
top-trunk-slvt,topslvt branch,fhgw_top,global route,-54.8,-521.7,4.6,0,not routed,not recorded,"M6 and M7, SLVT tree buffers: lane pins 271.9 to 273.4 ps; the incremental reroute after repair stopped with GRT-0228, so two repair rounds each with a whole reroute; insertion 587.6 ps, block skew 108.8 ps at SS (runs/top_clock_m6.rst)"
lane-27e1f2d,27e1f2d,fhgw_lane,final GDS,29.4,0,14.0,0,0,not recorded,"check_arm netlist (41,007 cells), 67.392 by 308.88 um, main's skew stage; route 37 min at 14 threads; 30 slew misses on one routed net that the ECO's repair_design did not see (runs/lane_eco_slew.rst)"
lane-27e1f2d-signoff,27e1f2d,fhgw_lane,sign-off (--record),31.8,0,14.0,0,0,6324.8 (final cell area),"SIGNOFF FAIL: electrical (30 slew misses at 329 ps on net3660's far loads), and the mutants pending row, whose check now passes at 26 of 30; 26 checks pass (runs/lane_eco_slew.rst)"
top-main-ac787b2,ac787b2 on the lane of 27e1f2d,fhgw_top,global route,-10.1,-38.5,3.5,0,not routed,not recorded,"clock on M6 and M7 at minimum width, SLVT trees, two repair rounds with whole reroutes: lane pins 271.2 to 273.8 ps, insertion 544.9 / 432.8 / 396.6 ps and block skew 63.3 / 65.2 / 64.6 ps at SS / TT / FF (runs/top_clock_m6.rst)"
lane-dc1069d-signoff,3584b65 (lane flow of dc1069d),fhgw_lane,sign-off (--record),31.8,0,14.0,0,0,6324.9 (final cell area),"SIGNOFF PASS, 28 checks; lane checks pass: insertion 305.8 ps, skew 74.1 ps at FF, offsets 54.4 ps, hold buffers 8.49%, SLVT 0.26%, utilization 52.90% (runs/lane_signoff_27e1f2d.txt, runs/lane_checks_27e1f2d.txt)"
top-main-ac787b2-route,ac787b2 on the lane of 27e1f2d,fhgw_top,detailed route (flow extraction),-100.1,-215.2,-13.3,0,0,not recorded,1 h 47 min at 11 threads to 0 violations; hold TNS -63.8 ps against -2677.3 ps on 0921733; setup miss on one long-wire path in bin writer 6; 64 electrical violations; ECO running (runs/top_route_ac787b2.rst)
top-main-fd5d648,fd5d648 on the signed-off lane,fhgw_top,global route,-8.6,-33.7,4.2,0,not routed,not recorded,the timing-driven placer's writer buffers follow their writer: setup at placement +24.3 ps (ac787b2: -162.3 ps); remaining misses on the rst_egress fan-out (runs/top_writer_buffers.rst)
top-main-25d65af,25d65af (placement of fd5d648) on the signed-off lane,fhgw_top,final GDS,18.7,0,5.1,0,0,not recorded,"route 1 h 12 min to 0 violations (setup -4.1 ps, hold -13.0 ps on the flow extraction); ECO with driver-side slew buffers and the clock-pin slew hook; no slew, capacitance or fanout miss in the flow report; VSS drop 3.04% in a sign-off trial of the first final layout (runs/top_route_fd5d648.rst)"
top-main-25d65af-signoff,25d65af (placement of fd5d648) on the signed-off lane,fhgw_top,sign-off (--record),18.7,0,5.1,0,0,7088.3 (final cell area),"SIGNOFF OPEN, open only on ir (VSS 3.04% against 2%); 28 checks pass, drc (819 of 4,092 windows) and levels among them; power 537.7 mW (runs/top_signoff_25d65af.txt)"
top-ir-grid-trial,b603a4c grid on 25d65af's final database,fhgw_top,sign-off ir only,not timed,not timed,not timed,0,not judged,not recorded,"power grid rebuilt with b603a4c's floorplan commands on 25d65af's routed database; signoff --only ir: VDD 1.09% (7.6 mV), VSS 0.99% (6.95 mV), against 3.04% VSS before (runs/top_ir_channel.rst)"
top-eco-balance-trial,a549f29 hook on 25d65af's routed database,fhgw_top,ECO hook balance only,-4.1,not recorded,-13.0,0,not routed,not recorded,register trees' means 438.0-468.5 ps moved to 487.1-502.6 ps against the lanes' 498.3 ps with 6 delay cells; lane-input hold -4.3 to +18.2 ps in the view; no repair or routing run (runs/top_eco_balance.rst)
top-main-b603a4c,b603a4c (ECO hook of bd77eda) on the signed-off lane,fhgw_top,detailed route (stopped),3.2,0,4.7,0,1 (46th iteration),not recorded,"rebuilt from the floorplan with the second M5 set and the bin buffers' macro grid at half the halo; global route +3.2 ps SS / +4.7 ps FF, no overflow; the router's markers gathered at the straps at x 216 um below the bin buffers, 1 left when it was stopped after 4 h 20 min (runs/top_main_b603a4c.rst)"
top-ir-grid-trial-2,9468ca2 grid on 25d65af's final database,fhgw_top,sign-off ir only,not timed,not timed,not timed,0,not judged,not recorded,"one M5 set at offset 2.3 um (a pair near each gap's middle) and the half-halo macro grid; signoff --only ir: VDD 1.48% (10.4 mV), VSS 1.75% (12.3 mV) at the leaf clock buffer at the end of the gap between bin buffers 2 and 3 (runs/top_ir_channel.rst)"
top-main-9468ca2,9468ca2 (ECO hook of 4e73ed4) on the signed-off lane,fhgw_top,final,6.0,0,2.3,0,0,7030.1 (final cell area),"rebuilt from the floorplan with one M5 set offset to the gaps' middles and the half-halo macro grid: placement +22.9 ps, skew stage +12.0 ps SS / +3.3 ps FF, global route +4.3 ps SS / +4.4 ps FF after repair (-80.0 / -13.6 ps before), no overflow, 720,782 um; floorplan to global route 16:22 to 17:30 at 11 threads; detailed route (resumed from the saved global route) 1 h 08 min to no violation, +6.0 ps SS / -26.6 ps hold; ECO 41 min with 8 delay cells on the register trees; final +6.0 ps SS / +2.3 ps FF, hold buffers 0.87% by the flow's count (runs/top_main_9468ca2.rst)"
top-main-f81b7a9-signoff,"f81b7a9 (9468ca2 grid, ECO hook of 4e73ed4) on the signed-off lane",fhgw_top,sign-off (--record),6.0,0,2.3,0,0,7030.1 (final cell area),"SIGNOFF PASS, 29 checks, drc (819 of 4,092 windows), ir (VDD and VSS under 2%) and levels among them; power 538.2 mW; project checks: skew 86.2 ps at FF, offsets 66.8 ps, insertion 533.4 ps pass, flat_timing -6.1 ps hold at FF on lane-output paths (runs/top_signoff_f81b7a9.txt, runs/top_checks_f81b7a9.txt)"
top-main-9f88206-eco,9f88206 (ECO hook with topology-chosen lane-output registers) on f81b7a9's routed database,fhgw_top,final (no full sign-off),6.0,0,5.0,0,0,7050.5 (final cell area),"ECO from f81b7a9's route with 20 ps hold uncertainty at the lanes' clock pins and 25 ps at the 296 registers that lane outputs reach: 285 hold buffers; final +6.0 ps SS / +5.0 ps FF on the view; with signoff --only parasitics, flat timing hold -2.6 ps at FF on 4 endpoints (was -6.1 ps, 9), skew 87.4 ps and offsets 67.7 ps pass (runs/top_checks_9f88206.txt, runs/top_main_9468ca2.rst)"
lane-main-5739602-signoff,"ab66617 (reset handshake mend; main at 5739602), clean make signoff",fhgw_lane,sign-off (--record),15.3,0,9.4,0,0,6314.4 (final cell area),"SIGNOFF FAIL on mutants alone: 25 of 30 in the all draw against 26, five survivors equivalent under legal input (runs/lane_mutants_5739602.rst); every other check passes, drc on 44 of 217 windows, ir, lvs, gatesim, crossings; lane flow 18:13 to 19:11 at 14 threads, sign-off 31 min at -j 4; die 20,883 um2, power 55.9 mW; project checks pass: insertion 308.7 ps, skew 72.5 ps, offsets 53.7 ps, hold buffers 7.77% (runs/lane_signoff_5739602.txt, runs/lane_checks_5739602.txt)"
top-main-a04545f-signoff,"ab66617 RTL with the ECO hook of a04545f on the lane of lane-main-5739602-signoff, make signoff",fhgw_top,sign-off (--record),1.2,0,4.0,0,0,6989.7 (final cell area),"SIGNOFF FAIL on electrical (3 pins over the 320 ps slew limit at SS, worst 346.3 ps at u_uplane_tx/eco_slew_4311057/A, buffers of the ECO's routed-slew repair) and levels (the lane's run is OPEN on mutants); every other check passes: drc, ir (VDD 1.66%, VSS 1.71%), lvs, gatesim, crossings, mutants; floorplan to global route 33 min, detailed route 42 min, ECO and final 24 min at 11 threads, sign-off 49 min at -j 13; power 91.0 mW without the lanes, which count only with a passing lane run (runs/top_signoff_a04545f.txt)"
lane-main-e8df8fd-signoff,"e8df8fd (RTL of 1c522c1, flow of 82e4905), make signoff",fhgw_lane,sign-off (--record),14.2,0,1.5,0,0,6325.7 (final cell area),"SIGNOFF PASS, 28 checks: mutants 28 of 30 (all) and 19 of 20 (control) after the RTL lost logic that served no function; slew worst 287 ps; lane flow 01:44 to 02:40 at 14 threads (ECO stage: setup -20.4 ps and hold -2.8 ps before, 26 hold buffers, one routed-slew buffer beside its driver; the new slew stage found no pin over), sign-off 32 min at -j 4; die 20,849 um2, power 55.9 mW (runs/lane_signoff_bffa74b.txt, runs/release4.rst)"
top-main-d00f9e4-signoff,"bffa74b (layout of d00f9e4: RTL of 1c522c1, flow of 82e4905 to d00f9e4) on the lane of lane-main-e8df8fd-signoff, make signoff",fhgw_top,sign-off (--record),12.1,0,2.1,0,0,7024.1 (final cell area),"SIGNOFF FAIL on levels alone, since the top's sign-off started beside the lane's and found no lane run (make signoff ordering, fixed at dffc1d8); every other check passes: slack, electrical (worst slew 318.9 ps, lane inputs at 120 ps), drc, ir (VDD 1.40%, VSS 1.29%), lvs, gatesim, crossings, mutants 27 of 30 and 17 of 20; global route +10.2 ps SS after four rounds, detailed route 42 min to no violation, ECO, slew stage (5 buffers), final hook (4 hold swaps); project checks pass but lane_skew 81.7 ps at FF; flat timing +12.1 ps SS, +1.5 ps FF (runs/top_signoff_bffa74b.txt, runs/release4.rst)"
top-main-d00f9e4-signoff-again,"bffa74b (layout of d00f9e4) on the lane of lane-main-e8df8fd-signoff, signoff run after the lane's run",fhgw_top,sign-off (--record),12.1,0,2.1,0,0,7024.1 (final cell area),"SIGNOFF PASS, 29 checks, levels among them; same layout and figures as top-main-d00f9e4-signoff but power 538.9 mW with each lane counted at 55.94 mW; 43 min at -j 13 (runs/top_signoff_bffa74b_rerun.txt, runs/release4.rst)"
lane-main-4b119a1-signoff,"4b119a1 (built unchanged by bcf91eb), make signoff of bcf91eb from a build folder empty at its first invocation",fhgw_lane,sign-off (--record),6.0,0,10.8,0,0,6311.7 (final cell area),"SIGNOFF PASS, 28 checks; skew stage with pin buffers on banks 0 and 2 of carrier 1; lane skew 68.2 ps at FF (80 ps); mutants 28 of 30 and 19 of 20; IR 0.69%; power 55.9 mW; lane flow 48 min at 14 threads, sign-off 33 min at -j 4 (runs/lane_signoff_bcf91eb.txt, runs/release5.rst)"
top-main-bcf91eb-signoff,"bcf91eb on the lane of lane-main-4b119a1-signoff, make signoff (fourth invocation on the folder)",fhgw_top,sign-off (--record),8.3,0,1.2,0,0,7117.4 (final cell area),"SIGNOFF PASS, 29 checks with levels; global route rounds -89.2 to +13.4 ps SS, no overflow; detailed route 31 min, 0 violations; ECO 134 slew and 810 hold buffers; slew stage 3 buffers (one halfway to u_lane5/reg_wdata[4]); final hook 10 flip-flops and 1 buffer to RVT; IR 1.57%; power 538.5 mW with lanes; flat timing +6.0 ps SS, +1.2 ps FF; every project check passes (runs/top_signoff_bcf91eb.txt, runs/release5.rst)"
