source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/clock_tree.tcl
source flow/lib/skew_schedule.tcl
source flow/lib/timing_reports.tcl

set clock_tree_built 1
load_stage cts
set_dont_use_cells
estimate_parasitics -placement

set schedule [read_skew_schedule flow/$design/skew_schedule.csv]
balance_clock_gates [schedule_pins $schedule]
apply_skew_schedule $schedule
run_hook skew
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one, with the tree in place
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement -max_displacement {50 400}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage skew

report_to skew_timing.txt {
  report_corner_slack
  report_unit_paths max 30
  report_unit_paths min 20
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to skew_tree.txt {
  report_clock_tree [schedule_pins $::schedule]
}
report_to skew_schedule_measured.txt {
  report_skew_schedule $::schedule
}
report_to skew_cells.txt {
  report_cell_mix
  report_hold_buffers
  puts [format "utilization %.4f" [starting_utilization]]
}
