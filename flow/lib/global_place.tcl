source flow/lib/open.tcl

load_stage floorplan
set_dont_use_cells
check_constraints

# ports get their own buffers before placement so the placer sees them
buffer_ports -inputs -outputs
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_to global_place_timing.txt {
  report_worst_slack -max
  report_tns
}
save_stage global_place
