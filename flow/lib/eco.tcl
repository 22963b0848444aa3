source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_repair.tcl
source flow/lib/timing_reports.tcl
source flow/lib/routed.tcl
source flow/lib/slew_repair.tcl

set clock_tree_built 1
load_stage route
set_dont_use_cells
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/route.spef
}

# every net's pins and places before the changes, to find the nets they touch
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
  }
  lsort $items
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set before([$net getName]) [net_signature $net]
}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

set far_sinks [reattach_far_sinks 40.0]


set setup [setup_slack]
set hold [hold_slack]
set electrical [electrical_violations]
report_to eco_before.txt {
  report_corner_slack
  puts "electrical violations $::electrical"
}

# pins over the slew limit on routed wire (flow/lib/slew_repair.tcl)
set slew_plans [routed_slew_nets]

# Nothing to mend: the routed database goes on unchanged, copied
# rather than written again. A block with an ECO hook always runs it.
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $far_sinks] == 0 && [llength $slew_plans] == 0 && \
    ![file exists flow/$design/eco_hook.tcl]} {
  report_to eco.txt {
    puts "no setup, hold or electrical violation after routing, so the ECO changes nothing"
  }
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  exit
}

global_route -start_incremental
# after the incremental route starts, so that it routes the new nets
lassign [insert_slew_buffers $slew_plans eco_slew] slew_buffers slew_at_driver
puts "eco: $slew_buffers buffers for pins over the slew limit on routed wire, $slew_at_driver of them beside the driver"
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
run_hook eco

# only new and resized cells move
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)] && \
      $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
detailed_placement -max_displacement {20 20}
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental
puts "eco: $touched nets rerouted"

set rerouted_for_access [detailed_route_with_access eco]
check_placement -verbose
report_to eco.txt {
  puts "setup [format %.1f $::setup] ps, hold [format %.1f $::hold] ps, $::electrical electrical violations before the ECO"
  puts "$::slew_buffers buffers for pins over the slew limit on routed wire, $::slew_at_driver of them beside the driver"
  puts "$::touched nets rerouted"
  puts "[llength [lsort -unique $::rerouted_for_access]] nets rerouted again for pin access"
  puts "[llength $::far_sinks] register clock pins moved to a nearer leaf"
}
save_stage eco
