# Slew on the ECO's own route. The ECO judges slew on the route before its
# changes, so the wires that it adds or reroutes are first seen extracted
# here (eco.spef, extracted in a session of its own). Each net with pins over
# the limit gets a buffer beside its driver, which takes all its loads: the
# ECO's repair has already had its turn on these nets, and a buffer beside
# the driver leaves the driver no long wire. That buffer adds drive but
# leaves the wire, which is enough for the cells' 320 ps and not for a
# block input's 120 ps: on the top of 95951e8, u_lane5/reg_wdata[4], 89 um
# from such a buffer, read 134 ps at SS. A net with a block input over its
# limit therefore gets the ECO's rule (flow/lib/slew_repair.tcl), a buffer
# halfway to the loads over the limit unless its driver is near its own
# limit. The ECO's rule alone does not serve the other nets: on the top of
# 916b459 a halfway buffer on u_uplane_tx/net6891 read 336 ps at its own
# input, where a buffer beside the driver had left no pin over. With no pin
# over the limit the ECO's database goes on unchanged.
source flow/lib/open.tcl
source flow/lib/timing_reports.tcl
source flow/lib/routed.tcl
source flow/lib/slew_repair.tcl

set clock_tree_built 1
load_stage eco
set_dont_use_cells
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/eco.spef
}

set by_rule [dict create]
foreach {net side pins driver} [routed_slew_nets] {
  dict set by_rule $net [list $net $side $pins $driver]
}
set slew_plans {}
foreach {net side pins driver} [routed_slew_nets 1] {
  set plan [list $net $side $pins $driver]
  if {[dict exists $by_rule $net] && [lindex [dict get $by_rule $net] 1] eq "loads"} {
    foreach pin [lindex [dict get $by_rule $net] 2] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set plan [dict get $by_rule $net]
        break
      }
    }
  }
  lappend slew_plans {*}$plan
}
set setup_before [setup_slack]
set hold_before [hold_slack]
if {[llength $slew_plans] == 0} {
  report_to slew.txt {
    puts "no pin over the slew limit on the ECO's route, so this stage changes nothing"
    puts "setup [format %.1f $::setup_before] ps, hold [format %.1f $::hold_before] ps"
  }
  # the copy keeps eco.odb's date, which make would take as older than the
  # stage's hash and run the stage again on every call
  file copy -force $out_dir/eco.odb $out_dir/slew.odb
  file mtime $out_dir/slew.odb [clock seconds]
  exit
}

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
set existing {}
foreach inst [$block getInsts] {
  lappend existing $inst
}
set violators {}
foreach {net side pins driver} $slew_plans {
  lappend violators "$net ([get_full_name $driver], [llength $pins] loads)"
}

global_route -start_incremental
lassign [insert_slew_buffers $slew_plans slew_fix] slew_buffers slew_at_driver
puts "slew: $slew_buffers buffers for nets over the slew limit on the ECO's route, $slew_at_driver of them beside their drivers"

# only the new buffers move
foreach inst $existing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {20 20}
foreach inst $existing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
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
set rerouted_for_access [detailed_route_with_access slew]
set antennas [check_antennas -report_file $out_dir/reports/slew_antennas.txt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $out_dir/reports/slew_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out_dir/reports/slew_antennas.txt]
}
check_placement -verbose
report_to slew.txt {
  puts "setup [format %.1f $::setup_before] ps, hold [format %.1f $::hold_before] ps on the ECO's route, before this stage"
  puts "[llength $::violators] nets with pins over the slew limit on the ECO's route:"
  foreach line $::violators {
    puts "  $line"
  }
  puts "$::slew_buffers buffers, $::slew_at_driver of them beside their drivers"
  puts "$::touched nets rerouted"
  puts "[llength $::rerouted_for_access] nets rerouted again for pin access"
  puts "$::antennas antenna violations after the route"
}
save_stage slew
