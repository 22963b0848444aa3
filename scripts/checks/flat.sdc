# lane constraints that the top's own SDC never sees, because the top is
# timed against the lane's views

# the CPRI FIFO inside each lane, with the lane's cpri_clk named for its top port
set core_period [get_property [get_clocks core_clk] period]
for {set lane 0} {$lane < 8} {incr lane} {
  # the Gray pointers and handshakes keep a skew bound of one core cycle
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks cpri${lane}_clk] -to [get_clocks core_clk]
  # the read pointer and the reset handshake cross back the same way
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cpri${lane}_clk]
  # the synchronizers make hold across the crossing meaningless
  set_false_path -hold -from [get_clocks cpri${lane}_clk] -to [get_clocks core_clk]
  # same, core to CPRI
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cpri${lane}_clk]
}

# the lane SRAMs have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
