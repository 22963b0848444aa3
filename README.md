# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) in one row under an L-shaped top (`fhgw_top`), with 72 SRAM macros.

![placed lane](runs/img/fhgw_lane_plan.png)

The picture is one placed lane (68.4 by 308.9 um): two mirrored macro columns, each with one carrier's 256x64 at the bottom and its three 256x128 above, pins facing the central column of logic.

## Status

**Not signed off.** The design is placed at both levels with slow-corner setup met on ideal clocks. Clock trees, routing, GDS and the full sign-off run have not been done, so every layout, parasitic and power figure is open. The figures below come from commit 9364d1e, rebuilt from a clean checkout by `make ci` (lane) and by the flow targets named in the table.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with OCV and 25 ps uncertainty | 904 ps | lane +27.1 ps, top +16.5 ps worst slack after placement, ideal clocks | `make place-lane`, `make place-top` |
| hold at FF, 10 ps uncertainty | 0 ps | lane +9.1 ps, top +4.5 ps after placement, ideal clocks | as above |
| bin latency, two windows ending together | 30,000 cycles | 25,418 cycles | lane bench `workload` |
| lane starting utilization | 53% | 52.9% | `make floorplan-lane` |
| SLVT share | 25% of cells | 0% (lane), under 0.1% (top) after placement | `place_cells.txt` |
| lane cells | 25,000 planned, 50,000 locked | 42,387 synthesized (`ENGINE_WIDTH` 16) | `make synth-lane` |
| top cells | 17,000 planned, 34,000 locked | 40,806 synthesized (lanes as blocks) | `make synth-top` |
| mutants caught, lane | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make ci` |
| mutants caught, top | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | `make ci` |
| insertion delay, skew, offsets, hold buffers | 350/600 ps, 80/100 ps, 90 ps, 10% | open: no clock tree yet | |
| top channels | 12 um | 8.64 um by construction of the floorplan; no check of the routed top yet | `flow/fhgw_top/floorplan.tcl` |
| static IR drop | 1% lane, 2% top | open | |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the bit-exact model (`model/`), the RTL of both levels, both self-checking benches (all runs pass), the lane's mutant bars, constraints by mode for both levels, the flow through placement at both levels, early sign-off of both levels, and the CI floorplan check.

Open, each also in `signoff/pending` where it is a sign-off item:

- The top's mutant score is one short of its bar (`runs/top_mutants.rst`).
- Scan stitching, the scan shift simulation and the four-state reset simulation are not written yet. The scan flops are in the netlist.
- Clock trees, the skew schedule, routing, GDS, hand-off views and `make signoff` are not written yet.
- Coverage is not yet held in CI. Its first run on the lane reached the bars.
- Both levels are larger than the requirements' estimates (`runs/size.rst`). `ENGINE_WIDTH` stays at 16: 14 comes nearest the estimate but saves only 2,000 cells (5%) and costs 12 dB of bin EVM in the model's self-test (-26 against -38 dB), so the choice is open.
- A loop that acquires a wrong peak and never locks does not acquire again, because only a locked loop counts lost measurements. This is a gap in the specification and the RTL.

Every run that decided something is in `runs/runs.csv`, with a record beside it.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: design, bench and mutants at both levels, the lane through placement with its floorplan check (and that check failing on a wrong database), early sign-off of both levels |
| `make place-lane`, `make place-top` | the flow through placement; each stage's database is kept in `build/flow/` and rebuilt only when its inputs' content changes |
| `make study-lane` | the lane floorplan study |
| `python3 -m model.selftest` | the model's own checks |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
