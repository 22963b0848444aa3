source flow/lib/open.tcl

load_stage floorplan
set_dont_use_cells
check_constraints

# ports get their own buffers before placement so the placer sees them
buffer_ports -inputs -outputs
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Left free, the placer spread the writers of the left column's bin buffers
# up to 190 um from their macros' pins, out to the die's left edge (setup
# -457 ps at placement). A region for them stopped the placer (GPL-0304, the
# region's free area read negative), so each writer cell outside its column,
# widened by 20 um on the left, is moved to the column's nearest point, and
# the placement stage legalizes it there.
set block [ord::get_db_block]
set half_height [expr {[[$block getDieArea] dy] / 2}]
foreach inst [instances_of fakeram7_256x256] {
  regexp {g_bin.*?(\d)} [$inst getName] -> bin
  set box [$inst getBBox]
  set column [expr {$bin >= 4}]
  if {![info exists left($column)]} {
    set left($column) [$box xMin]
    set right($column) [$box xMax]
  }
  set left($column) [expr {min($left($column), [$box xMin])}]
  set right($column) [expr {max($right($column), [$box xMax])}]
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![regexp {^g_bin\\?\[(\d)\\?\]\.u_bin_writer/} [$inst getName] -> bin]} continue
  set column [expr {$bin >= 4}]
  lassign [$inst getLocation] x y
  set new_x [expr {max(min($x, $right($column)), $left($column) - [dbu 20.0])}]
  set new_y [expr {max($y, $half_height)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "global place: $moved bin-writer cells moved into their columns"

# The timing-driven placer's buffers carry no writer's name, so the move
# above left them where the spread placement had put them. On ac787b2, 411
# of them served one writer alone and 318 of those had a pin over 50 um
# away, up to 159 um; one put a register's input, 1 um
# from its driver, behind 480 um of routed wire. A buffer or inverter whose
# nets join only one writer's cells and other such buffers goes to the mean
# of the cells it joins; three passes settle chains of them.
proc writer_bin {inst} {
  if {[regexp {^g_bin\\?\[(\d)\\?\]\.u_bin_writer/} [$inst getName] -> bin]} {
    return $bin
  }
  return ""
}
proc is_buffer_cell {inst} {
  expr {![$inst isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}
# the writer that a free buffer serves, and the cells it joins, or nothing
proc writer_buffer_peers {inst} {
  if {![is_buffer_cell $inst] || [writer_bin $inst] ne ""} {
    return {}
  }
  set bins {}
  set peers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set bin [writer_bin $peer]
      if {$bin ne ""} {
        lappend bins $bin
      } elseif {![is_buffer_cell $peer]} {
        return {}
      }
      lappend peers $peer
    }
  }
  set bins [lsort -unique $bins]
  if {[llength $bins] != 1} {
    return {}
  }
  list [lindex $bins 0] $peers
}
set free_buffers {}
foreach inst [$block getInsts] {
  set found [writer_buffer_peers $inst]
  if {[llength $found]} {
    lappend free_buffers $inst [lindex $found 1]
  }
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  set farthest 0.0
  foreach {inst peers} $free_buffers {
    set sum_x 0
    set sum_y 0
    foreach peer $peers {
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $peers]
    set new_x [expr {$sum_x / $count}]
    set new_y [expr {$sum_y / $count}]
    lassign [$inst getLocation] x y
    if {$new_x != $x || $new_y != $y} {
      set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / 1000.0)}]
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts [format "global place: pass %d, %d of %d writer buffers moved, farthest %.1f um" \
    $pass $moved [expr {[llength $free_buffers] / 2}] $farthest]
}

estimate_parasitics -placement
report_to global_place_timing.txt {
  report_worst_slack -max
  report_tns
}
save_stage global_place
