# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros. The FFT engine is 14 bits wide (`ENGINE_WIDTH` 14).

![routed lane](runs/img/fhgw_lane_final.png)

The picture is the routed lane of bcf91eb (67.5 by 308.88 um, `runs/lane_signoff_bcf91eb.txt`): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Both levels give SIGNOFF PASS in one `make signoff`, and every project check passes.** All figures here are from the `make signoff SIGNOFF_RECORD=--record` of bcf91eb (`runs/release5.rst`), run in a worktree of main on a build folder that was empty when the first invocation of the series started. The lane was built by 4b119a1's files, which bcf91eb builds unchanged, and the top by bcf91eb's. Later commits change only records and documents.

- **Lane: SIGNOFF PASS**, 28 checks (`runs/lane_signoff_bcf91eb.txt`, run `lane-main-4b119a1-signoff`). Setup is +6.0 ps at SS and hold +10.8 ps at FF. Mutants catch 28 of 30 and 19 of 20.
- **Top: SIGNOFF PASS**, 29 checks with `levels` (`runs/top_signoff_bcf91eb.txt`, run `top-main-bcf91eb-signoff`):
  - setup +8.3 ps at SS and hold +1.2 ps at FF;
  - no pin over a slew limit, with the lanes' inputs judged at 120 ps;
  - IR drop 1.57% on the worse rail;
  - drc, lvs, gatesim, crossings, and mutants (27 of 30 and 17 of 20);
  - power 538.5 mW with the eight lanes.
- **Project checks: all pass.** Flat timing gives setup +6.0 ps at SS and hold +1.2 ps at FF. Lane skew is 68.2 ps at FF against 80 ps. The run's summary said FAIL only because the `lane_skew` pending row was still in place, and it asked for that row to be removed. The row is now gone, and the summary written again from the same results reads PASS.
- **Simulations and views:** the scan, reset and latency simulations and the hand-off views pass.
- **Not released:** release 1.0 has not been cut. The run was spread over four invocations; no single uninterrupted run from an empty folder was made (see Open).

The changes of this series are listed in `runs/release5.rst`:
- the lane's skew stage may add a clock buffer beside a macro pin that is tapped far away, and judges each trial at both corners;
- the top's final hook moves LVT cells on hold-critical paths to RVT in place;
- the slew stage uses the ECO's halfway rule wherever a block input is over its limit.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +6.0 ps; top +8.3 ps; flat +6.0 ps | `lane-main-4b119a1-signoff`; `top-main-bcf91eb-signoff`; `flat_timing` in `runs/release5.rst` |
| hold at FF, 10 ps uncertainty | 0 ps | lane +10.8 ps; top +1.2 ps; flat +1.2 ps | as above |
| slew (Liberty and SDC, 320 ps; 120 ps at lane inputs) | 0 misses | lane 0; top 0 | `lane-main-4b119a1-signoff`; `top-main-bcf91eb-signoff` |
| core insertion delay | 330 ps in a lane, 265 ps to a lane pin, 600 ps from the top pin | lane 310.7 ps at SS (the check's bar is 350 ps); top 523.2 ps at SS flat; lane pins 270.8 to 273.4 ps at SS at global route of fd5d648, the project's 265 ps share missed by 8.4 ps | `check-lane-insertion`, `check-top-insertion` in `runs/release5.rst`; `top-main-fd5d648` |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 68.2 ps at FF; block 84.5 ps at FF flat | `check-lane-skew`, `check-top-skew` in `runs/release5.rst` |
| scheduled offsets | within 90 ps, all listed | lane 57.7 ps, nothing unlisted; top 66.6 ps, nothing unlisted | `check-lane-offsets`, `check-top-offsets` in `runs/release5.rst` |
| hold buffers | 10% of cell area | lane 8.19%; top 2.02% | `check-lane-hold-buffers`, `check-top-hold-buffers` in `runs/release5.rst` |
| SLVT share | 25% of cells | lane 0.27%; top 2.17% | `check-lane-slvt`, `check-top-slvt` in `runs/release5.rst` |
| lane starting utilization | 53% | 52.84% | `check-lane-utilization` in `runs/release5.rst` |
| die area (goals) | lane 21,000 um2, top 410,000 um2 | lane 20,849 um2; top 403,541 um2 (`goals` passes) | `lane-main-4b119a1-signoff`; `top-main-bcf91eb-signoff` |
| top channels | 12 um | `check-top-channels` passes at 10.87 um beside a bin buffer; 8.64 um between lanes and at the row's ends by the lane positions | `runs/release5.rst` |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0 | top `global_route` |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles | lane bench `workload` (`lane-main-4b119a1-signoff`) |
| lane cells | 25,000 planned, 50,000 locked | 41,024 synthesized | `lane-main-4b119a1-signoff` `size` |
| top cells | 17,000 planned, 34,000 locked | 42,172 synthesized with lanes as blocks (`size` passes) | `top-main-bcf91eb-signoff` |
| coverage, lines and branches | 90% | lane 98.9% and 98.5%; top 98.6% and 97.6% | `lane-main-4b119a1-signoff`; `top-main-bcf91eb-signoff` |
| mutants caught | 26 of 30, 14 of 20 | lane 28 of 30, 19 of 20; top 27 of 30, 17 of 20 | `lane-main-4b119a1-signoff`; `top-main-bcf91eb-signoff` |
| static IR drop | 1% lane, 2% top | lane 0.69%; top 1.57% | `lane-main-4b119a1-signoff`; `top-main-bcf91eb-signoff` |
| power | | lane 55.9 mW; top 538.5 mW with the eight lanes | `lane-main-4b119a1-signoff`; `top-main-bcf91eb-signoff` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage at both levels, constraints by mode, the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with ECO, slew and final stages, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input), the hand-off views with read-back, and CI.

