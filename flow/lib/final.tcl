source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/clock_tree.tcl
source flow/lib/skew_schedule.tcl
source flow/lib/timing_reports.tcl
source flow/lib/routed.tcl

set clock_tree_built 1
load_stage slew
filler_placement $filler_cells
run_hook final
global_connect
check_placement -verbose
save_stage final
write_def $out_dir/final.def
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $out_dir/final.v

extract_to $out_dir/final.spef
set schedule [read_skew_schedule flow/$design/skew_schedule.csv]
report_to final_timing.txt {
  report_corner_slack
  report_unit_paths max 20
  report_unit_paths min 20
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to final_tree.txt {
  report_clock_tree [schedule_pins $::schedule]
}
report_to skew_schedule_measured.txt {
  report_skew_schedule $::schedule
}
report_to final_cells.txt {
  report_cell_mix
  report_hold_buffers
  puts [format "utilization %.4f" [starting_utilization]]
}
