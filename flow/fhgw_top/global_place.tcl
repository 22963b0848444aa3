source flow/lib/open.tcl

load_stage floorplan
set_dont_use_cells
check_constraints

# ports get their own buffers before placement so the placer sees them
buffer_ports -inputs -outputs
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Left free, the placer spread the writers of the left column's bin buffers
# up to 190 um from their macros' pins, out to the die's left edge (setup
# -457 ps at placement). A region for them stopped the placer (GPL-0304, the
# region's free area read negative), so each writer cell outside its column,
# widened by 20 um on the left, is moved to the column's nearest point, and
# the placement stage legalizes it there.
set block [ord::get_db_block]
set half_height [expr {[[$block getDieArea] dy] / 2}]
foreach inst [instances_of fakeram7_256x256] {
  regexp {g_bin.*?(\d)} [$inst getName] -> bin
  set box [$inst getBBox]
  set column [expr {$bin >= 4}]
  if {![info exists left($column)]} {
    set left($column) [$box xMin]
    set right($column) [$box xMax]
  }
  set left($column) [expr {min($left($column), [$box xMin])}]
  set right($column) [expr {max($right($column), [$box xMax])}]
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![regexp {^g_bin\\?\[(\d)\\?\]\.u_bin_writer/} [$inst getName] -> bin]} continue
  set column [expr {$bin >= 4}]
  lassign [$inst getLocation] x y
  set new_x [expr {max(min($x, $right($column)), $left($column) - [dbu 20.0])}]
  set new_y [expr {max($y, $half_height)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "global place: $moved bin-writer cells moved into their columns"

estimate_parasitics -placement
report_to global_place_timing.txt {
  report_worst_slack -max
  report_tns
}
save_stage global_place
