# defaults that a block's setup.tcl may override
foreach {name value} [list \
  clock_buffers [list BUFx12f_ASAP7_75t_$primary_tag] \
  clock_root_buffer BUFx12f_ASAP7_75t_$primary_tag \
  macro_clock_pin clk \
  delay_cells [list BUFx2_ASAP7_75t_$primary_tag HB1xp67_ASAP7_75t_$primary_tag HB2xp67_ASAP7_75t_$primary_tag \
    HB3xp67_ASAP7_75t_$primary_tag HB4xp67_ASAP7_75t_$primary_tag]] {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}

proc macro_instances {} {
  global macros
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
      lappend found $inst
    }
  }
  return $found
}

# The tree builder gives macros a tree of their own, which clocks them far
# ahead of the registers. Their clock pins are taken off before the tree and
# hung on its register leaves afterwards.
proc detach_macro_clocks {} {
  global macro_clock_pin
  set detached {}
  foreach inst [macro_instances] {
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

# Level balancing keeps the gated engine branch within the skew limit. With
# a fixed cluster size and diameter it arrived 80 ps ahead of the rest.
proc build_clock_tree {} {
  global clock_buffers clock_root_buffer
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels -repair_clock_nets
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# nets of the tree below a root net, through buffers and inverters only
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc hang_macro_clocks {detached} {
  global macro_clock_pin
  set block [ord::get_db_block]
  foreach item $detached {
    lassign $item inst_name root_name
    set iterm [[$block findInst $inst_name] findITerm $macro_clock_pin]
    lassign [iterm_centre $iterm] x y
    set best NULL
    set best_distance 1e9
    foreach net [tree_nets [$block findNet $root_name]] {
      if {![drives_registers $net]} continue
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      lassign [iterm_centre $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      fail "no register leaf of $root_name for $inst_name"
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, driver %.1f um away" [plain_name $inst_name] $macro_clock_pin [$best getName] $best_distance]
  }
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at every register and macro clock pin in one corner, in ps,
# as the capture clock of the paths that end there. The derates are taken
# off while it is read and the constraints read again afterwards.
proc sink_arrivals {corner} {
  global flow_sdc
  unset_timing_derate
  set arrivals {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 1e30 -scenes $corner] {
    if {![$path_end is_check]} continue
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL"} continue
    dict set arrivals [get_full_name [$clock_path pin]] [expr {[$path_end target_clk_delay] * 1e12}]
  }
  read_constraints $flow_sdc
  return $arrivals
}

proc clock_sinks {clock} {
  get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock==1"
}

# insertion delay from the clock port and spread of arrivals at the sinks,
# leaving out the pins that the skew schedule moves on purpose
proc report_clock_tree {{scheduled {}}} {
  global corner_names
  foreach corner $corner_names {
    set arrivals [sink_arrivals $corner]
    foreach clock [lmap item [all_clocks] {get_full_name $item}] {
      set values {}
      set free {}
      foreach pin [clock_sinks $clock] {
        set name [get_full_name $pin]
        if {![dict exists $arrivals $name]} continue
        lappend values [dict get $arrivals $name]
        if {$name ni $scheduled} {
          lappend free [dict get $arrivals $name]
        }
      }
      set values [lsort -real $values]
      set free [lsort -real $free]
      puts [format "%-9s %-5s sinks %5d  insertion %6.1f to %6.1f ps  skew %5.1f ps, %5.1f ps outside the schedule" \
        $clock $corner [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [expr {[lindex $free end] - [lindex $free 0]}]]
    }
  }
}

# register and macro clock pins below a clock gate, through the tree's buffers
proc gated_branch_sinks {gate} {
  set sinks {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_clock_buffer [$iterm getInst]]} continue
      lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# mean arrival of the other sinks of the clock less the branch's mean, at one corner
proc branch_gap {clock branch scheduled corner} {
  set arrivals [sink_arrivals $corner]
  set inside {}
  set outside {}
  set names {}
  foreach name $branch {
    dict set names $name 1
  }
  foreach sink [clock_sinks $clock] {
    set name [get_full_name $sink]
    if {![dict exists $arrivals $name] || $name in $scheduled} continue
    if {[dict exists $names $name]} {
      lappend inside [dict get $arrivals $name]
    } else {
      lappend outside [dict get $arrivals $name]
    }
  }
  if {[llength $inside] == 0 || [llength $outside] == 0} {
    fail "clock gate branch: [llength $inside] sinks inside and [llength $outside] outside were timed"
  }
  expr {[tcl::mathop::+ {*}$outside] / [llength $outside] - [tcl::mathop::+ {*}$inside] / [llength $inside]}
}

# The tree builder gives a clock gate's branch a tree of its own, which in
# the lane arrived about 60 ps ahead of the ungated registers at the slow
# corner, most of the skew limit. Delay cells ahead of the gate's clock pin,
# one stage at a time and each sized by trial, bring the branch's mean
# arrival within 10 ps of the other sinks' mean. Pins that the skew schedule
# moves on purpose are left out of both means.
proc balance_clock_gates {scheduled} {
  global delay_cells
  set corner [lindex $::corner_names 0]
  set block [ord::get_db_block]
  set index 0
  unset_dont_use $delay_cells
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_iterm [$gate findITerm CLK]
    set clock_pin [get_pins -of_objects [get_cells [$gate getName]] -filter "lib_pin_name==CLK"]
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    set branch [gated_branch_sinks $gate]
    set gap [branch_gap $clock $branch $scheduled $corner]
    puts [format "clock gate %s: %d sinks, %.1f ps ahead of the other sinks at %s" \
      [$gate getName] [llength $branch] $gap $corner]
    set stages 0
    while {$gap > 10 && $stages < 4} {
      set buffer_name clock_balance_$index
      set buffer [odb::dbInst_create $block [find_master [lindex $delay_cells 0]] $buffer_name]
      set output [odb::dbNet_create $block ${buffer_name}_net]
      $output setSigType CLOCK
      set input_net [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $output
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $input_net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set inst [get_cells -of_objects [get_pins -of_objects [get_nets ${buffer_name}_net] -filter "direction==output"]]
      set best_cell ""
      set best_gap $gap
      foreach cell $delay_cells {
        replace_cell $inst $cell
        estimate_parasitics -placement
        set trial [branch_gap $clock $branch $scheduled $corner]
        if {$trial >= -10 && abs($trial) < abs($best_gap)} {
          set best_cell $cell
          set best_gap $trial
        }
      }
      if {$best_cell eq ""} {
        fail "clock gate [$gate getName]: no delay cell brings the branch nearer"
      }
      replace_cell $inst $best_cell
      estimate_parasitics -placement
      set gap $best_gap
      puts [format "clock gate %s: %s %s, now %.1f ps ahead" [$gate getName] $buffer_name $best_cell $gap]
      incr index
      incr stages
    }
  }
  set_dont_use_cells
}
