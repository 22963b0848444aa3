# Dalhart-FHGW

Dalhart-FHGW is a downlink fronthaul converter. It takes eight CPRI option 3 links from an LTE baseband unit, finds every OFDM symbol of the 16 antenna-carriers from its cyclic prefix, transforms it with a 2,048-point FFT, and sends the configured PRB sections as O-RAN split 7.2 U-plane messages (eCPRI, 9-bit block floating point) on a 64-bit AXI4-Stream to a 25G Ethernet MAC. It is built in ASAP7 at a 1,105.92 MHz core clock as eight hardened lanes (`fhgw_lane`) under a top (`fhgw_top`), with 72 SRAM macros.

## Status

Not signed off. The RTL, benches, constraints and the flow through placement exist; clock trees, routing and the full sign-off run are still open.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock | 904 ps | open | |
| bin latency (lane) | 30,000 cycles | open | |

## Layout

Open.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, the lane through global placement, early sign-off of both levels, the floorplan check |