Open, each in `signoff/pending` where it is a sign-off item:

- Release 1.0 has not been cut. Both levels and every project check pass in the `make signoff` of bcf91eb, and nothing is pending. That run, though, was the fourth invocation on its build folder: the first built every stage from an empty folder at 4b119a1, and the second and third rebuilt the top's final and slew stages after misses (`runs/release5.rst`).
- The 6.5 h target for a clean run has not been measured in one uninterrupted run. The first invocation built both levels from an empty folder, from 15:30 to 18:22. The fourth invocation's sign-off steps took 20:21 to 22:04.
- The top's hold margin at FF is +1.2 ps, and flat hold is also +1.2 ps. It comes from in-place VT swaps of the final hook on eleven cells.
- The lane's two mutant survivors change no output under legal input (`runs/lane_mutants_5739602.rst`), and the bar allows four:
  - `cp_corr.sv:197`, an inverted Q bit of a register read one hold cycle after its load; only samples one core cycle apart would show it;
  - `fft_address.sv:49`, the reset of `split_busy`, which follows a reset signal.
- The lane pins' 265 ps share was missed by 8.4 ps at global route of fd5d648. The 600 ps requirement holds at 523.2 ps.
- The top's six mutant survivors are within its bar and were not examined this time.
- Seven minor findings on the R16 commit rule (R16a to R16g in the design review).
- The top bench's four runs take about 64 to 80 s, over the 40 s that the sign-off tool advises.

Every run that decided something is in `runs/runs.csv`, with a record beside it.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts measure what the plan asks beyond it and never repeat its checks.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test and its cases, design, bench and coverage at both levels, the lane through placement with its floorplan check (and that check failing on a wrong database), early sign-off of both levels. Mutants are not in it: they run in each level's sign-off run (`make signoff`), since the lane's alone took 17 minutes of CI's 26. `.ci/run` from a clean clone with an empty HOME then took 16 min 54 s at 363951b on an idle machine, and 28 min 29 s at bcf91eb at nice 19 beside the top's sign-off |
| `make final-lane`, `make final-top` | each level from synthesis to GDS (the top with the lanes' GDS merged); each stage's database is kept in `build/flow/` and rebuilt only when its inputs' content changes |
| `make views`, `make views-readback` | both levels' hand-off views in `build/flow/*/views`, and each read back in OpenROAD or KLayout |
| `make skew-table` | `doc/skew_schedule.rst` from the schedule files and the final databases |
| `python3 scripts/stage_times.py` | the stage and step times of a clean `make signoff` |
| `make unit-tests` | the unit benches of the reset crossings (both FIFOs with synchronizers that take a change one edge late at random), double resets at the lane at every gap from 0 to 40 cycles, a core reset inside a frame, and the top's RTL scan outputs held low in func and shift through resets (`unit-scan-tie`, with `unit-scan-tie-fault` passing only when that bench fails on a copy of the RTL whose `scan_out[17:12]` is tied high); also part of `make ci` |
| `make signoff` (`SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`) | the lane rebuilt beside the top's synthesis, then the lane's `signoff` run beside the top's flow, then the top's run, each in every mode at every corner, then every project check and simulation and the hand-off views; writes `build/signoff/summary.txt` |
| `make checks`, `make check-<name>`, `make checks-fault` | the project's checks (flat timing, insertion, skew, offsets, hold buffers, utilization, channels, SLVT, clock-pin slew), one of them, and each failing on a planted bad input |
| `make sims`, `make sims-fault` | four-state reset, scan shift and netlist latency simulations, and each failing on a bad netlist |
| `make study-lane` | the lane floorplan study |
| `python3 -m model.selftest` | the model's own checks |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
