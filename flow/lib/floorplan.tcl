source flow/lib/open.tcl
source flow/lib/scan.tcl

read_views
read_verilog $out_dir/synth.v
link_design $design
set_dont_use_cells

swap_scan_flops
read_constraints $flow_sdc
check_constraints

source flow/$design/floorplan.tcl
global_connect

check_supplies
check_macros
set utilization [starting_utilization]
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilization $utilization
report_to floorplan_utilization.txt {
  puts [format "starting utilization %.4f" $::utilization]
}
save_stage floorplan
