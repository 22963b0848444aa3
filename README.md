# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros. The FFT engine is 14 bits wide (`ENGINE_WIDTH` 14).

![routed lane](runs/img/fhgw_lane_final.png)

The picture is the routed 14-bit lane that was signed off with `--record` (67.50 by 308.88 um, `runs/lane_signoff_record.txt`): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Not signed off.** The figures below come from the commits named in each row. The last clean `make signoff` is that of a1bf9e4 (`runs/release.rst`, verdict `overall FAIL`); main has changed its RTL and flow since, and no clean run of main has been made. A second clean run, started on the previous day at a5e61aa, stopped with its session and was not resumed once the RTL changed (`runs/release2.rst`).

- **RTL** (each change tested before the flow used it): `ENGINE_WIDTH` 14, the width nearest the planned size, with -26.0 dB bin EVM on 16-QAM in the model's self-test (`runs/size.rst`); the core reset reaches each unit through one register of its own at both levels, and data registers read only under a valid have no reset (`runs/reset_fanout.rst`); the CPRI receiver keeps only the 8 BFN bits that the lane reads, which clears the lane's `rtl` check (`runs/lane_rtl_bfn.rst`); a pending commit also swaps while its carrier is silent, so a carrier without link no longer holds it (review case R16, `runs/r16_bench.rst`). Both benches pass on the merged RTL (lane 14 runs, top 17), and a new lane case, `low_level`, makes every bin bit toggle (`runs/low_bits.rst`).
- **Lane** (inputs as at 17ea360): `signoff run signoff/fhgw_lane.toml --record` gives **SIGNOFF OPEN**, 27 checks passing, `rtl`, `drc`, `lvs`, `ir` and `goals` among them, and only `mutants` open at 25 of 30 (bar 26): the reset change moved the draw, and the five survivors change no port value under any stimulus that the specification allows (`runs/lane_mutants.rst`). Setup +6.2 ps at SS, hold +12.6 ps at FF, die 20,849 um2 (goal 21,000), power 56.1 mW. The project's checks (`runs/lane_checks_final.txt`): insertion 316.1 ps at SS (budget 330), offsets 56.6 ps, hold buffers 8.10%, utilization 52.95% and SLVT 0.24% pass; skew is 85.9 ps at FF against 80 ps, set by one sample-buffer macro whose skew tap found no net above the leaf level within 40 um. Main's skew stage now lets such a pin try the next net up; a trial lane built with it from the clock-tree database gives 73.4 ps at FF, and every other lane check passes (`runs/lane_skew_tap.rst`), but that lane has not been through a whole sign-off or under the top.
- **Top** (0921733 on the lane of 17ea360's inputs, `runs/top_main_route.rst`): the core-clock scan chains' ports now stand at the lane row's ends, beside the lane pins they meet, which removes the func-mode scan-out misses (-252.9 ps at global route of 2ced757). At global route: setup -22.3 ps at SS after repair on the `u_top_regs/take_read` fan-out, hold +2.9 ps at FF, no overflow, lane pins 259.2 to 262.4 ps, insertion 558.9 ps at SS and 360.3 ps at FF, block skew 78.0 and 69.3 ps. The detailed route ended clean in 1 h 28 min, but on the flow's extraction the routed clock was far from the global route's: wide-rule clock nets carry two to five times the resistance, the west bin tree arrived up to 150 ps late at FF, and hold missed by 64.9 ps in the bin writers' `row_data` shift (560 endpoints), setup by 54.8 ps, with 273 slew misses. The ECO stage's repair (451 slew buffers, 947 hold buffers, 31 resized cells) brought setup to +0.6 ps and hold to +5.0 ps on the flow's estimate before its route, and, after a pin without an access point (DRT-1231), destroyed that net's wires and routed again; that second route stopped with 23 markers around `u_uplane_tx`, 15 of them on wide-rule register-tree nets. After the final stage, on the flow's extraction, setup misses by 86.8 ps at SS on the `u_uplane_tx/serial` fan-outs and hold by 20.6 ps at FF in bin writers 2 and 3 (layout picture `runs/img/fhgw_top_final.png`). The platform's extraction rules give each layer one width, so the wide-rule clock wires are extracted at minimum-width resistance, about five times the global route's estimate, which is why the register trees' balance did not hold. The top's RTL-level sign-off checks pass (lock, design, bench, coverage, mutants, size; `runs/top_rtl_checks.txt`) and wrote its first figures to `runs/signoff.csv`. The routed top's sign-off, every check but `drc` (`runs/top_signoff_main.txt`, SIGNOFF FAIL): `ir` passes on the dense M8 and M9 mesh (VDD 1.47%, VSS 1.71%, limit 2%), `clocks` passes with the ring-ordered chains (port-register skew), and `equiv`, `rtl`, `structure`, `crossings`, `placement`, `grid`, `macros`, `corners`, `power`, `sdc`, `constrained` and `exceptions` pass. `slack` misses as above, `lvs`, `parasitics` and `routing` find three register-tree clock nets left open by the ECO's second route, `routing` also 236 spacing markers along the wide-rule clock nets that the router's own check did not report, `electrical` 83 slew misses in `u_uplane_tx`, and `gatesim` fails on the final netlist from one random start on a lane-model assertion two cycles in (not yet diagnosed; the synthesized netlist passes). `drc` was not run. The project's top checks (`runs/top_checks_main.txt`): hold buffers 2.01%, SLVT 1.19% and channels 10.87 um pass; flat timing, insertion, skew, offsets and clock-pin slew could not run, because the three open clock nets have no parasitics. The lanes stand 76.03 um apart, a bounding box of 618.62 by 652.32 um (403,543 um2, goal 410,000).
- **Run time**: thread counts are pinned by level (lane 14, top 11, the top's sign-off 13), the lane's global route holds fewer tracks on M2 and M3, and its ECO mends only real hold misses. A 14-bit lane then routed in 53 minutes at 14 threads on a loaded machine and needed no ECO, against 66 and 31 minutes in the clean run of a1bf9e4. Sign-off steps record their start and end, and `scripts/stage_times.py` tabulates a clean run; the 6.5 h target has not been measured.
- **Hand-off**: `make views` builds both levels' GDS, LEF, Liberty at SS, TT and FF (one corner a session, no driving cell on the clock port), netlist, SPEF and each mode's SDC, and `make views-readback` reads each back, failing on a bad file (`runs/handoff_views.rst`). `make skew-table` writes `doc/skew_schedule.rst` from the schedule files and the final databases. `doc/integration.rst` gives the integration notes, with figures from the clean run of a1bf9e4.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +6.2 ps; top -5.2 ps in sign-off at a1bf9e4; main's top -22.3 ps at global route, -54.8 ps routed before the ECO and -86.8 ps after it, on the flow's extraction | lane sign-off (17ea360); top: clean run (a1bf9e4), `top-main-0921733` |
| hold at FF, 10 ps uncertainty | 0 ps | lane +12.6 ps; top +0.1 ps at a1bf9e4; main's top +2.9 ps at global route, -64.9 ps routed before the ECO and -20.6 ps after it | as above |
| slew (Liberty and SDC, 320 ps) | 0 misses | lane 0; top 0 at a1bf9e4 | lane sign-off; clean run |
| core insertion delay | 330 ps in a lane, 265 ps to a lane pin, 600 ps from the top pin | lane 316.1 ps at SS; lane pins 259.2 to 262.4 ps and 558.9 ps from the top pin at global route (713.8 ps routed at a1bf9e4) | `check-lane-insertion` (17ea360); `top-main-0921733` at global route |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 85.9 ps at FF (open; 73.4 ps on the trial with main's skew stage); block 78.0 ps at SS, 69.3 ps at FF at global route (155.4 ps routed at a1bf9e4) | `check-lane-skew` (17ea360, `lane-skew-tap`); `top-main-0921733` at global route |
| scheduled offsets | within 90 ps, all listed | lane 56.6 ps, nothing unlisted; top not judged on main's trees (310 unlisted at a1bf9e4) | `check-lane-offsets` (17ea360); clean run |
| hold buffers | 10% of cell area | lane 8.10%; top 4.59% at a1bf9e4 | `check-lane-hold-buffers` (17ea360); clean run |
| SLVT share | 25% of cells | lane 0.24%; top 0.67% at a1bf9e4 | `check-lane-slvt` (17ea360); clean run |
| lane starting utilization | 53% | 52.95% | `check-lane-utilization` (17ea360) |
| die area (goals) | lane 21,000 um2, top 410,000 um2 | lane 20,849 um2; top bounding box 403,543 um2 at floorplan | lane sign-off `goals`; top floorplan (0921733) |
| top channels | 12 um | 8.53 um between lanes, 8.64 and 10.26 um at the row's ends, 8.64 um above the row, 10.87 um beside a bin buffer | floorplan check of 0921733 |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0, trial H included | top `global_route` |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles | lane bench `workload` (lane sign-off) |
| lane cells | 25,000 planned, 50,000 locked | 41,257 synthesized | lane sign-off `size` (17ea360) |
| top cells | 17,000 planned, 34,000 locked | 42,323 synthesized with lanes as blocks | top sign-off `size` (0921733, `runs/top_rtl_checks.txt`) |
| coverage, lines and branches | 90% | lane 98.9% / 98.5%, top 98.3% / 97.3% | `runs/coverage.rst`, `runs/reset_fanout.rst` |
| mutants caught | 26 of 30, 14 of 20 | lane 25 of 30 (open), 19 of 20; top passes at 0921733 | `runs/lane_mutants.rst`, `runs/top_rtl_checks.txt` |
| static IR drop | 1% lane, 2% top | lane passes; top VDD 1.47% (10.3 mV), VSS 1.71% (12.0 mV) on the dense mesh | lane sign-off; top sign-off `ir` (0921733) |
| power | | lane 56.1 mW; top 537.9 mW at a1bf9e4 (all eight lanes included) | lane sign-off; clean run |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage at both levels, constraints by mode, the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input; in the clean run of a1bf9e4 the four-state reset and scan shift simulations passed on both levels' final netlists), the hand-off views with read-back, and CI.

Open, each also in `signoff/pending` where it is a sign-off item:

- A clean `make signoff` of main, and its stage times against the 6.5 h target.
- Lane `mutants`: 25 of 30 after the reset change moved the draw. The survivors are argued equivalent under legal stimulus in `runs/lane_mutants.rst`; no case was found that catches one.
- Lane skew, 85.9 ps at FF on the lane under main's top: bank 2 of carrier 1 sits at the top of its column, where no tree net above the leaf level lies within the skew stage's 40 um bound. Main's skew stage now tries the next net up for such a pin (73.4 ps at FF on a trial lane, `runs/lane_skew_tap.rst`); a lane built with it still needs its whole sign-off and a top built on it.
- Top of 0921733: `slack` (setup -86.8 ps at SS on the `u_uplane_tx/serial` fan-outs, hold -20.6 ps at FF in the bin writers' row-data shift), `routing`, `lvs` and `parasitics` (23 markers and three open clock nets left by the ECO's second route), `electrical` (83 slew misses), `gatesim` (one random start on the final netlist), `drc` (not run), `levels` (the lane is OPEN), and the project's top checks. The routed clock differs from the global route on which the register trees were balanced: the platform's extraction rules give wide-rule wires minimum-width resistance, two to five times the estimate, and the trunk takes M2 and M3 doglegs in the channel above the lanes (`runs/top_main_route.rst`). Drawing the trunk and trees at minimum width with the wide spacing, which the extraction, the router and the checker would then agree on, and balancing the trees on matching estimates, are the next steps.
- Seven minor findings on the R16 commit rule (R16a to R16g in the design review).
- The top bench's four runs take about 67 to 80 s, over the 40 s that the sign-off tool advises.
- Hold buffers in the lane rose to 8.10% of cell area with the 20 ps hold margin (2.70% at 10 ps).

Every run that decided something is in `runs/runs.csv`, with a record beside it.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts measure what the plan asks beyond it and never repeat its checks.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test and its cases, design, bench and coverage at both levels, mutants at the lane, the lane through placement with its floorplan check (and that check failing on a wrong database), early sign-off of both levels |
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
