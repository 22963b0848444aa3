# One corner a session, as in the lane's abstract. A mode's SDC is written
# with its mean-arrival references resolved on the final layout at SS.
set clock_tree_built 1
source flow/lib/open.tcl

# The top's SDC gives its clock ports a driving cell, which write_timing_model
# would count into every arc (25 ps). The call is dropped here and not in the
# SDC, because any change to that file reruns the top's flow from the floorplan.
proc drop_clock_port_drivers {} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $sources} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
}

# The top is an L, and the abstract covers its whole bounding box on every
# layer. The notch, where the MAC is placed, is cut out of each obstruction.
proc outline_notches {} {
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [microns [$point getX]] [microns [$point getY]]]
  }
  set box [$block getDieArea]
  lassign [list [microns [$box xMin]] [microns [$box xMax]]] left right
  set levels [lsort -real -unique [lmap corner $corners {lindex $corner 1}]]
  set notches {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    set edge $left
    foreach {inside_from inside_to} [lsort -real $crossings] {
      if {$inside_from > $edge} {
        lappend notches [list $edge $bottom $inside_from $top]
      }
      set edge $inside_to
    }
    if {$edge < $right} {
      lappend notches [list $edge $bottom $right $top]
    }
  }
  return $notches
}

proc subtract_rect {rect notch} {
  lassign $rect x0 y0 x1 y1
  lassign $notch nx0 ny0 nx1 ny1
  if {$x1 <= $nx0 || $x0 >= $nx1 || $y1 <= $ny0 || $y0 >= $ny1} {
    return [list $rect]
  }
  set pieces {}
  if {$y0 < $ny0} {
    lappend pieces [list $x0 $y0 $x1 $ny0]
  }
  if {$y1 > $ny1} {
    lappend pieces [list $x0 $ny1 $x1 $y1]
  }
  set low [expr {max($y0, $ny0)}]
  set high [expr {min($y1, $ny1)}]
  if {$x0 < $nx0} {
    lappend pieces [list $x0 $low $nx0 $high]
  }
  if {$x1 > $nx1} {
    lappend pieces [list $nx1 $low $x1 $high]
  }
  return $pieces
}

proc cut_notches {lef} {
  set notches [outline_notches]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {!$obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend kept $line
      continue
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach notch $notches {
      set pieces [concat {*}[lmap piece $pieces {subtract_rect $piece $notch}]]
    }
    foreach piece $pieces {
      lappend kept "${indent}RECT  [join $piece] ;"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

proc load_final {sdc} {
  global out_dir
  read_views
  read_db $out_dir/final.odb
  read_spef $out_dir/final.spef
  read_constraints $sdc
}

if {[info exists ::env(VIEW_MODE)]} {
  set corner_names slow
  load_final constraints/$design/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $out_dir/${design}_$::env(VIEW_MODE).sdc
} else {
  set corner $::env(VIEW_CORNER)
  set corner_names [list $corner]
  set sdc_views 1
  drop_clock_port_drivers
  load_final $flow_sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    cut_notches $out_dir/$design.lef
  }
}
