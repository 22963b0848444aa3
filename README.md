# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros. The FFT engine is 14 bits wide (`ENGINE_WIDTH` 14).

![routed lane](runs/img/fhgw_lane_final.png)

The picture is the routed lane of e8df8fd (67.5 by 308.88 um, `runs/lane_signoff_bffa74b.txt`): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Both levels give SIGNOFF PASS on the layouts of bffa74b, but not in one run, and the lane's skew misses its project limit; not released.** All figures here are from the `make signoff SIGNOFF_RECORD=--record` of bffa74b and the top's sign-off run again after it (`runs/release4.rst`), on the lane of e8df8fd and the top of d00f9e4, whose layouts bffa74b's files rebuild. Main after 4b119a1 changes the lane's skew stage, so its files build a new lane, which these figures are not of.

- **Lane: SIGNOFF PASS**, 28 checks (`runs/lane_signoff_bffa74b.txt`, run `lane-main-e8df8fd-signoff`). Mutants catch 28 of 30 and 19 of 20, after lane logic that served no function was removed (1c522c1). Setup is +14.2 ps at SS and hold +1.5 ps at FF.
- **Top: SIGNOFF FAIL on `levels` alone in `make signoff`** (`runs/top_signoff_bffa74b.txt`, run `top-main-d00f9e4-signoff`). Its sign-off started beside the lane's, because the top's flow had nothing to rebuild, and found no lane run. Since dffc1d8 the step waits for the lane's. Every other check passes:
  - setup +12.1 ps at SS and hold +2.1 ps at FF;
  - worst slew 318.9 ps, with the lanes' inputs now judged at 120 ps;
  - IR drop 1.40% on VDD and 1.29% on VSS;
  - drc, lvs, gatesim, crossings and mutants (27 of 30 and 17 of 20).
- **Top: SIGNOFF PASS** when its sign-off ran again on the same layout after the lane's run, 29 checks with `levels` (`runs/top_signoff_bffa74b_rerun.txt`, run `top-main-d00f9e4-signoff-again`). Power is 538.9 mW there, each lane counted at its run's 55.94 mW.
- **Project checks:** all pass but **`lane_skew`**, 81.7 ps at FF against 80 ps (pending row `lane_skew`). Flat timing passes, with setup +12.1 ps at SS and hold +1.5 ps at FF.
- **Simulations and views:** the scan, reset and latency simulations and the hand-off views pass.

