# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros.

![routed lane](runs/img/fhgw_lane_final.png)

The picture is one routed lane (68.4 by 308.9 um): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Not signed off.** A clean `make signoff` (a fresh clone of a1bf9e4 with an empty build folder, started at 19:34 UTC on 2026-12-25) has not reached its verdict: the lane's flow and sign-off and the top's flow finished, and the top's sign-off was stopped with the session (`runs/release.rst`). Routed with its ECO, that top has hold +0.1 ps at FF, no slew violation and setup -81.9 ps at SS on the func-mode scan-out paths that main now budgets differently (-5.2 ps on other paths), on the flow's own extraction. Lane figures below come from that run; top figures come from development builds at global route, named in each row.

- Lane (clean run, a1bf9e4): routed to 0 markers with its ECO; setup +15.2 ps at SS and hold +2.6 ps at FF in sign-off; power 56.1 mW. Sign-off ends SIGNOFF FAIL: 26 checks pass (slack, electrical, clocks, crossings, drc, lvs, ir, gatesim, coverage and mutants among them), `rtl` is open at 3 registers and 24 macro inputs (from 174 and 48 before synthesis kept every register apart), and `record` fails because `runs/signoff.csv` still held the figures of the lane before that change (`runs/lane_signoff_release.txt`). A recorded sign-off run on the same lane from the project's checkout then ended SIGNOFF OPEN, 27 checks passing and only `rtl` open, and wrote its figures to `runs/signoff.csv` (`runs/lane_signoff_record.txt`). The project's lane checks all pass on it (insertion 334.8 ps, skew 69.9 ps, offsets 59.5 ps, hold buffers 2.86%, SLVT 0.26%, starting utilization 52.92%).
- Top: its rtl miss (648 `u_uplane_tx` registers) was a naming artifact of synthesis, now removed (`runs/top_rtl_names.rst`). At global route at 6160a8d (development lane) it has no overflow, setup -8.5 ps and hold -9.1 ps, level lane pins, and its register tree's tail cut from 707 to 637 ps at SS. The tree still spreads 178 ps, and its latest register and, with the clean run's lane (334.8 ps inside), the lanes' registers stand over the 600 ps insertion budget (`runs/top_clock_repair.rst`). The top's ECO stage ran for the first time on a copy of the earlier routed top and took hold from -21.3 to -4.6 ps. In the clean run's top sign-off, stopped with the session before ir, drc, lvs and mutants reported, electrical, rtl, equiv, crossings, gatesim, bench, coverage, power, grid, macros, sdc and constraints passed; slack misses by 5.2 ps on one `u_uplane_tx` path (besides the old scan budget), and clocks on port-register skew (89.5 ps at SS against 45.2 ps at a bin writer's row register) (`runs/top_signoff_release_partial.txt`). `signoff/pending` now holds those figures, and the rows for electrical and rtl are gone.

