# shared by func.sdc, shift.sdc and flow.sdc, which set sdc_mode first

# clocks
set shift [expr {$sdc_mode eq "shift"}]
set core_period [expr {$shift ? 5000 : 904}]
set cpri_period [expr {$shift ? 5000 : 16276}]
set mac_period [expr {$shift ? 5000 : 2560}]
set apb_period [expr {$shift ? 5000 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mac_clk -period $mac_period [get_ports mac_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set cpri_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name cpri${lane}_clk -period $cpri_period [get_ports cpri${lane}_clk]
  lappend cpri_clocks cpri${lane}_clk
}
if {$shift} {
  set_clock_uncertainty -setup 150 [all_clocks]
} else {
  set_clock_uncertainty -setup 25 [get_clocks core_clk]
  set_clock_uncertainty -setup 488.3 [get_clocks $cpri_clocks]
  set_clock_uncertainty -setup 76.8 [get_clocks mac_clk]
  set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
}
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
set test_ports [get_ports {scan_en test_mode}]
if {$sdc_mode eq "func"} {
  # functional mode holds scan shift and the test bypasses off
  set_case_analysis 0 $test_ports
} elseif {$shift} {
  # shift mode holds scan_en and test_mode high for the whole pattern
  set_case_analysis 1 $test_ports
}

# drivers and loads
set clock_ports [get_ports {core_clk mac_clk apb_pclk cpri*_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

source /opt/signoff/sdc.tcl

# CPRI, against each recovered clock at our pins
for {set lane 0} {$lane < 8} {incr lane} {
  set cpri_inputs [get_ports [list cpri${lane}_data[*] cpri${lane}_k[*]]]
  set_input_delay -clock cpri${lane}_clk -max [expr {$shift ? 2000 : 6500}] $cpri_inputs
  set_input_delay -clock cpri${lane}_clk -min 1000 $cpri_inputs
}

# The stream and APB ports are timed against their clock at our pins in func.
# Shift runs every clock at 5000 ps, so there they get the scan ports' 2000 ps
# from the mean arrival at the registers instead.
set mac_outside [at_mean_arrival mac_clk]
set apb_outside [at_mean_arrival apb_pclk]
if {$shift} {
  set stream_clock $mac_outside
  set stream_budget 2000
  set apb_clock $apb_outside
  set apb_budget 2000
} else {
  set stream_clock [list -clock mac_clk]
  set stream_budget 1000
  set apb_clock [list -clock apb_pclk]
  set apb_budget 5000
}

# stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_input_delay {*}$stream_clock -max $stream_budget [get_ports m_axis_tready]
set_input_delay {*}$stream_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$stream_clock -max $stream_budget $stream_outputs
set_output_delay {*}$stream_clock -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports are timed against the mean arrival of their chain's clock. Chains
# 0 to 3 run through every lane's core_clk flops, 4 to 11 through one lane's
# cpri_clk flops, 12 to 15 through the top's core_clk flops, then mac_clk and apb_pclk.
# In func the tester neither drives scan_in nor samples scan_out, so the
# scan ports take only 20 ps of the core period there. The core chains'
# ports stand at the row's ends, beside the pins of lanes 0 and 7 that they
# meet, so the top adds only a port buffer to the lanes' own arcs.
set scan_budget [expr {$shift ? 2000 : 20}]
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $scan_budget $core_scan
set_input_delay {*}$core_outside -min 20 $core_scan
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
for {set lane 0} {$lane < 8} {incr lane} {
  set bit [expr {$lane + 4}]
  set outside [at_mean_arrival cpri${lane}_clk]
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[$bit]]
  set_input_delay {*}$outside -min 20 [get_ports scan_in[$bit]]
  set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[$bit]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out[$bit]]
}
set_input_delay {*}$mac_outside -max $scan_budget [get_ports scan_in[16]]
set_input_delay {*}$mac_outside -min 20 [get_ports scan_in[16]]
set_output_delay {*}$mac_outside -max $scan_budget [get_ports scan_out[16]]
set_output_delay {*}$mac_outside -min 0 [get_ports scan_out[16]]
set_input_delay {*}$apb_outside -max $scan_budget [get_ports scan_in[17]]
set_input_delay {*}$apb_outside -min 20 [get_ports scan_in[17]]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports scan_out[17]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[17]]

# scan_en and test_mode reach every flop and switch only in shift, where the
# outside takes 2000 ps. They are timed from core_clk, and the other clocks'
# flops see them through the crossing bounds.
set test_budget [expr {$shift ? 2000 : 0}]
set_input_delay {*}$core_outside -max $test_budget $test_ports
set_input_delay {*}$core_outside -min 20 $test_ports
if {$sdc_mode eq "flow"} {
  # the flow times them at the functional periods, so hold them to the shift period instead
  set_max_delay 5000 -ignore_clock_latency -from $test_ports
  # Free in the flow only, they reach the lanes' cpri_clk flops from core_clk.
  # The modes hold them constant, so no other path crosses from core_clk to a
  # CPRI clock.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $cpri_clocks]
  # their release into cpri_clk flops has no hold relation to core_clk
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $cpri_clocks]
}

# asynchronous resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mac_clk 0 [get_ports mac_rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock cpri${lane}_clk 0 [get_ports cpri${lane}_rst_n]
}
set reset_ports [get_ports {core_rst_n mac_rst_n apb_presetn cpri*_rst_n}]
# each reset only feeds a synchronizer, so its wire gets a bound instead of a clocked check
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# reset release goes through the synchronizers, so the wire has no hold check
set_false_path -hold -from $reset_ports

# crossings
# the APB handshake holds its data while the request crosses, one core cycle of skew at most
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# the answer crosses back the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# the egress FIFO's Gray write pointer and data, one core cycle of skew at most
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
# the egress FIFO's Gray read pointer and the MAC reset handshake
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
# synchronizers make hold across every crossing meaningless
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# same, core to APB
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# same, core to MAC
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
# same, MAC to core
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
