# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros. The FFT engine is 14 bits wide (`ENGINE_WIDTH` 14).

![routed lane](runs/img/fhgw_lane_final.png)

The picture is the routed lane of e8df8fd (67.5 by 308.88 um, `runs/lane_signoff_bffa74b.txt`): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**The lane is signed off; the top is not yet.** Issue 28's changes (`runs/release4.rst`) are on main: lane logic that served no function removed (1c522c1), the ECO's slew repair placing its buffers halfway and a slew stage on the ECO's own route at both levels, a 120 ps `max_transition` on every input of the lane's views, setup margins at the lanes in the top's ECO (82e4905), `take_read` tapped 50 ps early (560378a), global-route repair rounds that go on while they gain (157b3d5), and the ECO hook's removal of every buffer left without load (fc4313d).

- **Lane** (e8df8fd): `make signoff SIGNOFF_RECORD=--record` gives **SIGNOFF PASS**, 28 checks (`runs/lane_signoff_bffa74b.txt`, run `lane-main-e8df8fd-signoff`): mutants 28 of 30 and 19 of 20, setup +14.2 ps at SS, hold +1.5 ps at FF, worst slew 287 ps, die 20,849 um2, power 55.9 mW. The same run repeated in each later `make signoff` with the same verdict.
- **Top** (fc4313d): rebuilt on that lane from its skew stage. Global route reached +10.2 ps at SS after four repair rounds with no overflow, detailed route ended with no violation, and the ECO (setup -8.5 ps and hold -2.8 ps before it) and the new slew stage ran. Its sign-off in that `make signoff` had not ended when this README was written, so the top has no verdict here; the last verdict of the top, on the layout before issue 28, was SIGNOFF FAIL (`runs/top_signoff_a04545f.txt`).
- Release 1.0 has not been made.

The figures in the table below are of the runs it names: the lane of e8df8fd, and the top of a04545f (before issue 28) where no later top run has measured them.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +14.2 ps; top of a04545f +1.2 ps in sign-off and -4.9 ps flat on `u_cfg_bridge/reg_wdata[2]` to `u_lane7/reg_wdata_q[2]`, a miss; the top of fc4313d not yet judged | `lane-main-e8df8fd-signoff`; `top-main-a04545f-signoff`; `runs/release3.rst` |
| hold at FF, 10 ps uncertainty | 0 ps | lane +1.5 ps; top of a04545f +4.0 ps in sign-off and flat | as above |
| slew (Liberty and SDC, 320 ps; 120 ps at lane inputs) | 0 misses | lane 0 (worst 287 ps); top of a04545f 3 pins over at SS, a miss, and its lane inputs were not judged (no limit in the views then) | `lane-main-e8df8fd-signoff`; `top-main-a04545f-signoff` |
| core insertion delay | 330 ps in a lane, 265 ps to a lane pin, 600 ps from the top pin | lane 308.7 ps at SS (the check's bar is 350 ps); top 530.9 ps at SS flat; lane pins 270.8 to 273.4 ps at SS at global route of fd5d648, the project's 265 ps share missed by 8.4 ps | `check-lane-insertion`, `check-top-insertion` in `runs/release3.rst`; `top-main-fd5d648` |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 72.5 ps at FF; block 78.1 ps at FF flat | `check-lane-skew`, `check-top-skew` in `runs/release3.rst` |
| scheduled offsets | within 90 ps, all listed | lane 53.7 ps, nothing unlisted; top 66.6 ps, nothing unlisted | `check-lane-offsets`, `check-top-offsets` in `runs/release3.rst` |
| hold buffers | 10% of cell area | lane 7.77%; top 2.13% | `check-lane-hold-buffers`, `check-top-hold-buffers` in `runs/release3.rst` |
| SLVT share | 25% of cells | lane 0.26%; top 2.42% | `check-lane-slvt`, `check-top-slvt` in `runs/release3.rst` |
| lane starting utilization | 53% | 52.88% | `check-lane-utilization` in `runs/release3.rst` |
| die area (goals) | lane 21,000 um2, top 410,000 um2 | lane 20,849 um2; top 403,540 um2 on a04545f (`goals` passes) | `lane-main-e8df8fd-signoff`; `top-main-a04545f-signoff` |
| top channels | 12 um | `check-top-channels` passes at 10.87 um beside a bin buffer; 8.64 um between lanes and at the row's ends by the lane positions | `runs/release3.rst` |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0, trial H included | top `global_route` |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles | lane bench `workload` (`lane-main-e8df8fd-signoff`) |
| lane cells | 25,000 planned, 50,000 locked | 41,024 synthesized | `lane-main-e8df8fd-signoff` `size` |
| top cells | 17,000 planned, 34,000 locked | 42,172 synthesized with lanes as blocks (`size` passes) | `top-main-a04545f-signoff` |
| coverage, lines and branches | 90% | both levels pass on the mend's RTL (lane 98.9% / 98.5% and top 98.3% / 97.3% before it) | `lane-main-5739602-signoff`; `top-main-a04545f-signoff`; `runs/coverage.rst` |
| mutants caught | 26 of 30, 14 of 20 | lane 28 of 30, 19 of 20; top 27 of 30 and 17 of 20 on main's RTL (`signoff --only mutants`, six survivors) | `lane-main-e8df8fd-signoff`; `runs/release4.rst` |
| static IR drop | 1% lane, 2% top | lane passes; top of a04545f VDD 1.66%, VSS 1.71% | `lane-main-e8df8fd-signoff`; `top-main-a04545f-signoff` |
| power | | lane 55.9 mW; top of a04545f 91.0 mW without the lanes | `lane-main-e8df8fd-signoff`; `top-main-a04545f-signoff` |
## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage at both levels, constraints by mode, the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input; in the clean run of a1bf9e4 the four-state reset and scan shift simulations passed on both levels' final netlists), the hand-off views with read-back, and CI.

Open:

- The top of fc4313d: its sign-off, the project's checks (flat timing among them) and the simulations of that `make signoff` had not ended when this was written, so its slack, slew, IR drop, skew and hold-buffer figures are not in this README. `signoff/pending` is empty, so any miss there is a FAIL.
- Release 1.0: it needs both levels at SIGNOFF PASS in one `make signoff` with nothing pending.
- The lane's two remaining mutant survivors (`cp_corr.sv:197`, an inverted Q bit of a register read one hold cycle after its load, which only samples one core cycle apart would show; `fft_address.sv:49`, the reset of `split_busy`, which follows a reset signal) change no output under legal input (`runs/lane_mutants_5739602.rst`); the bar allows four.
- The top's VSS drop passed with 0.29% of margin on a04545f, and the lane pins' 265 ps share was missed by 8.4 ps at global route of fd5d648 (the 600 ps requirement held at 530.9 ps on a04545f).
- Six survivors of the top's mutant draw on main's RTL, within its bar; `fft_engine.sv:97` changes an output only in a stream that runs 4 ms past a radio frame boundary, and the others were not examined.
- Seven minor findings on the R16 commit rule (R16a to R16g in the design review).
- The top bench's four runs take about 67 to 80 s, over the 40 s that the sign-off tool advises.
- The lane's hold margin at FF is 1.5 ps on e8df8fd (9.4 ps on the lane before it).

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
