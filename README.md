# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros. The FFT engine is 14 bits wide (`ENGINE_WIDTH` 14).

![routed lane](runs/img/fhgw_lane_final.png)

The picture is the routed 14-bit lane that signed off with `--record` (67.392 by 308.88 um, `runs/lane_signoff_27e1f2d.txt`): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Not signed off.** The lane is at SIGNOFF PASS; the top of 25d65af on that lane is at **SIGNOFF OPEN with only `ir` open** (VSS drop 3.04% against 2%; 28 checks passed, drc and levels among them; `runs/top_signoff_25d65af.txt`). The figures below come from the commits named in each row. The last clean `make signoff` is that of a1bf9e4 (`runs/release.rst`, verdict `overall FAIL`); main has changed its RTL and flow since, and no clean run of main has been made, so release 1.0 has not been made. A second clean run, started on an earlier day at a5e61aa, stopped with its session and was not resumed once the RTL changed (`runs/release2.rst`). Main's top flow has changed since 25d65af (grid at 9468ca2, ECO hook at a549f29 and bd77eda). A rebuild with an earlier grid (b603a4c) was stopped in detailed routing, and the rebuild with main's grid has reached global route only, so no figure below comes from either unless the row says so.

- **RTL** (each change tested before the flow used it): `ENGINE_WIDTH` 14, the width nearest the planned size, with -26.0 dB bin EVM on 16-QAM in the model's self-test (`runs/size.rst`); the core reset reaches each unit through one register of its own at both levels, and data registers read only under a valid have no reset (`runs/reset_fanout.rst`); the CPRI receiver keeps only the 8 BFN bits that the lane reads, which clears the lane's `rtl` check (`runs/lane_rtl_bfn.rst`); a pending commit also swaps while its carrier is silent, so a carrier without link no longer holds it (review case R16, `runs/r16_bench.rst`). Both benches pass on the merged RTL (lane 14 runs, top 17), and a lane case, `low_level`, makes every bin bit toggle (`runs/low_bits.rst`). The units' assertions now arm only after a reset of the specification's minimum length (`check_arm`), and synthesis removes that module, so the lane's 11 simulation-only flops are gone; with it the top's `gatesim` passes on 0921733's final netlist from every start (`runs/gatesim_arming.rst`).
- **Lane** (27e1f2d, 41,007 cells, 67.392 by 308.88 um, `runs/lane_eco_slew.rst`): rebuilt from synthesis with main's skew stage at 14 threads, setup +29.4 ps at SS and hold +14.0 ps at FF after the final stage, hold buffers 7.02%, route 37 minutes. Its `--record` sign-off gave SIGNOFF FAIL on `electrical`: 30 far loads of one butterfly net over the 320 ps slew limit (329 ps), which the ECO's `repair_design`, judging estimated wire, had not seen. Every other check passed, and `mutants` caught 26 of 30 (bar 26), because the draw moved with `check_arm`, not because of a new test; its pending row is removed. The ECO now buffers loads that routed wire leaves over the slew limit, and the lane rebuilt from its ECO stage has no slew miss in the flow's report. Rebuilt so, the lane's `--record` sign-off gives **SIGNOFF PASS** (28 checks, `runs/lane_signoff_27e1f2d.txt`), and the project's lane checks pass: insertion 305.8 ps at SS, skew 74.1 ps at FF, largest offset 54.4 ps, hold buffers 8.49%, SLVT 0.26%, utilization 52.90% (`runs/lane_checks_27e1f2d.txt`). Main's top of 25d65af stands on this lane: main's lane build holds that run's databases, views and GDS.
- **Top** (main's build at 25d65af, `runs/top_writer_buffers.rst`, `runs/top_route_fd5d648.rst`): rebuilt from its global placement on the signed-off lane. The routed setup miss of ac787b2 (-100.1 ps in bin writer 6) came from the timing-driven placer's buffers, which the stage that pulls each bin writer's cells into its column had left where the spread placement put them (318 of them with a pin over 50 um away). They now follow their writer: setup at placement +24.3 ps (ac787b2: -162.3 ps), -8.6 ps at global route on the `rst_egress` fan-out, no overflow; the detailed route took 1 h 12 min to no violation, setup -4.1 ps and hold -13.0 ps on the flow's extraction. After the ECO the final stage reads setup +18.7 ps at SS, hold +5.1 ps at FF and no slew, capacitance or fanout miss. A sign-off trial on the first final layout (`build/signoff/top_try`, twelve checks asked, stopped before `drc` and `levels` had ended) passed `slack`, `parasitics`, `lvs`, `routing`, `placement`, `grid` and `macros`, and found three misses: two routed-slew pins (a weak driver feeding a far buffer, and a driver over the limit itself), the MAC reset synchroniser's clock-pin slew (72.1 ps at TT against 60 ps, its two registers 124 um from their repeater) and the VSS drop (3.04% against 2%). The ECO now buffers a net beside its driver when the driver is within a tenth of the slew limit, and the top's ECO hook buffers register clock pins over 60 ps; both were in the ECO of the final layout. The VSS drop is not fixed: the bins' upper clock buffers (BUFx16f SLVT) stand in the 8.88 um channel between the two rows of bin buffers, where the core grid's M5 straps are cut by the macros' halos, so that channel's rails are fed only from the gaps between macro columns (`signoff/pending`, `fhgw_top:ir`). The top's `--record` sign-off of this final layout, every check run, gives **SIGNOFF OPEN**, open only on `ir` (`runs/top_signoff_25d65af.txt`): setup +18.7 ps at SS and hold +5.1 ps at FF (timed by the lane's views), no electrical miss, `drc` passed on the 819 of 4,092 windows that the tool draws (it does not judge 597,271 markers in 20 rules that stock blocks also break), `lvs`, `routing`, `parasitics`, `clocks`, `gatesim` and `levels` passed, power 537.7 mW with the eight lanes. `mutants` passed with seven survivors that no test catches yet (listed in the record). At global route the lane pins are at 270.8 to 273.4 ps at SS (the project's 265 ps share missed by 8.4 ps), insertion 544.5, 432.8 and 395.2 ps at SS, TT and FF (600 ps), block skew 61.8, 65.2 and 63.4 ps (100 ps).
- **Top, main since b603a4c** (`runs/top_ir_channel.rst`, `runs/top_eco_balance.rst`, `runs/top_main_b603a4c.rst`): the VSS drop came from pdngen's grid edge. The bins' macro grid ended at the placement halo, where the channel's top VSS rail lies, and pdngen puts no via across a grid's edge, so that rail took no strap over a whole macro's width. The macro grid now ends at half the halo. A second set of M5 straps, 4.4 um from the first (b603a4c), put two pairs in each gap between bin-buffer columns, and with that grid on 25d65af's placement `signoff --only ir` read VDD 1.09% and VSS 0.99% (was 3.04%). Main's grid (9468ca2) keeps one set, offset so that a pair stands near the middle of each gap, and reads VDD 1.48% and VSS 1.75% in the same trial, 0.25% under the limit at the leaf clock buffer at the end of one gap. The skew and offset misses came from the clock-tree stage's measurement route, whose parasitics put the top's register trees 59 ps later at SS than extraction does and the lane pins only 40 ps later. The top's ECO hook now sets each register tree's mean to the lanes' register mean on the extracted tree with delay cells at its root, and repairs lane inputs with 10 ps more hold margin. On 25d65af's routed database that moved the trees by 24 to 49 ps and took the worst lane-input hold in the view from -4.3 to +18.2 ps. Rebuilt from the floorplan with the two sets (b603a4c), the top reached global route with setup +3.2 ps at SS, hold +4.7 ps at FF and no overflow, but its detailed route converged slowly: one marker was left beside the straps at x 216 um below the bin buffers, where the second set narrows the corridor of the bin writers' nets, and the router was stopped after 4 h 20 min. The rebuild with main's grid (9468ca2) ran from the floorplan to global route in 68 minutes: setup +22.9 ps at placement, +4.3 ps at SS and hold +4.4 ps at FF after the global route's repair, no overflow (`top-main-9468ca2`). Its detailed route had just started when the session stopped; the saved stages in `build/` are what the next run starts from.
- **Run time**: thread counts are pinned by level (lane 14, top 11, the top's sign-off 13), the lane's global route holds fewer tracks on M2 and M3, and its ECO mends only real hold misses. A 14-bit lane then routed in 53 minutes at 14 threads on a loaded machine and needed no ECO, against 66 and 31 minutes in the clean run of a1bf9e4. Main's top at 11 threads on the signed-off lane: global placement to global route 55 minutes (03:11 to 04:06), detailed route 1 h 12 min, the ECO with its detailed route 41 minutes, final stage and GDS 7 minutes; the top's sign-off with every check took 1 h 44 min at `-j 11` (drc 97 minutes of it, on 819 windows). Sign-off steps record their start and end, and `scripts/stage_times.py` tabulates a clean run; the 6.5 h target has not been measured.
- **Hand-off**: `make views` builds both levels' GDS, LEF, Liberty at SS, TT and FF (one corner a session, no driving cell on the clock port), netlist, SPEF and each mode's SDC, and `make views-readback` reads each back, failing on a bad file (`runs/handoff_views.rst`). `make skew-table` writes `doc/skew_schedule.rst` from the schedule files and the final databases. `doc/integration.rst` gives the integration notes, with figures from the lane's sign-off and the top's sign-off of 25d65af where those measured them, and from the clean run of a1bf9e4 elsewhere.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +31.8 ps; top +18.7 ps in sign-off (timed by the lane's views), +18.7 ps flat at SS | lane sign-off (`lane-dc1069d-signoff`); top sign-off `top-main-25d65af-signoff`; `runs/top_checks_trial.txt` |
| hold at FF, 10 ps uncertainty | 0 ps | lane +14.0 ps; top +5.1 ps in sign-off (timed by the lane's views); flat timing -2.5 ps at FF on two lane-input paths (`u_cfg_bridge/reg_valid[2]` to `u_lane2/reg_valid_q`), a miss | as above |
| slew (Liberty and SDC, 320 ps) | 0 misses | lane 0; top 0 (`electrical` passes) | lane sign-off (`lane-dc1069d-signoff`); `top-main-25d65af-signoff` |
| core insertion delay | 330 ps in a lane, 265 ps to a lane pin, 600 ps from the top pin | lane 305.8 ps at SS; top 528.6 ps at SS flat (`check-top-insertion` passes); lane pins 270.8 to 273.4 ps at SS at global route, the project's 265 ps share missed by 8.4 ps | `check-lane-insertion` (`runs/lane_checks_27e1f2d.txt`); `runs/top_checks_25d65af.txt`; `top-main-fd5d648` |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 74.1 ps at FF; block 115.3, 112.9 and 110.3 ps at SS, TT and FF flat (misses; 61.8 to 65.2 ps at global route over the top's registers outside the schedule against the lanes' latest) | `check-lane-skew` (`runs/lane_checks_27e1f2d.txt`); `runs/top_checks_25d65af.txt` |
| scheduled offsets | within 90 ps, all listed | lane 54.4 ps, nothing unlisted; top 117.6 ps at SS (`message_onehot`, scheduled -50 ps; -51.6 ps against the top's own registers' mean), bin buffers 4 and 5 at -92.9 ps, nothing unlisted (misses) | `check-lane-offsets` (`runs/lane_checks_27e1f2d.txt`); `runs/top_checks_25d65af.txt` |
| hold buffers | 10% of cell area | lane 8.49%; top 4.45% (`check-top-hold-buffers`; 0.85% by the flow's own count, which takes only cells named as hold buffers) | `check-lane-hold-buffers` (`runs/lane_checks_27e1f2d.txt`); `runs/top_checks_25d65af.txt` |
| SLVT share | 25% of cells | lane 0.26%; top 1.69% | `check-lane-slvt` (`runs/lane_checks_27e1f2d.txt`); `runs/top_checks_25d65af.txt` |
| lane starting utilization | 53% | 52.90% | `check-lane-utilization` (`runs/lane_checks_27e1f2d.txt`) |
| die area (goals) | lane 21,000 um2, top 410,000 um2 | lane 20,816 um2; top bounding box 402,414 um2 (`goals` passes) | lane sign-off; `top-main-25d65af-signoff` |
| top channels | 12 um | `check-top-channels` passes at 10.87 um beside a bin buffer; 8.64 um between lanes and at the row's ends by the lane positions | `runs/top_checks_25d65af.txt` |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0, trial H included | top `global_route` |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles | lane bench `workload` (lane sign-off) |
| lane cells | 25,000 planned, 50,000 locked | 41,007 synthesized | lane sign-off of dc1069d's lane flow (`lane-dc1069d-signoff`) `size` |
| top cells | 17,000 planned, 34,000 locked | 42,323 synthesized with lanes as blocks (`size` passes) | `top-main-25d65af-signoff` |
| coverage, lines and branches | 90% | lane 98.9% / 98.5%, top 98.3% / 97.3% | `runs/coverage.rst`, `runs/reset_fanout.rst` |
| mutants caught | 26 of 30, 14 of 20 | lane 26 of 30 (the draw moved with `check_arm`), 19 of 20; top 26 of 30 and 17 of 20 (seven survivors, six equivalent under legal stimulus, one reachable only by a stream of over 4 ms) | `runs/lane_eco_slew.rst`, `runs/top_signoff_25d65af.txt` |
| static IR drop | 1% lane, 2% top | lane passes; top VSS 3.04% (21.3 mV) in the channel between the bin buffers' rows (miss), VDD passes; with main's grid of 9468ca2 on the same placement VDD 1.48%, VSS 1.75% (a trial, not a layout) | lane sign-off (`lane-dc1069d-signoff`); `top-main-25d65af-signoff`; `top-ir-grid-trial-2` |
| power | | lane 56.0 mW; top 537.7 mW with the eight lanes | lane sign-off (`lane-dc1069d-signoff`); `top-main-25d65af-signoff` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage at both levels, constraints by mode, the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input; in the clean run of a1bf9e4 the four-state reset and scan shift simulations passed on both levels' final netlists), the hand-off views with read-back, and CI.

Open, each also in `signoff/pending` where it is a sign-off item:

- A clean `make signoff` of main, and its stage times against the 6.5 h target.
- Main's top rebuilt with the grid of 9468ca2 and the ECO hook of bd77eda: its detailed route, ECO, final stage, sign-off and the project's flat checks. Its grid's drop margin is thin in the trial (VSS 1.75% against 2%), and the two-set grid that had margin did not route in time (`runs/top_ir_channel.rst`, `runs/top_main_b603a4c.rst`).
- Top of 25d65af (see the Top bullet above): the VSS drop in the channel between the bin buffers' rows and in one gap between them (`fhgw_top:ir`, the sign-off's only open check). On the project's flat checks of its sign-off run (`runs/top_checks_25d65af.txt`): block skew 115.3 ps at SS (100 ps) and the `message_onehot` offset at -117.6 ps (bar 90 ps), because the top's skew stage sets its taps against the top's own registers' mean on placement parasitics while the checks take the mean of every core_clk sink, the lanes' later registers included; and hold -2.5 ps at FF on two lane-input paths, which the top's timing by the lane's views does not show. The 265 ps share to the lane pins is missed by 8.4 ps at global route; the 600 ps requirement holds at 528.6 ps.
- The top's `mutants` check passes with seven survivors, and the lane's has five. None of the twelve changes a port in any cycle of its bench's runs. Eleven change none under any stimulus that the specification allows; `fft_engine.sv:97` in lane 3 does, but only in a stream that runs 4 ms past a radio frame boundary, about 130 s of top simulation, so no test catches it (record Survivors of the last mutant runs).
- Lane mutants: the bar of 26 of 30 is met by one mutant, on a draw that moved with `check_arm`.
- Seven minor findings on the R16 commit rule (R16a to R16g in the design review).
- The top bench's four runs take about 67 to 80 s, over the 40 s that the sign-off tool advises.
- Hold buffers in the lane stand at 8.49% of cell area with the 20 ps hold margin (2.70% at 10 ps in an earlier lane).

Every run that decided something is in `runs/runs.csv`, with a record beside it.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts measure what the plan asks beyond it and never repeat its checks.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test and its cases, design, bench and coverage at both levels, the lane through placement with its floorplan check (and that check failing on a wrong database), early sign-off of both levels. Mutants are not in it: they run in each level's sign-off run (`make signoff`), since the lane's alone took 17 minutes of CI's 26. `.ci/run` from a clean clone with an empty HOME then took 16 min 54 s at 363951b on an idle machine |
| `make final-lane`, `make final-top` | each level from synthesis to GDS (the top with the lanes' GDS merged); each stage's database is kept in `build/flow/` and rebuilt only when its inputs' content changes |
| `make views`, `make views-readback` | both levels' hand-off views in `build/flow/*/views`, and each read back in OpenROAD or KLayout |
| `make skew-table` | `doc/skew_schedule.rst` from the schedule files and the final databases |
| `python3 scripts/stage_times.py` | the stage and step times of a clean `make signoff` |
| `make signoff` | the lane rebuilt beside the top's synthesis, then the lane's `signoff` run beside the top's flow, then the top's run, each in every mode at every corner, then every project check and simulation and the hand-off views; writes `build/signoff/summary.txt` |
| `make checks`, `make check-<name>`, `make checks-fault` | the project's checks (flat timing, insertion, skew, offsets, hold buffers, utilization, channels, SLVT, clock-pin slew), one of them, and each failing on a planted bad input |
| `make sims`, `make sims-fault` | four-state reset, scan shift and netlist latency simulations, and each failing on a bad netlist |
| `make study-lane` | the lane floorplan study |
| `python3 -m model.selftest` | the model's own checks |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
