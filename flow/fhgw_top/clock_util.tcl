# The lane's insertion delay is the max_clock_tree_path of its core_clk pin.
# A view written before the lane's tree (ideal clock) has none that counts,
# so the planned share stands in for it.
set planned_lane_latency 350.0

proc lane_latency {corner} {
  lindex [lane_window $corner] 1
}

# earliest and latest register of the lane after its clock pin, from the
# view's min_clock_tree_path and max_clock_tree_path
proc lane_window {corner} {
  global planned_lane_latency
  set channel [open [block_view fhgw_lane $corner]]
  set text [read $channel]
  close $channel
  set window {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {pin\("core_clk"\).*?KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> latency] || $latency > 1000.0} {
      puts "clock: no lane insertion delay in the $corner view, taking the planned $planned_lane_latency ps"
      return [list $planned_lane_latency $planned_lane_latency]
    }
    lappend window $latency
  }
  return $window
}

# A lane view written before the lane's tree loads its clock pin with every
# register of the lane (1.5 pF), so the pin's own arrival means nothing. The
# input of the branch buffer that drives the pin then stands in, with that
# buffer's planned delay.
set planned_driver_delay 35.0
proc lane_pin_arrival {lane ideal {side max}} {
  set pin [get_pins u_lane$lane/core_clk]
  if {!$ideal} {
    return [get_property $pin arrival_${side}_rise]
  }
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  set input [get_pins [plain_name [[$driver getInst] getName]]/A]
  expr {[get_property $input arrival_${side}_rise] + $::planned_driver_delay}
}

# clock pins of the top's own core_clk registers, without lanes and SRAMs
proc top_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name] || [string match */u_macro/* $name]} continue
    lappend pins $pin
  }
  return $pins
}

# The CPRI clocks clock no register of the top, only their lane's pin, where
# the flow's tree reports would find no sink at all.
proc clock_sinks {clock} {
  set cells [all_registers -clock $clock -cells]
  if {[llength $cells]} {
    return [get_pins -of_objects $cells -filter "is_clock==1"]
  }
  if {[regexp {^cpri(\d)_clk$} $clock -> lane]} {
    return [get_pins u_lane$lane/cpri_clk]
  }
  return {}
}

# Early clock pins are fed by a buffer of their own from the tree net whose
# driver output arrives nearest the target, less the new buffer's delay. One
# timing update serves every candidate.
set tap_delay 30.0
proc tap_early {name pins target} {
  global tap_delay
  set block [ord::get_db_block]
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set best NULL
    set best_error 1e9
    set net [$iterm getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
      set output [get_pins [plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
      set error [expr {abs([get_property $output arrival_max_rise] + $tap_delay - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best eq "NULL"} {
      fail "no tree net above [get_full_name $pin]"
    }
    set buffer [odb::dbInst_create $block [find_master BUFx12f_ASAP7_75t_L] clock_${name}_$index]
    set output_net [odb::dbNet_create $block clock_${name}_${index}_net]
    $output_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $output_net
    [$buffer findITerm Y] connect $output_net
    [$buffer findITerm A] connect $best
    set location [[sta::sta_to_db_pin $pin] getBBox]
    $buffer setLocation [$location xMin] [$location yMin]
    $buffer setPlacementStatus PLACED
    puts "clock: [get_full_name $pin] tapped from [$best getName]"
    incr index
  }
}

# offsets from clock_offsets.csv against the mean arrival of the top's
# registers at the slow corner
proc apply_clock_offsets {path} {
  package require csv
  sta::set_cmd_scene [sta::find_scene slow]
  set pins [top_register_clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $pins]}]
  set channel [open $path]
  set header [csv::split [gets $channel]]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set entry {}
    foreach key $header value [csv::split $line] {
      dict set entry $key $value
    }
    set offset [dict get $entry offset_ps]
    if {$offset >= 0 || $offset < -90} {
      fail "offset [dict get $entry name] must lie between -90 and 0 ps"
    }
    tap_early [dict get $entry name] [get_pins [dict get $entry pins]] [expr {$mean + $offset}]
  }
  close $channel
  detailed_placement
  estimate_parasitics -placement
}
