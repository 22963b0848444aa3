# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros. The FFT engine is 14 bits wide (`ENGINE_WIDTH` 14).

![routed lane](runs/img/fhgw_lane_final.png)

The picture is the routed 14-bit lane that signed off with `--record` (67.392 by 308.88 um, `runs/lane_signoff_27e1f2d.txt`): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Main's design is not signed off.** The reset handshake and the abort beat were mended at 5739602 (issue 24, `runs/reset_handshake.rst`): every crossing built on `reset_handshake` now holds a side until the other side runs and its cleared pointer has crossed, and a write side also waits until the read side is open. The unit benches of the crossings, of double resets at the lane and of the abort beat fail on the RTL before the mend and pass on it (`make unit-tests`, in `make ci`). Both levels were rebuilt from an empty build folder by `make signoff` (`SIGNOFF_RECORD=--record`): the lane's flow took 58 minutes at 14 threads, the top's floorplan to global route 33 minutes, its detailed route 42 minutes and its ECO and final stage 24 minutes at 11 threads. The first run stopped at the top's ECO on a clock buffer that the stage's move of far clock pins had left without load (DRT-0222); the ECO hook since a04545f removes such buffers, and a second `make signoff` on the same folder went on from the ECO. The lane gives **SIGNOFF OPEN** (`runs/lane_signoff_5739602.txt`): every check passes but `mutants`, 25 of 30 against 26, whose five survivors change no output under any input the specification allows, so no test can catch them (`runs/lane_mutants_5739602.rst`, pending row `fhgw_lane:mutants`). The top gives **SIGNOFF FAIL** on two checks (`runs/top_signoff_a04545f.txt`): `electrical`, three pins over the 320 ps slew limit at SS (worst 346.3 ps, inputs of buffers that the ECO's routed-slew repair put beside their loads), and `levels`, which needs the lane's run to say PASS. Its drc, ir (VDD 1.66%, VSS 1.71%), lvs, gatesim, crossings and mutants pass, setup +1.2 ps at SS and hold +4.0 ps at FF by the lane's views. Both misses stand in `signoff/pending`. The figures below are of that build (runs `lane-main-5739602-signoff` and `top-main-a04545f-signoff`) where the row names it, and of the earlier signed-off layouts of the RTL before the mend (the lane of 27e1f2d, the top of f81b7a9) elsewhere. Release 1.0 has not been made.

