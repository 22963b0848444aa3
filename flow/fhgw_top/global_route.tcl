source flow/lib/open.tcl
source flow/lib/timing_reports.tcl

set clock_tree_built 1
load_stage skew
set_dont_use_cells
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
run_hook global_route

# The router is left to clear the last overflows, which sit in the gcells
# under the lanes' top-edge pins and in the bin buffers' pin channels. The
# count is in the log's final congestion report.
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $out_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_to global_route_before_repair.txt {
  report_corner_slack
}

# Repair on routed wire lengths, and route again whole after each round.
# The incremental reroute stopped with GRT-0228 (edge usage 65535, an
# underflow) once the clock was on M6 and M7, even with every cell of the
# spacing-rule nets fixed. Each round repairs what the new routes moved, and
# rounds go on while setup at SS is negative and the last round gained at
# least 2 ps, to at most six: on the top of e8df8fd two rounds took setup
# from -108.5 to -60.7 to -36.4 ps, on the long select nets of the section
# table's read mux in u_top_regs (a BUFx16f driving 35 loads over 56 fF).
# The rounds repair to 10 ps of setup margin, since the detailed route took
# 7 ps more than global route on the top of a04545f (-9.1 to -16.0 ps).
set route_setup_margin [expr {$setup_margin + 10}]
set round_slack [sta::worst_slack -max -scene [lindex $corner_names 0]]
for {set round 1} {$round <= 6} {incr round} {
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
  detailed_placement -max_displacement {50 400}
  global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $out_dir/reports/global_route_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  report_to global_route_round_$round.txt {
    report_corner_slack
  }
  set slack [sta::worst_slack -max -scene [lindex $corner_names 0]]
  puts [format "global route: round %d, setup %.1f ps at SS (%.1f ps before)" $round $slack $round_slack]
  if {$round >= 2 && ($slack >= $route_setup_margin || $slack - $round_slack < 2.0)} break
  set round_slack $slack
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing there
set antennas [check_antennas -report_file $out_dir/reports/global_route_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
save_stage global_route

report_to global_route_timing.txt {
  report_corner_slack
  report_unit_paths max 30
  report_unit_paths min 20
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to global_route_cells.txt {
  report_cell_mix
  report_hold_buffers
  puts [format "utilization %.4f" [starting_utilization]]
}
