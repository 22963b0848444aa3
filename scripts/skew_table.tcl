source flow/lib/platform.tcl
package require csv

set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set lane_dir $::env(SKEW_LANE)
set top_dir $::env(SKEW_TOP)
set result $::env(SKEW_OUT)
source flow/fhgw_$level/setup.tcl
set layout_dir [expr {$level eq "lane" ? $lane_dir : $top_dir}]
set schedule_path [expr {$level eq "lane" ? $::env(LANE_SCHEDULE) : $::env(TOP_SCHEDULE)}]

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing $path"
  }
  return $path
}

# one corner, then the layout and its parasitics
suppress_msg 1212
foreach lib [concat [cell_libs $corner] [macro_libs $macros]] {
  read_liberty [need $lib]
}
foreach block $blocks {
  read_liberty [need $lane_dir/${block}_$corner.lib]
}
read_db [need $layout_dir/final.odb]
read_spef [need $layout_dir/final.spef]
set ::clock_tree_built 1
read_sdc [need constraints/$design/func.sdc]

# schedule entries and their clock pins
set entries {}
set channel [open [need $schedule_path]]
set header [csv::split [gets $channel]]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  set entry {}
  foreach key $header value [csv::split $line] {
    dict set entry $key $value
  }
  lappend entries $entry
}
close $channel

set entry_of [dict create]
foreach entry $entries {
  foreach pin [get_pins -quiet [dict get $entry pins]] {
    set name [get_full_name $pin]
    if {![dict exists $entry_of $name]} {
      dict set entry_of $name [dict get $entry name]
    }
  }
}

# Offsets are taken against the mean arrival of the clock's unscheduled
# sinks. At the top the lanes' clock pins are left out, because their
# registers sit a whole lane tree further on.
set late {}
set early {}
set clock_of {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} continue
  set name [get_full_name $pin]
  dict set late $name [get_property $pin arrival_max_rise]
  dict set early $name [get_property $pin arrival_min_rise]
  dict set clock_of $name [lindex $clocks 0]
}

set sums {}
dict for {name clock} $clock_of {
  if {[dict exists $entry_of $name]} continue
  dict update sums $clock sum {
    if {![info exists sum]} {
      set sum {0 0.0 0.0}
    }
    lassign $sum count late_sum early_sum
    set sum [list [incr count] [expr {$late_sum + [dict get $late $name]}] [expr {$early_sum + [dict get $early $name]}]]
  }
}

set out [open $result.tmp w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ps {value} {
  format %.2f $value
}
emit level $level
emit corner $corner
emit schedule $schedule_path
set means {}
dict for {clock sum} $sums {
  lassign $sum count late_sum early_sum
  dict set means $clock [list [expr {$late_sum / $count}] [expr {$early_sum / $count}]]
  emit mean $clock [ps [expr {$late_sum / $count}]] [ps [expr {$early_sum / $count}]] $count
}

# The flow names the cell that builds an offset skew_ENTRY_N in the lane,
# or skew_ENTRY_N_pin where a second buffer beside the pin drives it, and
# clock_ENTRY_N at the top. A pin without one sits where the tree put it.
proc tap_of {pin name} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [[$iterm getInst] getName]
    if {[regexp "^(skew|clock)_${name}_\\d+(_pin)?\$" $driver]} {
      return $driver
    }
  }
  return -
}

# offset of every scheduled pin, late and early, by instance
set late_offset {}
set early_offset {}
foreach entry $entries {
  set name [dict get $entry name]
  set pins [lsort [dict keys [dict filter $entry_of value $name]]]
  if {![llength $pins]} {
    emit unmatched $name
    continue
  }
  foreach pin $pins {
    if {![dict exists $clock_of $pin]} {
      error "$pin of $name is no clock sink of a single clock"
    }
    lassign [dict get $means [dict get $clock_of $pin]] late_mean early_mean
    set instance [get_full_name [get_cells -of_objects [get_pins $pin]]]
    dict set late_offset $instance [expr {[dict get $late $pin] - $late_mean}]
    dict set early_offset $instance [expr {[dict get $early $pin] - $early_mean}]
    emit pin $name $pin [dict get $clock_of $pin] [ps [dict get $late $pin]] \
      [ps [dict get $late_offset $instance]] [ps [dict get $early_offset $instance]] [tap_of $pin $name]
  }
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  get_full_name [$pin instance]
}

set entry_instances {}
foreach entry $entries {
  set name [dict get $entry name]
  foreach pin [dict keys [dict filter $entry_of value $name]] {
    dict set entry_instances $name [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
  }
}

# Slack without an offset: each end of the path that belongs to the entry
# is moved back to its clock's unscheduled mean. Setup uses the launch's
# late and the capture's early offset, hold the reverse. Clock reconvergence
# credit and slews stay as built.
proc shift {offsets entry instance} {
  if {[dict exists $::entry_instances $entry $instance]} {
    return [dict get $offsets $instance]
  }
  return 0.0
}

foreach entry $entries {
  set name [dict get $entry name]
  if {![dict exists $entry_instances $name]} continue
  foreach instance [lsort [dict keys [dict get $entry_instances $name]]] {
    foreach side {from into} {
      foreach check {setup hold} delay {max min} {
        if {$side eq "from"} {
          set ends [find_timing_paths -from [get_cells $instance] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -to [get_cells $instance] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1]
        }
        set worst_with {}
        set worst_without {}
        foreach end $ends {
          set slack [get_property $end slack]
          if {$slack eq "" || abs($slack) > 1e9} continue
          set start [instance_of [get_property $end startpoint]]
          set stop [instance_of [get_property $end endpoint]]
          if {$check eq "setup"} {
            set without [expr {$slack - [shift $early_offset $name $stop] + [shift $late_offset $name $start]}]
          } else {
            set without [expr {$slack - [shift $early_offset $name $start] + [shift $late_offset $name $stop]}]
          }
          set path [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
          if {![llength $worst_with] || $slack < [lindex $worst_with 0]} {
            set worst_with [concat $slack $path]
          }
          if {![llength $worst_without] || $without < [lindex $worst_without 0]} {
            set worst_without [concat $without $path]
          }
        }
        if {![llength $worst_with]} {
          emit slack $name $instance $side $check none - - none - - 0
          continue
        }
        lassign $worst_with with with_start with_end
        lassign $worst_without without without_start without_end
        emit slack $name $instance $side $check [ps $with] $with_start $with_end \
          [ps $without] $without_start $without_end [llength $ends]
      }
    }
  }
}

emit end
close $out
file rename -force $result.tmp $result
puts "skew table: $level $corner, [dict size $entry_of] scheduled pins, written to $result"
