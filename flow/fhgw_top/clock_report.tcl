# insertion delay and skew of core_clk at one corner, one corner a session
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/fhgw_top/clock_util.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(FLOW_STAGE)
set corner_names [list $corner]

read_views
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitics
set spef [lsearch -inline -glob [lsort [glob -nocomplain $out_dir/$stage*.spef]] *$corner*]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# pins that the skew hook clocks early on purpose
package require csv
set scheduled [dict create]
set channel [open flow/fhgw_top/clock_offsets.csv]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [csv::split $line]
  foreach pin [get_pins -quiet [lindex $fields 1]] {
    dict set scheduled [get_full_name $pin] [lindex $fields 0]
  }
}
close $channel

lassign [lane_window $corner] lane_first lane_last
set ideal_lane [expr {$lane_last == $planned_lane_latency}]
set lane_pins {}
set window {}
set lines {}
for {set lane 0} {$lane < 8} {incr lane} {
  set late [lane_pin_arrival $lane $ideal_lane max]
  set early [lane_pin_arrival $lane $ideal_lane min]
  lappend lane_pins $late
  lappend window [expr {$late + $lane_first}] [expr {$late + $lane_last}]
  lappend lines [format "%-18s %8.1f %8.1f %8.1f %8.1f" u_lane$lane/core_clk $early $late [expr {$late + $lane_first}] [expr {$late + $lane_last}]]
}
set free {}
set all {}
foreach pin [top_register_clock_pins] {
  set late [get_property $pin arrival_max_rise]
  lappend all $late
  if {![dict exists $scheduled [get_full_name $pin]]} {
    lappend free $late
  }
}
set free [lsort -real $free]
set all [lsort -real $all]
set lane_pins [lsort -real $lane_pins]
set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
set latest [lmap pin $lane_pins {expr {$pin + $lane_last}}]
set sinks [lsort -real [concat $free $latest]]
set span [lsort -real [concat $free $window]]
set insertion [tcl::mathfunc::max [lindex $all end] {*}$window]

report_to clock_${stage}_$corner.txt {
  puts "core_clk at $::corner, $::stage, late arrivals (ps)[expr {$::spef ne "" ? ", [file tail $::spef]" : ", placement parasitics"}][expr {$::ideal_lane ? ", lane pins from their drivers' inputs plus $::planned_driver_delay ps" : ""}]"
  puts [format "%-18s %8s %8s %8s %8s" pin early late "lane min" "lane max"]
  foreach line $::lines {
    puts $line
  }
  puts [format "lane pins          %8.1f to %8.1f" [lindex $::lane_pins 0] [lindex $::lane_pins end]]
  puts [format "top registers      %d outside the schedule, min %8.1f mean %8.1f max %8.1f" [llength $::free] [lindex $::free 0] $::mean [lindex $::free end]]
  puts [format "insertion delay    %8.1f" $::insertion]
  puts [format "skew across block  %8.1f (top registers outside the schedule and the lanes' latest registers)" \
    [expr {[lindex $::sinks end] - [lindex $::sinks 0]}]]
  puts [format "                   %8.1f (with the lanes' earliest registers, early analysis)" \
    [expr {[lindex $::span end] - [lindex $::span 0]}]]
  foreach clock {mac_clk apb_pclk} {
    set pins [all_registers -clock $clock -clock_pins]
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    puts [format "%-8s %5d sinks, arrival %8.1f to %8.1f" $clock [llength $pins] [lindex $values 0] [lindex $values end]]
  }
}