RTL freeze was declared at commit d378ba2. One change followed, for a failing test: every RTL assertion now waits for a first reset (8ac0d73), because the top's gate-level runs start the lanes' RTL from a random state, where they fired at once. Synthesis ignores assertions, and the register that arms them appears in neither synthesized netlist. The RTL has not changed since.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +15.2 ps (sign-off); top -8.5 ps at global route | lane: clean run (a1bf9e4); top: global route (6160a8d) |
| hold at FF, 10 ps uncertainty | 0 ps | lane +2.6 ps (sign-off); top -9.1 ps at global route | as above |
| slew (Liberty and SDC, 320 ps) | 0 misses | lane 0 | lane sign-off (a1bf9e4) |
| core insertion delay | 350 ps in a lane, 600 ps from the top pin | lane 334.8 ps at SS; top at global route: lanes' registers 569 ps with the earlier lane, latest top register 637.3 ps at SS (open) | `check-lane-insertion` on the clean run's lane; `clock_report.tcl` at the top's global route (6160a8d) |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 69.9 ps (SS, worst corner); top 178.2 ps at SS at global route (open) | `check-lane-skew`; top as above |
| scheduled offsets | within 90 ps, all listed | lane: `sram_early` only, largest measured offset 59.5 ps, nothing unlisted | `check-lane-offsets` |
| hold buffers | 10% of cell area | lane 2.86%; top 2.08% at global route | `check-lane-hold-buffers`; top `global_route` (6160a8d) |
| SLVT share | 25% of cells | lane 0.26%; top 0.84% (earlier routed top) | `check-lane-slvt`, `runs/top_checks.txt` |
| lane starting utilization | 53% | 52.92% (55.16% after routing) | clean run (a1bf9e4) |
| top channels | 12 um | 9.18 um between lanes, 10.87 um beside a bin buffer | `check-floorplan-top` at global route, `check-top-channels` |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0 | top `global_route` |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles on the RTL | lane bench `workload` |
| lane cells | 25,000 planned, 50,000 locked | 42,686 synthesized (`ENGINE_WIDTH` 16) | lane sign-off `size` (a1bf9e4) |
| top cells | 17,000 planned, 34,000 locked | 44,772 at the skew stage (lanes as blocks) | top (a1bf9e4) |
| coverage, lines and branches | 90% | lane 98.9% / 98.4%, top 98.3% / 97.3% | `runs/coverage.rst` (d378ba2) |
| mutants caught | 26 of 30, 14 of 20 | lane 26 of 30, 19 of 20; top 26 of 30, 17 of 20 | `runs/lane_mutants.rst`, `runs/top_mutants.rst` |
| static IR drop | 1% lane, 2% top | lane passes with ideal supplies on its M6 pins; top 4.45% on the earlier grid, bin-buffer straps added since and not yet judged | lane sign-off; `runs/top_clock_repair.rst` |
| power | | lane 56.1 mW on the workload at 904 ps | lane sign-off (a1bf9e4) |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage and mutants at both levels, constraints by mode (the top's shift mode now budgets its APB and stream ports from the mean clock arrival), the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input), and CI.

Open, each also in `signoff/pending` where it is a sign-off item:

- The clean `make signoff` of a1bf9e4 has not reached its verdict. The lane took 2 h 20 min to its views and 62 minutes to sign off, the top 3 h 18 min from the lane's views to its GDS; the top's sign-off (drc now at 10 threads), the project's checks and the simulations remain, and the same command in its clone finishes them (`runs/release.rst`). Its top still has the func-mode scan budgets of 300 ps and uneven trunk branches, both changed on main since.
- Lane `rtl`: 3 registers and 24 macro inputs. Synthesis's word-width reduction (`wreduce`, in the coarse step) drops the top bit of a flop whose input is sign-extended, keep or not, as a small case showed. A trial synthesis of the lane that maps the kept flops to single bits right after `proc` keeps both bits (6,189 flops, area +0.1%); it is not yet in the flow, because the lane must then be rebuilt and recorded again. Each held sample's bit 31 repeats bit 30 (sign extension), and synthesis still gives the two bits of `held_sample` and `assembly` one flop, so the RTL's bit 31 has no partner; `t_pred[23]` of both loops and `u_cpri_rx.boundary_bfn` are reported differing and are not explained. The bench on the final netlist (gatesim) and the final-to-synthesized equivalence pass.
- Top clock: the register tree spreads 178 ps at SS and its latest register arrives at 637 ps, and with the clean run's lane (334.8 ps of insertion) the lanes' registers sit near 620 ps, both against 600 ps. `-balance_levels` is obsolete in this OpenROAD and changed nothing.
- Top: `u_uplane_tx/message_onehot` into `row_a` misses setup by 5.2 ps in the clean run (38.5 ps in the ECO trial). Port-register skew is 89.5 ps at a bin writer's row register. Static IR drop with the new bin-buffer straps, drc and lvs wait for the clean run's top sign-off to finish.
- Flat timing (`runs/top_checks.txt`, development data of the earlier top) missed setup on the func-mode scan-out path against the 300 ps budget that main no longer applies, and hold by 30.7 ps at FF on the top's scan-in links.
- A carrier whose lane has no link keeps a commit pending until a symbol completes or the core is reset, so firmware cannot update its sections meanwhile (review case R16).
- Both levels are larger than the requirements' estimates (`runs/size.rst`). `ENGINE_WIDTH` stays at 16: 14 comes nearest the estimate but saves only 2,000 cells (5%) and costs 12 dB of bin EVM in the model's self-test, so the choice is open.
- The benches leave the lowest bin bits nearly constant (`bin_i` bits 0 and 1 and `bin_q` bit 0 are 0 on all but one expected line), so a fault there passes the workload. The top bench's runs take about 60 s, over the 40 s that the sign-off tool advises. The four-state reset simulation and the scan shift simulation ran on the synthesized and clock-tree netlists only.
- Runs outside the project's folder (the clean clone) find no lock beside them, so their sign-off reports `lock` as N/A; CI and runs from the project's own checkout compare it.

Every run that decided something is in `runs/runs.csv`, with a record beside it.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts measure what the plan asks beyond it and never repeat its checks.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test and its cases, design, bench and coverage at both levels, mutants at the lane, the lane through placement with its floorplan check (and that check failing on a wrong database), early sign-off of both levels |
| `make final-lane`, `make views-lane` | the lane from synthesis to GDS, then its LEF, Liberty (one session a corner), netlist, SPEF and SDC; each stage's database is kept in `build/flow/` and rebuilt only when its inputs' content changes |
| `make final-top` | the top from synthesis to GDS, with the lanes' GDS merged |
| `make signoff` | the lane rebuilt beside the top's synthesis, then the lane's `signoff` run beside the top's flow, then the top's run, each in every mode at every corner, then every project check and simulation; writes `build/signoff/summary.txt` |
| `make checks`, `make check-<name>`, `make checks-fault` | the project's checks (flat timing, insertion, skew, offsets, hold buffers, utilization, channels, SLVT, clock-pin slew), one of them, and each failing on a planted bad input |
| `make sims`, `make sims-fault` | four-state reset, scan shift and netlist latency simulations, and each failing on a bad netlist |
| `make study-lane` | the lane floorplan study |
| `python3 -m model.selftest` | the model's own checks |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
