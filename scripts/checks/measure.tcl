source flow/lib/platform.tcl

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set lane_run $::env(LANE_RUN)
set top_run $::env(TOP_RUN)
set result $::env(CHECK_OUT)
set roles {SS slow FF fast TT typical}
if {![dict exists $roles $corner]} {
  error "unknown corner $corner"
}
set role [dict get $roles $corner]

proc need {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

proc read_parasitics {path args} {
  read_spef {*}$args [need $path]
}

# views and netlists
suppress_msg 1212
foreach lib [concat [cell_libs $role] [macro_libs $project_macros]] {
  read_liberty [need $lib]
}
read_verilog [need $lane_run/layout/final.v]
if {$level eq "flat"} {
  read_verilog [need $top_run/layout/final.v]
  link_design fhgw_top
} else {
  link_design fhgw_lane
}

# parasitics, before the SDC so that its mean clock arrivals see them
set lanes {}
if {$level eq "flat"} {
  read_parasitics $top_run/parasitics/$corner.spef
  foreach inst [get_cells u_lane*] {
    if {[get_property $inst ref_name] ne "fhgw_lane"} continue
    set name [get_full_name $inst]
    read_parasitics $lane_run/parasitics/$corner.spef -path $name
    lappend lanes $name
  }
  if {[llength $lanes] != 8} {
    error "expected 8 lanes, found [llength $lanes]"
  }
} else {
  read_parasitics $lane_run/parasitics/$corner.spef
}

# constraints of the mode, with clocks propagated
set ::clock_tree_built 1
if {$level eq "flat"} {
  read_sdc [need constraints/fhgw_top/$mode.sdc]
  read_sdc scripts/checks/flat.sdc
} else {
  read_sdc [need constraints/fhgw_lane/$mode.sdc]
}

set channel [open $result.tmp w]
proc emit {args} {
  puts $::channel [join $args \t]
}
proc ps {value} {
  if {$value eq "" || abs($value) > 1e9} {
    return none
  }
  format %.2f $value
}
emit level $level
emit mode $mode
emit corner $corner

# worst slack
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    emit slack $check none - - 0
    continue
  }
  set end [lindex $ends 0]
  emit slack $check [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [sta::endpoint_violation_count $side]
}

# parasitics that did not reach a driver
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
# A driver with no load (a dummy clock load, an unread SRAM output) has
# nothing to annotate, so only loaded drivers count.
set unannotated {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s*(\S+)$} $line -> pin] && ![string match Found* $line]} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction==input"]
    if {[llength $loads]} {
      lappend unannotated $pin
    }
  }
}
emit annotation [llength $unannotated] $partial
foreach pin $unannotated {
  emit unannotated $pin
}

# clock slew limits that the SDC sets, as the timer holds them
set written [file rootname $result].sdc
write_sdc -no_timestamp $written
set sdc_channel [open $written]
foreach line [split [read $sdc_channel] \n] {
  if {![string match set_max_transition* $line]} continue
  if {[regexp {^set_max_transition -clock_path (?:-rise |-fall )?(\S+) \[get_clocks \{([^\}]+)\}\]$} $line -> limit clocks]} {
    foreach clock $clocks {
      emit limit $clock $limit
    }
  } elseif {[regexp {^set_max_transition (\S+) \[current_design\]$} $line -> limit]} {
    emit limit * $limit
  } elseif {![regexp -- {-data_path|get_ports|get_pins} $line]} {
    error "unread slew limit: $line"
  }
}
close $sdc_channel

# clock sources
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    emit source [get_name $clock] [get_full_name $source] [ps [get_property $source arrival_max_rise]]
  }
}

# register and SRAM clock pins
set sinks [sta::all_registers -clock_pins]
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macro" : "register"}]
  emit sink [get_full_name $pin] [join $clocks ,] [ps [get_property $pin arrival_max_rise]] \
    [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin slew_max]] $kind [get_property $cell ref_name]
}

# every other pin of the clock network: buffers, gates and their nets
set sink_names [dict create]
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} continue
  set name [get_full_name $pin]
  if {[dict exists $sink_names $name]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  emit tree $name [join $clocks ,] [ps [get_property $pin slew_max]] [get_property [get_cells -of_objects $pin] ref_name]
}

emit end
close $channel
file rename -force $result.tmp $result
puts "measure: $level $mode $corner, [llength $sinks] clock sinks, written to $result"