- **RTL** (each change tested before the flow used it): `ENGINE_WIDTH` 14, the width nearest the planned size, with -26.0 dB bin EVM on 16-QAM in the model's self-test (`runs/size.rst`); the core reset reaches each unit through one register of its own at both levels, and data registers read only under a valid have no reset (`runs/reset_fanout.rst`); the CPRI receiver keeps only the 8 BFN bits that the lane reads, which clears the lane's `rtl` check (`runs/lane_rtl_bfn.rst`); a pending commit also swaps while its carrier is silent, so a carrier without link no longer holds it (review case R16, `runs/r16_bench.rst`). Both benches pass on the merged RTL (lane 14 runs, top 17), and a lane case, `low_level`, makes every bin bit toggle (`runs/low_bits.rst`). The units' assertions now arm only after a reset of the specification's minimum length (`check_arm`), and synthesis removes that module, so the lane's 11 simulation-only flops are gone; with it the top's `gatesim` passes on 0921733's final netlist from every start (`runs/gatesim_arming.rst`).
- **Lane** (27e1f2d, 41,007 cells, 67.392 by 308.88 um, `runs/lane_eco_slew.rst`): rebuilt from synthesis with main's skew stage at 14 threads, setup +29.4 ps at SS and hold +14.0 ps at FF after the final stage, hold buffers 7.02%, route 37 minutes. Its `--record` sign-off gave SIGNOFF FAIL on `electrical`: 30 far loads of one butterfly net over the 320 ps slew limit (329 ps), which the ECO's `repair_design`, judging estimated wire, had not seen. Every other check passed, and `mutants` caught 26 of 30 (bar 26), because the draw moved with `check_arm`, not because of a new test; its pending row is removed. The ECO now buffers loads that routed wire leaves over the slew limit, and the lane rebuilt from its ECO stage has no slew miss in the flow's report. Rebuilt so, the lane's `--record` sign-off gives **SIGNOFF PASS** (28 checks, `runs/lane_signoff_27e1f2d.txt`), and the project's lane checks pass: insertion 305.8 ps at SS, skew 74.1 ps at FF, largest offset 54.4 ps, hold buffers 8.49%, SLVT 0.26%, utilization 52.90% (`runs/lane_checks_27e1f2d.txt`). Main's top of f81b7a9 stands on this lane: main's lane build holds that run's databases, views and GDS. The ECO stage's script changed at bd77eda (a block with an ECO hook always runs its ECO; the lane has none), so `make` would rerun the lane's ECO and final stages by hash.
- **Top** (main's build of f81b7a9, `runs/top_main_9468ca2.rst`): rebuilt from the floorplan on the signed-off lane with the power grid of 9468ca2 and the ECO hook of a549f29, bd77eda and 4e73ed4. The grid fix came from the VSS drop of 25d65af (3.04%): the bins' macro grid ended at the placement halo, where the channel's top VSS rail lies, and pdngen puts no via across a grid's edge. The macro grid now ends at half the halo, and the core M5 straps are offset so that a pair stands near the middle of each gap between bin-buffer columns (`runs/top_ir_channel.rst`; a two-set grid, b603a4c, did not finish detailed routing, `runs/top_main_b603a4c.rst`). The skew fix came from the clock-tree stage's measurement route, whose parasitics put the top's register trees 59 ps later at SS than extraction does and the lane pins only 40 ps later; the ECO hook now sets each register tree's mean to the lanes' register mean on the extracted tree with delay cells at its root (`runs/top_eco_balance.rst`). Floorplan to global route 68 minutes (+4.3 ps at SS, +4.4 ps at FF, no overflow), detailed route 1 h 08 min to no violation, ECO 41 minutes (8 delay cells took the four register trees from 427 to 471 ps to 491 to 512 ps against the lanes' 500.1 ps), final stage and GDS 6 minutes. The final stage reads setup +6.0 ps at SS and hold +2.3 ps at FF, timed by the lane's views. Its `--record` sign-off gives **SIGNOFF PASS**: IR 1.53% on VDD and 1.79% on VSS (2%), drc on the 819 of 4,092 windows that the tool draws (595,205 markers in 20 rules that stock blocks also break are not judged), `lvs`, `routing`, `parasitics`, `clocks`, `gatesim`, `mutants` (the same seven survivors) and `levels` pass, power 538.2 mW with the eight lanes. The project's checks on that run: block skew 68.1, 71.1 and 86.2 ps at SS, TT and FF (100 ps) and the largest offset 66.8 ps (90 ps), both failing on 25d65af (115.3 and 117.6 ps); insertion 533.4 ps at SS; hold buffers 3.50%. Flat timing fails on hold: moving the top's capture clocks later left the paths from lane outputs into the top's registers at -6.1 ps at FF in the flat netlist, where the lane's view gives +2.3 ps. The hook since 9f88206 gives every register that a lane output reaches 15 ps more hold margin in the ECO, and the lanes' inputs 10 ps more (9561eda's first version gave 5 ps, since a pin's uncertainty replaces the SDC's 10 ps, and its ECO left the worst register out; `runs/top_main_9468ca2.rst`). The IR drop's VSS margin is 0.21%.
- **Run time**: thread counts are pinned by level (lane 14, top 11, the top's sign-off 13), the lane's global route holds fewer tracks on M2 and M3, and its ECO mends only real hold misses. A 14-bit lane then routed in 53 minutes at 14 threads on a loaded machine and needed no ECO, against 66 and 31 minutes in the clean run of a1bf9e4. Main's top of f81b7a9 at 11 threads on the signed-off lane: floorplan to global route 68 minutes, detailed route 1 h 08 min, the ECO with its detailed route 41 minutes, final stage and GDS 6 minutes; the top's sign-off with every check took 1 h 36 min at `-j 11`, drc ending last (on 819 windows). Sign-off steps record their start and end, and `scripts/stage_times.py` tabulates a clean run; the 6.5 h target has not been measured.
- **Hand-off**: `make views` builds both levels' GDS, LEF, Liberty at SS, TT and FF (one corner a session, no driving cell on the clock port), netlist, SPEF and each mode's SDC, and `make views-readback` reads each back, failing on a bad file (`runs/handoff_views.rst`). `make skew-table` writes `doc/skew_schedule.rst` from the schedule files and the final databases. `doc/integration.rst` gives the integration notes, with figures from the lane's sign-off and the top's sign-off of 25d65af where those measured them, and from the clean run of a1bf9e4 elsewhere.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +15.3 ps; top +1.2 ps in sign-off (timed by the lane's views); flat -4.9 ps at SS on one path into a lane (`u_cfg_bridge/reg_wdata[2]` to `u_lane7/reg_wdata_q[2]`), a miss | `lane-main-5739602-signoff`; `top-main-a04545f-signoff`; `flat_timing` in `runs/release3.rst` |
| hold at FF, 10 ps uncertainty | 0 ps | lane +9.4 ps; top +4.0 ps in sign-off and +4.0 ps flat (was -6.1 ps flat on f81b7a9) | as above |
| slew (Liberty and SDC, 320 ps) | 0 misses | lane 0; top 3 pins over at SS, worst 346.3 ps at `u_uplane_tx/eco_slew_4311057/A`, a miss | `lane-main-5739602-signoff`; `top-main-a04545f-signoff` |
| core insertion delay | 330 ps in a lane, 265 ps to a lane pin, 600 ps from the top pin | lane 308.7 ps at SS (the check's bar is 350 ps); top 530.9 ps at SS flat; lane pins 270.8 to 273.4 ps at SS at global route of fd5d648, the project's 265 ps share missed by 8.4 ps | `check-lane-insertion`, `check-top-insertion` in `runs/release3.rst`; `top-main-fd5d648` |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 72.5 ps at FF; block 78.1 ps at FF flat | `check-lane-skew`, `check-top-skew` in `runs/release3.rst` |
| scheduled offsets | within 90 ps, all listed | lane 53.7 ps, nothing unlisted; top 66.6 ps, nothing unlisted | `check-lane-offsets`, `check-top-offsets` in `runs/release3.rst` |
| hold buffers | 10% of cell area | lane 7.77%; top 2.13% | `check-lane-hold-buffers`, `check-top-hold-buffers` in `runs/release3.rst` |
| SLVT share | 25% of cells | lane 0.26%; top 2.42% | `check-lane-slvt`, `check-top-slvt` in `runs/release3.rst` |
| lane starting utilization | 53% | 52.88% | `check-lane-utilization` in `runs/release3.rst` |
| die area (goals) | lane 21,000 um2, top 410,000 um2 | lane 20,883 um2; top 403,540 um2 (`goals` passes) | `lane-main-5739602-signoff`; `top-main-a04545f-signoff` |
| top channels | 12 um | `check-top-channels` passes at 10.87 um beside a bin buffer; 8.64 um between lanes and at the row's ends by the lane positions | `runs/release3.rst` |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0, trial H included | top `global_route` |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles | lane bench `workload` (`lane-main-5739602-signoff`) |
| lane cells | 25,000 planned, 50,000 locked | 41,326 synthesized | `lane-main-5739602-signoff` `size` |
| top cells | 17,000 planned, 34,000 locked | 42,172 synthesized with lanes as blocks (`size` passes) | `top-main-a04545f-signoff` |
| coverage, lines and branches | 90% | both levels pass on the mend's RTL (lane 98.9% / 98.5% and top 98.3% / 97.3% before it) | `lane-main-5739602-signoff`; `top-main-a04545f-signoff`; `runs/coverage.rst` |
| mutants caught | 26 of 30, 14 of 20 | lane 25 of 30 (five survivors, each equivalent under legal input), 18 of 20, a miss; top passes both bars | `runs/lane_mutants_5739602.rst`; `top-main-a04545f-signoff` |
| static IR drop | 1% lane, 2% top | lane passes; top VDD 1.66%, VSS 1.71% | `lane-main-5739602-signoff`; `top-main-a04545f-signoff` |
| power | | lane 55.9 mW; top 91.0 mW without the lanes, which count only with a passing lane run (538.2 mW with them on f81b7a9) | `lane-main-5739602-signoff`; `top-main-a04545f-signoff` |
## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage at both levels, constraints by mode, the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input; in the clean run of a1bf9e4 the four-state reset and scan shift simulations passed on both levels' final netlists), the hand-off views with read-back, and CI.

Open, each also in `signoff/pending` where it is a sign-off item:

- Release 1.0: it needs both levels at SIGNOFF PASS in one `make signoff` with nothing pending.
- Lane mutants (`fhgw_lane:mutants`): 25 of 30 on the mend's RTL, whose five survivors no legal input can expose (`runs/lane_mutants_5739602.rst`); the top's `levels` follows it (`fhgw_top:levels`).
- Top slew (`fhgw_top:electrical`): three inputs of the ECO's routed-slew buffers over 320 ps at SS, worst 346.3 ps; a second routed-slew pass after the ECO's route, or a scripted ECO on the routed database, has not been run.
- Flat timing (`flat_timing`): setup -4.9 ps at SS on `u_cfg_bridge/reg_wdata[2]` to `u_lane7/reg_wdata_q[2]`; hold passes flat at every corner since the 23 ps lane-output margin of 5739602.
- The top's VSS drop passes with 0.29% of margin (1.71% against 2%) near the bins_west clock tree, and the lane pins' 265 ps share was missed by 8.4 ps at global route of fd5d648 (the 600 ps requirement holds at 530.9 ps).
- The top's `mutants` check passes on the mend's RTL with six survivors (`runs/top_signoff_a04545f.txt`). One of them, `fft_engine.sv:97` in lane 3, changes an output only in a stream that runs 4 ms past a radio frame boundary, about 130 s of top simulation, so no test catches it; the others were not examined this time.
- Seven minor findings on the R16 commit rule (R16a to R16g in the design review).
- The top bench's four runs take about 67 to 80 s, over the 40 s that the sign-off tool advises.
- Hold buffers in the lane stand at 7.77% of cell area with the 20 ps hold margin (2.70% at 10 ps in an earlier lane).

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
| `make unit-tests` | the unit benches of the reset crossings (both FIFOs with synchronizers that take a change one edge late at random), double resets at the lane at every gap from 0 to 40 cycles, and a core reset inside a frame; also part of `make ci` |
| `make signoff` (`SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`) | the lane rebuilt beside the top's synthesis, then the lane's `signoff` run beside the top's flow, then the top's run, each in every mode at every corner, then every project check and simulation and the hand-off views; writes `build/signoff/summary.txt` |
| `make checks`, `make check-<name>`, `make checks-fault` | the project's checks (flat timing, insertion, skew, offsets, hold buffers, utilization, channels, SLVT, clock-pin slew), one of them, and each failing on a planted bad input |
| `make sims`, `make sims-fault` | four-state reset, scan shift and netlist latency simulations, and each failing on a bad netlist |
| `make study-lane` | the lane floorplan study |
| `python3 -m model.selftest` | the model's own checks |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
