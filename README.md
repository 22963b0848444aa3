# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros.

![routed lane](runs/img/fhgw_lane_final.png)

The picture is one routed lane (68.4 by 308.9 um): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Not signed off.** Figures below come from the lane rebuilt from synthesis at commit 3e4e670 (ECO of 89c5be0) and from a top rebuilt to global route at commits 06c61e2 to 89c5be0 against an earlier routed lane (974d1fa), as `runs/lane_rebuild.rst` and `runs/top_rebuild.rst` record. One `make signoff` from a clean checkout has not yet run to its end.

- Lane: the rebuilt lane's sign-off run after its ECO ends SIGNOFF OPEN: 27 checks pass (slack, electrical, clocks, crossings, drc, lvs, ir, gatesim, coverage and mutants among them) and only `rtl` is open, listed in `signoff/pending` (`runs/lane_signoff_rebuild_eco.txt`). `runs/signoff.csv` holds its figures. The project's lane checks all pass (`runs/lane_checks.txt`).
- Top: rebuilt against the routed lane's views, it reaches global route with no overflow, setup -5.9 ps and hold -1.2 ps, and its lanes' registers within the 600 ps insertion budget. Its own register tree has a 150 ps tail (skew 240 ps). It was routed to 0 markers and streamed to GDS without its ECO, and misses setup by 41.7 ps and hold by 21.3 ps on the flow's extraction (`runs/top_rebuild.rst`). Its sign-off run on that database (`-D lane_dir=build/flow/lane_r1`) passes mutants, structure (with the APB inputs that the interface ignores listed), crossings, grid, parasitics, macros, lvs, sdc, power, bench and coverage, and gatesim once the bench's apb run held the CPRI resets for their minimum length (run `top_gatesim2`). It misses slew (221 pins at SS on clock-tree leaf inputs), slack (func-mode scan budgets and 41 hold links), clocks (port-register skew 161 ps, clock-pin slew), static IR drop (4.45% against 2% at a bin buffer) and rtl (648 `u_uplane_tx` registers reported differing), each in `signoff/pending`. Its drc had checked 146 of 845 windows when the session ended, so the run has no verdict (`runs/top_signoff_rebuild.txt`).

