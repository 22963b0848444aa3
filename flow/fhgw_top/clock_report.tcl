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
if {[file exists $out_dir/$stage.$corner.spef]} {
  read_spef $out_dir/$stage.$corner.spef
} else {
  estimate_parasitics -placement
}

set lane_latency [lane_latency $corner]
set ideal_lane [expr {$lane_latency == $planned_lane_latency}]
set arrivals {}
set lines {}
for {set lane 0} {$lane < 8} {incr lane} {
  set late [lane_pin_arrival $lane $ideal_lane max]
  set early [lane_pin_arrival $lane $ideal_lane min]
  lappend arrivals [expr {$late + $lane_latency}] [expr {$early + $lane_latency}]
  lappend lines [format "%-18s %8.1f %8.1f %8.1f %8.1f" u_lane$lane/core_clk $early $late $lane_latency [expr {$late + $lane_latency}]]
}
set top {}
foreach pin [top_register_clock_pins] {
  lappend top [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}
set top [lsort -real $top]
set all [lsort -real [concat $arrivals $top]]
set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]

report_to clock_${stage}_$corner.txt {
  puts "core_clk at $::corner, $::stage (ps)[expr {$::ideal_lane ? ", lane pins from their drivers' inputs plus $::planned_driver_delay ps" : ""}]"
  puts [format "%-18s %8s %8s %8s %8s" pin early late lane registers]
  foreach line $::lines {
    puts $line
  }
  puts [format "top registers      min %8.1f mean %8.1f max %8.1f" [lindex $::top 0] $::mean [lindex $::top end]]
  puts [format "lane pins          spread %8.1f" [expr {[tcl::mathfunc::max {*}$::arrivals] - [tcl::mathfunc::min {*}$::arrivals]}]]
  puts [format "insertion delay    %8.1f" [lindex $::all end]]
  puts [format "skew across block  %8.1f" [expr {[lindex $::all end] - [lindex $::all 0]}]]
  foreach clock {mac_clk apb_pclk} {
    set pins [all_registers -clock $clock -clock_pins]
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    puts [format "%-8s %5d sinks, arrival %8.1f to %8.1f" $clock [llength $pins] [lindex $values 0] [lindex $values end]]
  }
}
