# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros.

![routed lane](runs/img/fhgw_lane_final.png)

The picture is one routed lane, as rebuilt with single-bit flops (69.0 by 308.9 um, `runs/lane_signoff_record.txt`): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Not signed off.** The clean `make signoff` of a1bf9e4 (a fresh clone with an empty build folder, started 2026-12-25 19:34 UTC) reached its verdict on 2026-12-26, after its top's sign-off was run again in the same clone on the same routed top: `overall FAIL` (`runs/release.rst`, `runs/release_summary.txt`). Main has since changed the synthesis, the top's scan order, skew schedule, supply mesh and trunk rule for the misses it showed; those changes have been through the top's global route only. A clean run of main's flow started at 05:40 UTC on 2026-12-26 and, at about 8 h 20 min end to end, is left to finish in the next session in its own folder (`runs/release2.rst`).

- Lane: rebuilt with main's synthesis (single-bit flops for every register, 57a8717) and signed off with `--record` from the project's checkout: SIGNOFF OPEN, 27 checks passing and only `rtl` open, now on one register, `u_cpri_rx.boundary_bfn`, whose cause is not explained; setup +4.2 ps at SS, hold +9.2 ps at FF, power 56.2 mW (`runs/lane_signoff_record.txt`, figures in `runs/signoff.csv`). Its project checks (`runs/lane_checks_new.txt`): insertion 319.8 ps, hold buffers 2.70%, SLVT 0.30%, starting utilization 52.85% pass; skew 98.1 ps against 80 ps and offsets 113.0 ps against 90 ps fail, because the skew stage tapped the two history macros' clocks from nets ahead of the tree through long wires. The lane of the clean run at a1bf9e4 had passed every project check (skew 69.9 ps) with `rtl` open on 3 registers and 24 macro inputs.
- Top (clean run, a1bf9e4): routed to 0 router violations with its ECO; sign-off SIGNOFF FAIL with 20 checks passing, drc and lvs among them (`runs/top_signoff_release.txt`). It misses: `routing`, 23 M4 spacing errors along the clock trunk, whose rule broke the kit's width and spacing tables; `ir`, 4.46% on VDD at bin buffer 7 and 4.90% on VSS at lane 7 against 2%; `slack`, -5.2 ps at SS in `u_uplane_tx` (besides the func-mode scan budget of that commit); `clocks`, port-register skew 89.5 ps against 45.2 ps at a scan chain's first flop; `levels` (the lane's report) and `record` (no top row in `runs/signoff.csv` yet). `rtl` and `electrical` failed only on pending rows that main had already removed. The project's checks: flat timing -109.2 ps (the same scan budget), insertion from the top pin 713.8 ps, block skew 155.4 ps and 310 unlisted offsets, all set by bin writers 6 and 7's row registers, whose leaf buffers hang 85 to 145 um from their parent.
- Main's changes (`runs/top_tree_grid.rst`): the top's chains run as rings that end at their ports' height; `u_uplane_tx`'s message-select registers are clocked 50 ps early; M8 and M9 carry a 2.0 um strap of each net every 5.4 um instead of 1.6 um every 21.6 um; the trunk keeps minimum width at twice the minimum spacing. At global route (development top on the clean run's lane, trial C) there is no overflow, setup -73.4 ps at SS on the reset fan-out and hold -1.4 ps at FF; the lane pins lie within 1.7 ps, and the register tree spreads from 485 to 682 ps at SS. A register-tree change that looked better on placement parasitics (buffers 100 um apart and moved to their loads) spread the tree to 774 ps on global-route parasitics and stopped the global router's repair pass, and was taken back. On branch `topclk` (`runs/top_clock_gr.rst`) the trunk takes the kit's next legal wide rule, the top's registers grow as four trees by region, and each tree's delay chain is set on a measurement global route; on a saved placement of main the lane pins arrive at 262.1 to 263.6 ps, the top's registers at 515.4 to 549.4 ps, insertion 563.9 ps and block skew 48.5 ps at SS (69.6 ps at FF) on global-route parasitics, with no overflow and hold +0.6 ps at FF after repair. The figures recorded before for the register tree at global route were placement estimates.

RTL freeze was declared at commit d378ba2. One change followed, for a failing test: every RTL assertion now waits for a first reset (8ac0d73), because the top's gate-level runs start the lanes' RTL from a random state, where they fired at once. Synthesis ignores assertions, and the register that arms them appears in neither synthesized netlist. The RTL has not changed since.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +4.2 ps (sign-off of the rebuilt lane; +15.2 ps at a1bf9e4); top -5.2 ps in sign-off besides -89.5 ps on the scan-out path at that commit's 300 ps budget (main: 20 ps); main's top -73.4 ps at global route | lane and top: clean run (a1bf9e4); main: trial C at global route (b87b28c) |
| hold at FF, 10 ps uncertainty | 0 ps | lane +9.2 ps (rebuilt lane), top +0.1 ps (sign-off, a1bf9e4); main's top -1.4 ps at global route | as above |
| slew (Liberty and SDC, 320 ps) | 0 misses | lane 0, top 0 (its electrical check failed only on a stale pending row) | sign-off (a1bf9e4) |
| core insertion delay | 350 ps in a lane, 600 ps from the top pin | lane 319.8 ps at SS (rebuilt lane; 334.8 ps at a1bf9e4); from the top pin 713.8 ps at SS (open) | `check-lane-insertion`, `check-top-insertion` on flat timing (a1bf9e4) |
| skew outside scheduled offsets | 80 ps in a lane, 100 ps block-wide | lane 98.1 ps at SS on the rebuilt lane (open; 69.9 ps at a1bf9e4); block 155.4 ps at SS (open) | `check-lane-skew`, `check-top-skew` (a1bf9e4) |
| scheduled offsets | within 90 ps, all listed | lane: `sram_early` only, nothing unlisted, largest 113.0 ps on the rebuilt lane (open; 59.5 ps at a1bf9e4); top: largest listed 70.0 ps, 310 unlisted pins beyond 100 ps (open) | `check-lane-offsets`, `check-top-offsets` (a1bf9e4) |
| hold buffers | 10% of cell area | lane 2.70% (rebuilt lane); top 4.59% | `check-*-hold-buffers` (a1bf9e4) |
| SLVT share | 25% of cells | lane 0.30% (rebuilt lane); top 0.67% | `check-*-slvt` (a1bf9e4) |
| lane starting utilization | 53% | 52.92% at a1bf9e4; 52.85% with main's synthesis | clean run (a1bf9e4); development lane (57a8717) |
| top channels | 12 um | 9.18 um between lanes, 10.87 um beside a bin buffer | `check-top-channels` (a1bf9e4) |
| R5, channel above lanes 4 to 7 | no overflow | 0 overflow at every global route since 89c5be0; detail-routed with no router violation at a1bf9e4, where sign-off's routing check found the trunk rule's 23 spacing errors | top `global_route`, `routing` (a1bf9e4) |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles on the RTL | lane bench `workload` |
| lane cells | 25,000 planned, 50,000 locked | 42,535 synthesized (`ENGINE_WIDTH` 16) | lane sign-off `size` (rebuilt lane, 57a8717) |
| top cells | 17,000 planned, 34,000 locked | 44,772 at the skew stage (lanes as blocks) | top (a1bf9e4) |
| coverage, lines and branches | 90% | lane 98.9% / 98.4%, top 98.3% / 97.3% | `runs/coverage.rst` (d378ba2) |
| mutants caught | 26 of 30, 14 of 20 | lane 26 of 30, 19 of 20; top 26 of 30, 17 of 20 | `runs/lane_mutants.rst`, `runs/top_mutants.rst` |
| static IR drop | 1% lane, 2% top | lane passes with ideal supplies on its M6 pins; top 4.46% VDD, 4.90% VSS (open; main's denser M8/M9 mesh not yet judged) | sign-off (a1bf9e4) |
| power | | lane 56.2 mW (rebuilt lane), top 537.9 mW (all eight lanes included) on the workload at 904 ps | sign-off (a1bf9e4) |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches, coverage and mutants at both levels, constraints by mode (the top's shift mode now budgets its APB and stream ports from the mean clock arrival), the crossings of both levels, the flow from synthesis to GDS as Makefile stages at both levels with an ECO stage, scan chains stitched by location, the lane's clock tree and skew schedule, the project's own checks and gate-level simulations (each seen to fail on a planted bad input), and CI.

Open, each also in `signoff/pending` where it is a sign-off item:

- A clean `make signoff` of main. The one of a1bf9e4 needed about 8 h 20 min end to end (lane 2 h 20 min to its views, the top 3 h 18 min from the lane's views to its GDS, the top's sign-off 2 h 24 min at 10 threads, of which drc alone 2 h 18 min, then the checks 18 min; the lane's sign-off runs beside the top's flow), more than a session, so it was finished in a second session in the same clone, where each stage is redone only if its inputs' content changed.
- Lane `rtl`: one register, `u_cpri_rx.boundary_bfn`, on the rebuilt lane (3 registers and 24 macro inputs at a1bf9e4, most of them sign-extended registers' top flops that word-width reduction dropped, now kept). Its RTL bits 0 to 7 and the netlist's `bfn[8]` to `bfn[11]` and `boundary_bfn[0]` find no partner; the cause is not explained. The bench on the final netlist (gatesim) and the final-to-synthesized equivalence pass.
- Lane skew (98.1 ps) and offsets (113.0 ps) on the rebuilt lane: the skew stage chose taps for the two correlator history macros on nets ahead of the clock tree (one on the lane's clock input before the root), so each hangs on a long wire whose delay moves between corners. The stage's tap search needs a bound on the tap's distance from the pin, and the lane a rebuild from its skew stage. A trial of the skew stage with taps at most 40 um from the pin (a worktree, not on main) fed both history macros from level-2 nets of the tree, with the entry's mean at -35.8 ps at SS and -15.3 ps at FF on placement parasitics (-41.6 and -12.2 ps as built); it has not been routed.
- Top clock: insertion from the top pin 713.8 ps and block skew 155.4 ps at SS (a1bf9e4). The lanes' registers alone come to about 633 ps (pins near 298 ps plus the lane's 334.8 ps), so the trunk, the lane's tree or both must shorten. The register tree's tail sits at bin writers 6 and 7's row registers, whose leaf buffers hang 85 to 145 um from their parent below the bin buffers; a fix has to be judged on global-route parasitics (`runs/top_tree_grid.rst`).
- Top `ir`, `slack`, `clocks`, `routing`: each has a change on main (dense mesh, early message-select registers, ring-ordered chains, legal trunk rule), none yet detail-routed and signed off. At global route main's top misses setup by 73.4 ps on the reset fan-out from `core_rst_n_sync`.
- Top `levels` needs the lane's report to pass, and `record` a top row in `runs/signoff.csv` from a run with `--record`.
- Flat timing at a1bf9e4 missed setup only on the func-mode scan-out path against that commit's 300 ps budget; hold passed at every corner.
- Both levels are larger than the requirements' estimates (`runs/size.rst`). `ENGINE_WIDTH` stays at 16: 14 comes nearest the estimate but saves only 2,000 cells (5%) and costs 12 dB of bin EVM in the model's self-test, so the choice is open.
- The benches leave the lowest bin bits nearly constant (`bin_i` bits 0 and 1 and `bin_q` bit 0 are 0 on all but one expected line), so a fault there passes the workload. The top bench's four runs take about 80 s, over the 40 s that the sign-off tool advises; the `silence` run alone takes about 20 s, most of it spent before the first symbol and in the 118.5 us of silence that it waits for. The four-state reset simulation and the scan shift simulation ran on the synthesized and clock-tree netlists only.
- Seven findings on the commit rule of review case R16 (R16a to R16g in the design review), all minor. None changes a message, and two cover a MAC stall that holds a sending carrier's commit and a repeated commit that switches a silent carrier back.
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