RTL freeze was declared at commit d378ba2. One change followed, for a failing test: every RTL assertion now waits for a first reset (8ac0d73), because the top's gate-level runs start the lanes' RTL from a random state, where they fired at once. Synthesis ignores assertions, and the register that arms them appears in neither synthesized netlist.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +34.2 ps (sign-off passes); top -5.9 ps at global route, -41.7 ps routed without ECO | lane `final`, top `global_route` and `final` (89c5be0) |
| hold at FF, 10 ps uncertainty | 0 ps | lane +7.5 ps (sign-off passes); top -1.2 ps at global route, -21.3 ps routed without ECO | as above |
| slew (Liberty and SDC, 320 ps) | 0 misses | lane 0 after the ECO | lane sign-off |
| core insertion delay | 350 ps in a lane, 600 ps from the top pin | lane 303.8 ps at SS; top: lanes' registers 582 ps at SS at global route, 802.5 ps at SS to the latest top register after routing (open) | `make check-lane-insertion`, `check-top-insertion` (`runs/top_checks.txt`) |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 63.9 ps (FF, worst corner); top 233.5 ps at SS after routing (open) | `check-lane-skew`, `check-top-skew` |
| scheduled offsets | within 90 ps, all listed | lane: `sram_early` only, largest measured offset 60.2 ps, nothing unlisted | `make check-lane-offsets` |
| hold buffers | 10% of cell area | lane 2.74%, top 4.02% (project checks) | `runs/lane_checks.txt`, `runs/top_checks.txt` |
| SLVT share | 25% of cells | lane 0.25%, top 0.84% | as above |
| lane starting utilization | 53% | 52.94% (54.85% after routing) | `make floorplan-lane` |
| top channels | 12 um | 9.18 um between lanes, 10.87 um beside a bin buffer | `check-floorplan-top` at global route, `check-top-channels` |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow; M2 98 of 240 tracks, M4 94 of 180, M6 34 of 135 | top `global_route` (89c5be0) |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles on the RTL | lane bench `workload` |
| lane cells | 25,000 planned, 50,000 locked | 42,390 synthesized (`ENGINE_WIDTH` 16) | lane sign-off `size` |
| top cells | 17,000 planned, 34,000 locked | 47,398 at global route with 2,583 hold buffers (lanes as blocks) | top `global_route` |
| coverage, lines and branches | 90% | lane 98.9% / 98.4%, top 98.3% / 97.3% | `runs/coverage.rst` (d378ba2) |
| mutants caught | 26 of 30, 14 of 20 | lane 26 of 30, 19 of 20; top 26 of 30, 17 of 20 | `runs/lane_mutants.rst`, `runs/top_mutants.rst` |
| static IR drop | 1% lane, 2% top | lane passes with ideal supplies on its M6 pins; top not run | lane sign-off |
| power | | lane 55.9 mW on the workload at 904 ps | lane sign-off |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage and mutants at both levels, constraints by mode (the top's shift mode now budgets its APB and stream ports from the mean clock arrival), the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input), and CI.

Open, each also in `signoff/pending` where it is a sign-off item:

- The lane's `rtl` check cannot show 174 of 6,070 registers and 48 of 984 macro inputs equal to the RTL (from 893 registers before synthesis kept the flops' names). The CPRI FIFO's read data, the correlators' power compare, the address dividers' quotients and one write-data bit in sixteen of one sample-buffer bank lead. Whether synthesis merged or moved them, or something differs, is not settled; the bench on the final netlist (gatesim) and the final-to-synthesized equivalence pass.
- The top was routed in this pass but not mended by its ECO nor judged to its end. Its register tree leaves the bin writers' row registers at the die's top edge some 150 ps late (insertion 707 ps, skew 240 ps at SS at global route), and hold repair on lane-to-top paths is slow (2,583 buffers, an hour at global route). It was built against the lane of 974d1fa, whose die is 0.216 um wider than the rebuilt lane's, so it must be built again against the rebuilt lane before sign-off. The items of its first pass stay in `signoff/pending` until a run replaces them.
- Flat timing (`runs/top_checks.txt`, development data) misses setup by 423.6 ps at SS in func mode on the path from lane 7's last scan register to `scan_out[1]`, as the top's own sign-off does against the 0.3 ns func-mode scan budget, and hold by 30.7 ps at FF on the top's scan-in links. Its first run read 1,106 ps on crossings from `core_clk` into each lane's `cpri_clk`, which the flat constraints then lacked; they now bound that direction as the lane's own SDC does.
- `make signoff` has not run to its end from a clean checkout. The lane takes about two hours to GDS and an hour to sign off, the top about three and two, so a whole run needs most of a session even with the lane's sign-off beside the top's flow.
- The project's clock checks read the lanes' parasitics with the wrong path divider until 9f71d6e, which left every net with a slash in its name unannotated (`runs/measure_parasitics.rst`). The lane's skew miss (84.6 ps) came from that, and flat-timing and top figures from earlier runs are void. Every check now fails on a loaded driver without parasitics.
- A carrier whose lane has no link keeps a commit pending until a symbol completes or the core is reset, so firmware cannot update its sections meanwhile (review case R16).
- Both levels are larger than the requirements' estimates (`runs/size.rst`). `ENGINE_WIDTH` stays at 16: 14 comes nearest the estimate but saves only 2,000 cells (5%) and costs 12 dB of bin EVM in the model's self-test, so the choice is open.
- The benches leave the lowest bin bits nearly constant (`bin_i` bits 0 and 1 and `bin_q` bit 0 are 0 on all but one expected line), so a fault there passes the workload. The top bench's runs take about 60 s, over the 40 s that the sign-off tool advises. The four-state reset simulation and the scan shift simulation ran on the synthesized and clock-tree netlists only.

Every run that decided something is in `runs/runs.csv`, with a record beside it.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts measure what the plan asks beyond it and never repeat its checks.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test and its cases, design, bench and coverage at both levels, mutants at the lane, the lane through placement with its floorplan check (and that check failing on a wrong database), early sign-off of both levels |
| `make final-lane`, `make views-lane` | the lane from synthesis to GDS, then its LEF, Liberty (one session a corner), netlist, SPEF and SDC; each stage's database is kept in `build/flow/` and rebuilt only when its inputs' content changes |
| `make final-top` | the top from synthesis to GDS, with the lanes' GDS merged |
| `make signoff` | the lane rebuilt, then its `signoff` run beside the top's flow, then the top's run, each in every mode at every corner, then every project check and simulation; writes `build/signoff/summary.txt` |
| `make checks`, `make check-<name>`, `make checks-fault` | the project's checks (flat timing, insertion, skew, offsets, hold buffers, utilization, channels, SLVT, clock-pin slew), one of them, and each failing on a planted bad input |
| `make sims`, `make sims-fault` | four-state reset, scan shift and netlist latency simulations, and each failing on a bad netlist |
| `make study-lane` | the lane floorplan study |
| `python3 -m model.selftest` | the model's own checks |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
