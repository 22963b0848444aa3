# Useful skew after the tree. The tree builder ignores set_clock_latency on
# pins, so each offset of flow/BLOCK/skew_schedule.csv is built in the tree:
# an early pin is fed from higher up the tree, and late pins get a delay
# cell on their leaf net.
package require csv

proc read_skew_schedule {path} {
  set entries {}
  if {![file exists $path]} {
    return $entries
  }
  set channel [open $path]
  set header [csv::split [gets $channel]]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set entry {}
    foreach key $header value [csv::split $line] {
      dict set entry $key $value
    }
    if {abs([dict get $entry offset_ps]) > 90} {
      fail "skew offset [dict get $entry name] is beyond 90 ps"
    }
    lappend entries $entry
  }
  close $channel
  return $entries
}

proc schedule_pins {entries} {
  set names {}
  foreach entry $entries {
    foreach pin [get_pins [dict get $entry pins]] {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

proc pin_clock {pin} {
  foreach clock [lmap item [all_clocks] {get_full_name $item}] {
    if {[get_full_name $pin] in [lmap sink [clock_sinks $clock] {get_full_name $sink}]} {
      return $clock
    }
  }
  fail "[get_full_name $pin] is not a clock sink"
}

# Offsets are set at the first corner, the slow one, on the arrivals that
# the report below measures.
proc apply_skew_schedule {entries} {
  set corner [lindex $::corner_names 0]
  set scheduled [schedule_pins $entries]
  foreach entry $entries {
    set name [dict get $entry name]
    set offset [dict get $entry offset_ps]
    set pins [get_pins [dict get $entry pins]]
    set clock [pin_clock [lindex $pins 0]]
    set measure [list entry_offset $clock $scheduled]
    if {$offset < 0} {
      tap_pins_early $pins $offset $name $measure
    } elseif {$offset > 0} {
      delay_pins $pins $offset $name $measure
    }
  }
}

# arrival of each pin less the mean arrival at the clock's other sinks
proc entry_offset {clock scheduled corner pins} {
  set arrivals [sink_arrivals $corner]
  set free {}
  foreach sink [clock_sinks $clock] {
    set name [get_full_name $sink]
    if {$name ni $scheduled && [dict exists $arrivals $name]} {
      lappend free [dict get $arrivals $name]
    }
  }
  set reference [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  lmap pin $pins {expr {[dict get $arrivals [get_full_name $pin]] - $reference}}
}

# Each early pin gets a clock buffer of its own, fed from the tree net whose
# trial gives the arrival nearest the target. The buffer stands beside that
# net's load nearest the pin, so the tree net sees one short stub and the
# long wire to the pin hangs on the new buffer alone. All pins of an entry
# try the same level of the tree at once, one parasitic estimate a level.
# A net qualifies only while its nearest load lies within tap_limit_um of
# the pin: a tap further away hangs the pin on a long wire whose delay moves
# between corners (the lane rebuilt at 57a8717 fed two macros from ahead of
# the root, 98.1 ps of skew at SS). A pin that finds only one net within the
# limit also tries the next net up, wherever its nearest load stands: in the
# lane signed off at 17ea360's inputs, bank 2 of carrier 1 found only a leaf
# net within 40 um, arrived 56.9 ps after the mean at FF instead of before
# it, and set the lane's skew at 85.9 ps against 80.
#
# A net whose nearest load lies beyond the limit is tried twice: with the tap
# buffer driving the pin, and with a second clock buffer beside the pin, so
# that the long wire carries one buffer input instead of the macro's clock
# pin. Within the limit the wire is short and a second buffer would only add
# its own delay. In the lane of e8df8fd,
# bank 0 of carrier 1 was tapped 64 um from its pin; the routed wire (1.9
# kOhm, mostly M3) charged the pin's 25 fF in 46.8 ps at FF, the pin arrived
# 17.8 ps after the mean instead of 40 ps before it, and the lane's skew came
# to 81.7 ps against 80. A trial's error is the worse of the corners, since
# the sign-off judges each corner against the same offset.
set tap_limit_um 40.0

proc tap_pins_early {pins target name measure} {
  global clock_buffers tap_limit_um corner_names
  set block [ord::get_db_block]
  set master [find_master [lindex $clock_buffers 0]]
  set taps {}
  set depth 0
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set candidates {}
    set net [$iterm getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      lassign [nearest_load $net $iterm] location distance
      if {$distance > $tap_limit_um} {
        if {[llength $candidates] == 1} {
          lappend candidates [list $net $location $distance]
          puts [format "skew: %s also tries %s, nearest load %.1f um away" \
            [get_full_name $pin] [$net getName] $distance]
        }
        break
      }
      lappend candidates [list $net $location $distance]
    }
    if {[llength $candidates] == 0} {
      fail "skew entry $name: no tree net within $tap_limit_um um of [get_full_name $pin]"
    }
    set depth [expr {max($depth, [llength $candidates])}]

    set buffer_name skew_${name}_$index
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set output [odb::dbNet_create $block ${buffer_name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    $buffer setPlacementStatus PLACED
    set repeater [odb::dbInst_create $block $master ${buffer_name}_pin]
    set long [odb::dbNet_create $block ${buffer_name}_long]
    $long setSigType CLOCK
    lassign [iterm_centre $iterm] pin_x pin_y
    $repeater setLocation [dbu $pin_x] [dbu $pin_y]
    $repeater setPlacementStatus PLACED
    lappend taps [dict create pin $pin buffer $buffer repeater $repeater output $output long $long \
      candidates $candidates best {} repeat 0 error 1e9 offsets {}]
    incr index
  }

  for {set level 0} {$level < $depth} {incr level} {
    foreach repeat {0 1} {
      set tried 0
      set allowed {}
      foreach tap $taps {
        set candidate [lindex [dict get $tap candidates] $level]
        set allow [expr {$candidate ne "" && ($repeat == 0 || [lindex $candidate 2] > $tap_limit_um)}]
        lappend allowed $allow
        incr tried $allow
        connect_tap [dict get $tap buffer] $candidate
        connect_repeater $tap [expr {$repeat && $allow}]
      }
      if {$tried == 0} continue
      estimate_parasitics -placement
      set by_corner [lmap corner $corner_names {{*}$measure $corner $pins}]
      set updated {}
      set position 0
      foreach tap $taps allow $allowed {
        set offsets [lmap corner_offsets $by_corner {lindex $corner_offsets $position}]
        set error [lindex [lsort -real -decreasing [lmap offset $offsets {expr {abs($offset - $target)}}]] 0]
        if {$allow && $error < [dict get $tap error]} {
          dict set tap error $error
          dict set tap best [lindex [dict get $tap candidates] $level]
          dict set tap repeat $repeat
          dict set tap offsets $offsets
        }
        lappend updated $tap
        incr position
      }
      set taps $updated
    }
  }
  foreach tap $taps {
    connect_tap [dict get $tap buffer] [dict get $tap best]
    connect_repeater $tap [dict get $tap repeat]
    set through [[dict get $tap buffer] getName]
    if {[dict get $tap repeat]} {
      append through " and [[dict get $tap repeater] getName]"
    } else {
      odb::dbInst_destroy [dict get $tap repeater]
      odb::dbNet_destroy [dict get $tap long]
    }
    puts [format "skew: %s on %s through %s, trial offsets %s ps (%s)" [get_full_name [dict get $tap pin]] \
      [[lindex [dict get $tap best] 0] getName] $through \
      [join [lmap offset [dict get $tap offsets] {format %.1f $offset}] " / "] [join $corner_names " / "]]
  }
}

# the tap buffer drives the pin, or drives the long wire to a buffer beside
# the pin that drives it
proc connect_repeater {tap repeat} {
  set buffer_output [[dict get $tap buffer] findITerm Y]
  set repeater_input [[dict get $tap repeater] findITerm A]
  set repeater_output [[dict get $tap repeater] findITerm Y]
  foreach iterm [list $buffer_output $repeater_input $repeater_output] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  if {$repeat} {
    $buffer_output connect [dict get $tap long]
    $repeater_input connect [dict get $tap long]
    $repeater_output connect [dict get $tap output]
  } else {
    $buffer_output connect [dict get $tap output]
  }
}

proc nearest_load {net iterm} {
  lassign [iterm_centre $iterm] x y
  set nearest {}
  set nearest_distance 1e9
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [iterm_centre $load] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest [list $load_x $load_y]
      set nearest_distance $distance
    }
  }
  return [list $nearest [expr {$nearest_distance}]]
}

proc connect_tap {buffer candidate} {
  if {$candidate eq ""} return
  lassign $candidate net location
  $buffer setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

# one delay cell for each leaf net of the entry, sized by trial
proc delay_pins {pins target name measure} {
  global delay_cells
  set by_net {}
  foreach pin $pins {
    dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  unset_dont_use $delay_cells
  set index 0
  dict for {net_name loads} $by_net {
    set buffer_name skew_${name}_$index
    insert_buffer -buffer_cell [lindex $delay_cells 0] -net $net_name -load_pins $loads \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set inst [get_cells $buffer_name]
    set best_cell ""
    set best_error 1e9
    foreach cell $delay_cells {
      replace_cell $inst $cell
      estimate_parasitics -placement
      set offsets [{*}$measure [lindex $::corner_names 0] $loads]
      set error [expr {abs([tcl::mathop::+ {*}$offsets] / [llength $offsets] - $target)}]
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    replace_cell $inst $best_cell
    puts "skew: $buffer_name $best_cell before [llength $loads] pins of $net_name"
    incr index
  }
  set_dont_use_cells
}

proc report_skew_schedule {entries} {
  global corner_names
  set scheduled [schedule_pins $entries]
  puts [format "%-16s %-5s %10s %12s %6s" entry corner target_ps measured_ps pins]
  foreach corner $corner_names {
    foreach entry $entries {
      set pins [get_pins [dict get $entry pins]]
      set offsets [entry_offset [pin_clock [lindex $pins 0]] $scheduled $corner $pins]
      puts [format "%-16s %-5s %10.1f %12.1f %6d" [dict get $entry name] $corner [dict get $entry offset_ps] \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [llength $pins]]
    }
  }
}
