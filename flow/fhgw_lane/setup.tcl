set design fhgw_lane
set macros {fakeram_256x64 fakeram_256x128}
set design_json designs/fhgw_lane.json
set blocks {}
set design_params {}
if {[info exists ::env(ENGINE_WIDTH)] && $::env(ENGINE_WIDTH) ne ""} {
  lappend design_params ENGINE_WIDTH $::env(ENGINE_WIDTH)
}

# Units keep their module through synthesis. Their submodules are flattened
# into them, because constant inputs are not propagated across a kept boundary.
set keep_modules {cpri_rx cpri_fifo cp_corr sym_loop sample_buf fft_engine fft_butterfly fft_readout lane_regs}

set flow_sdc constraints/fhgw_lane/flow.sdc
set core_clock core_clk
set core_period 904

set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

set target_utilization 0.53
set place_density 0.62
set setup_margin 0
# After routing, hold at FF came out 13 ps worse than at global route (scan
# shift paths, -3.1 ps at a 10 ps margin in the run of a1bf9e4), and the ECO
# that mended them took 31 minutes.
set hold_margin 20
# On the routed lane only real misses are mended, with the 4 to 6 ps that a
# lane's hold loses in flat timing at the top. At 20 ps the ECO of the
# first 14-bit lane buffered 189 endpoints whose worst slack was +13.5 ps.
set eco_hold_margin 6

# M3 carried 59% of its tracks at global route and M4 15% (a flat 0.25), and
# the first pass of the detailed router left 14,143 violations, most of the
# lane's 66 minutes of routing. Fewer tracks on M2 and M3 push the long
# wires up to M4 and M5.
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15}

# scan chains: name, clock, input port, output port
set scan_chains {
  {core0 core_clk scan_core_in[0] scan_core_out[0]}
  {core1 core_clk scan_core_in[1] scan_core_out[1]}
  {core2 core_clk scan_core_in[2] scan_core_out[2]}
  {core3 core_clk scan_core_in[3] scan_core_out[3]}
  {cpri cpri_clk scan_cpri_in scan_cpri_out}
}
