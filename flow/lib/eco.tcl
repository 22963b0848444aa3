source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_repair.tcl
source flow/lib/timing_reports.tcl
source flow/lib/routed.tcl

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

# repair_design judges slew on estimated wire, so a net whose routed wire
# leaves pins over the limit passes it. Those nets are read from the
# extracted timing. Where only loads are over the limit, they get a buffer of
# their own beside them. A driver that is itself over the limit, or within a
# tenth of it, cannot drive the wire to such a buffer either (fd5d648's top:
# a scan flop's QN at 307 ps fed a buffer 107 um away, whose input was then at
# 362 ps), so its buffer stands beside the driver and takes all the net's
# loads.
proc routed_slew_nets {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set loads [dict create]
  set limits [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict set limits $net $limit
    if {[get_property $pin direction] eq "input"} {
      dict lappend loads $net $pin
    }
  }
  set plans {}
  dict for {net limit} $limits {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 1 && [get_property $driver slew_max] >= 0.9 * $limit} {
      set pins [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      lappend plans $net driver $pins $driver
    } elseif {[dict exists $loads $net]} {
      lappend plans $net loads [dict get $loads $net] {}
    }
  }
  return $plans
}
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
set slew_buffers 0
set slew_at_driver 0
foreach {net side pins driver} $slew_plans {
  if {$side eq "driver"} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found px py
    set x [expr {$px / 1000.0}]
    set y [expr {$py / 1000.0}]
    incr slew_at_driver
  } else {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + $px / 1000.0 / [llength $pins]}]
      set y [expr {$y + $py / 1000.0 / [llength $pins]}]
    }
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_${slew_buffers}_net
  incr slew_buffers
}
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

# The router can stop with DRT-1231 on a pin of an untouched cell beside a
# new one, whose old wire now blocks its last access point. The wires of
# those pins' nets are destroyed and the route run again. The pins are read
# back from this stage's log, where make sends the router's messages, with
# the escaped brackets that the database's names hold.
proc pins_without_access {} {
  set channel [open $::out_dir/eco.log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  lsort -unique [lmap {line pin} $pins {set pin}]
}

set rerouted_for_access {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1} message]} break
  set pins [pins_without_access]
  set nets {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $nets] == 0} {
    fail "eco route: $message"
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted_for_access [$net getName]
  }
  puts "eco: rerouting [llength $nets] nets whose pins had no access point: [join $pins { }]"
}
check_placement -verbose
report_to eco.txt {
  puts "setup [format %.1f $::setup] ps, hold [format %.1f $::hold] ps, $::electrical electrical violations before the ECO"
  puts "$::slew_buffers buffers for pins over the slew limit on routed wire, $::slew_at_driver of them beside the driver"
  puts "$::touched nets rerouted"
  puts "[llength [lsort -unique $::rerouted_for_access]] nets rerouted again for pin access"
  puts "[llength $::far_sinks] register clock pins moved to a nearer leaf"
}
save_stage eco
