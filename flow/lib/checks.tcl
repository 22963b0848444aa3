# A query in the SDC that finds nothing stops the flow, because OpenSTA
# only warns and the constraint would silently cover nothing.
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] ne ""} continue
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        fail "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

proc read_constraints {path} {
  strict_queries
  read_sdc $path
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site_width [dbu 0.054]
  set row_height [dbu 0.27]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $site_width != 0 || [$box yMin] % $row_height != 0} {
      fail "macro $name is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The flow fails on an unconstrained endpoint or an unclocked register.
# Endpoints listed in unconstrained_waivers (setup.tcl) are reported only.
proc check_constraints {} {
  global out_dir
  set waivers [expr {[info exists ::unconstrained_waivers] ? $::unconstrained_waivers : {}}]
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops \
    > $out_dir/reports/check_setup.txt
  set channel [open $out_dir/reports/check_setup.txt]
  set lines [split [read $channel] \n]
  close $channel
  set problems 0
  foreach line $lines {
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match Warning:* $item]} {
      puts $item
      continue
    }
    set waived 0
    foreach pattern $waivers {
      if {[string match $pattern $item]} {
        set waived 1
      }
    }
    puts "  $item[expr {$waived ? " (waived)" : ""}]"
    if {!$waived} {
      incr problems
    }
  }

  # check_setup here misses an output without a delay, so every endpoint
  # that no path constrains is listed from the timer as well
  set ends [find_timing_paths -unconstrained -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_min 1e20]
  set channel [open $out_dir/reports/unconstrained.txt w]
  foreach path_end $ends {
    if {![$path_end is_unconstrained]} continue
    set pin [get_property $path_end endpoint]
    if {![$pin is_load]} continue
    if {![$pin is_top_level_port]} {
      if {[get_property $pin is_clock]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      set master [[[ord::get_db_block] findInst $cell] getMaster]
      if {![$master isBlock] && ![string match {[SD][DF]*} [$master getName]] && ![string match ICG* [$master getName]]} continue
    }
    set name [get_full_name $pin]
    set waived 0
    foreach pattern $waivers {
      if {[string match $pattern $name]} {
        set waived 1
      }
    }
    puts $channel "$name[expr {$waived ? " (waived)" : ""}]"
    if {!$waived} {
      puts "unconstrained endpoint $name"
      incr problems
    }
  }
  close $channel
  if {$problems > 0} {
    fail "$problems unconstrained endpoints or constraint problems"
  }
}

proc starting_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free [expr {$free - [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  expr {[logic_cell_area] / $free}
}