The changes for issue 28 are listed in `runs/release4.rst`:
- the ECO's slew repair places its buffers halfway, and a slew stage follows the ECO's route at both levels;
- each lane input carries a `max_transition` of 120 ps in the lane's views;
- the ECO hook adds setup margins at the lanes;
- `take_read` is tapped 50 ps early;
- the top's global-route repair rounds go on while they gain;
- the ECO hook removes every buffer left without load;
- the top's final hook makes hold swaps in place.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +14.2 ps; top +12.1 ps; flat +12.1 ps | `lane-main-e8df8fd-signoff`; `top-main-d00f9e4-signoff`; `flat_timing` in `runs/release4.rst` |
| hold at FF, 10 ps uncertainty | 0 ps | lane +1.5 ps; top +2.1 ps; flat +1.5 ps | as above |
| slew (Liberty and SDC, 320 ps; 120 ps at lane inputs) | 0 misses | lane 0 (worst 287 ps); top 0 (worst 318.9 ps) | `lane-main-e8df8fd-signoff`; `top-main-d00f9e4-signoff` |
| core insertion delay | 330 ps in a lane, 265 ps to a lane pin, 600 ps from the top pin | lane 315.0 ps at SS (the check's bar is 350 ps); top 534.6 ps at SS flat; lane pins 270.8 to 273.4 ps at SS at global route of fd5d648, the project's 265 ps share missed by 8.4 ps | `check-lane-insertion`, `check-top-insertion` in `runs/release4.rst`; `top-main-fd5d648` |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 81.7 ps at FF, a miss; block 86.1 ps at FF flat | `check-lane-skew`, `check-top-skew` in `runs/release4.rst` |
| scheduled offsets | within 90 ps, all listed | lane 60.8 ps, nothing unlisted; top 65.6 ps, nothing unlisted | `check-lane-offsets`, `check-top-offsets` in `runs/release4.rst` |
| hold buffers | 10% of cell area | lane 8.40%; top 1.63% | `check-lane-hold-buffers`, `check-top-hold-buffers` in `runs/release4.rst` |
| SLVT share | 25% of cells | lane 0.27%; top 2.22% | `check-lane-slvt`, `check-top-slvt` in `runs/release4.rst` |
| lane starting utilization | 53% | 52.84% | `check-lane-utilization` in `runs/release4.rst` |
| die area (goals) | lane 21,000 um2, top 410,000 um2 | lane 20,849 um2; top 403,540 um2 (`goals` passes) | `lane-main-e8df8fd-signoff`; `top-main-d00f9e4-signoff` |
| top channels | 12 um | `check-top-channels` passes at 10.87 um beside a bin buffer; 8.64 um between lanes and at the row's ends by the lane positions | `runs/release4.rst` |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0, trial H included | top `global_route` |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles | lane bench `workload` (`lane-main-e8df8fd-signoff`) |
| lane cells | 25,000 planned, 50,000 locked | 41,024 synthesized | `lane-main-e8df8fd-signoff` `size` |
| top cells | 17,000 planned, 34,000 locked | 42,172 synthesized with lanes as blocks (`size` passes) | `top-main-d00f9e4-signoff` |
| coverage, lines and branches | 90% | both levels pass | `lane-main-e8df8fd-signoff`; `top-main-d00f9e4-signoff` |
| mutants caught | 26 of 30, 14 of 20 | lane 28 of 30, 19 of 20; top 27 of 30, 17 of 20 | `lane-main-e8df8fd-signoff`; `top-main-d00f9e4-signoff` |
| static IR drop | 1% lane, 2% top | lane passes; top VDD 1.40%, VSS 1.29% | `lane-main-e8df8fd-signoff`; `top-main-d00f9e4-signoff` |
| power | | lane 55.9 mW; top 538.9 mW with the eight lanes | `lane-main-e8df8fd-signoff`; `top-main-d00f9e4-signoff-again` |
## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage at both levels, constraints by mode, the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input; in the clean run of a1bf9e4 the four-state reset and scan shift simulations passed on both levels' final netlists), the hand-off views with read-back, and CI.

Open, each in `signoff/pending` where it is a sign-off item:

- One run: the two SIGNOFF PASS verdicts came from two invocations on the same layouts, not from one `make signoff`.
- Lane skew (`lane_skew`): 81.7 ps at FF against 80 ps. The late end is an `sram_early` macro pin tapped 64 um away, whose wire charged the pin in 46.8 ps at FF; it arrived 17.8 ps after the mean instead of 40 ps before it. The skew stage of 4b119a1 tries a clock buffer beside such a pin; the lane it builds has not yet been routed or judged.
- Release 1.0: it needs both levels at SIGNOFF PASS in one `make signoff`, with every project check passing and nothing pending.
- The 6.5 h target for a clean run has not been measured. This session's `make signoff` runs started from a build folder that held earlier stages, and were stopped and restarted (`runs/release4.rst`).
- The lane's hold margin at FF is 1.5 ps, and flat hold is also +1.5 ps.
- `doc/skew_schedule.rst` and the specification's measured figures were not regenerated from these layouts. They still give the layouts of f81b7a9 and earlier, and the new `take_read_early` entry has no figures there.
- The lane's two mutant survivors change no output under legal input (`runs/lane_mutants_5739602.rst`), and the bar allows four:
  - `cp_corr.sv:197`, an inverted Q bit of a register read one hold cycle after its load; only samples one core cycle apart would show it;
  - `fft_address.sv:49`, the reset of `split_busy`, which follows a reset signal.
- The lane pins' 265 ps share was missed by 8.4 ps at global route of fd5d648. The 600 ps requirement holds at 534.6 ps.
- The top's mutant survivors are within its bar and were not examined this time.
- Seven minor findings on the R16 commit rule (R16a to R16g in the design review).
- The top bench's four runs take about 67 to 80 s, over the 40 s that the sign-off tool advises.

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
