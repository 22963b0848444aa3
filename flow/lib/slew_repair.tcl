# Repair of slew on routed wire, shared by the ECO stage and the slew stage
# that follows its route.
#
# repair_design judges slew on estimated wire, so a net whose routed wire
# leaves pins over the limit passes it. Those nets are read from the
# extracted timing. A driver that is itself over the limit, or within a tenth
# of it, cannot drive the wire to a buffer farther on (fd5d648's top: a scan
# flop's QN at 307 ps fed a buffer 107 um away, whose input was then at
# 362 ps), so its buffer stands beside the driver and takes all the net's
# loads. Otherwise the loads over the limit get a buffer of their own,
# halfway along the way from the driver to them: a buffer beside the loads
# leaves the driver the whole wire, and on the top of the reset handshake
# mend three such buffers read 323 to 346 ps at their own inputs (a BUFx2
# driving one buffer 150 um away).
proc routed_slew_nets {{all_at_driver 0}} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set loads [dict create]
  set limits [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict set limits $net $limit
    if {[get_property $pin direction] eq "input"} {
      dict lappend loads $net $pin
    }
  }
  set plans {}
  dict for {net limit} $limits {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 1 && ($all_at_driver || [get_property $driver slew_max] >= 0.9 * $limit)} {
      set pins [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      lappend plans $net driver $pins $driver
    } elseif {[dict exists $loads $net]} {
      lappend plans $net loads [dict get $loads $net] $driver
    }
  }
  return $plans
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
  list [expr {$px / 1000.0}] [expr {$py / 1000.0}]
}

# Boxes of the blocks and macros, grown by a margin, where no buffer can stand.
proc hard_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / 1000.0 - $margin}] [expr {[$box yMin] / 1000.0 - $margin}] \
      [expr {[$box xMax] / 1000.0 + $margin}] [expr {[$box yMax] / 1000.0 + $margin}]]
  }
  return $boxes
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Halfway from the driver to the loads' centre, or the nearest point to it on
# that line outside the blocks and macros; the loads' centre when the net has
# no driver pin or no such point.
proc slew_buffer_location {pins driver boxes} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  if {[llength $driver] != 1} {
    return [list $x $y]
  }
  lassign [pin_location $driver] dx dy
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9} {
    set bx [expr {$dx + $share * ($x - $dx)}]
    set by [expr {$dy + $share * ($y - $dy)}]
    if {![in_boxes $bx $by $boxes]} {
      return [list $bx $by]
    }
  }
  return [list $x $y]
}

# Inserts the plans' buffers, named PREFIX_N; returns the count of buffers and
# of those beside their driver.
proc insert_slew_buffers {plans prefix} {
  set boxes [hard_boxes 5.0]
  set buffers 0
  set at_driver 0
  foreach {net side pins driver} $plans {
    if {$side eq "driver"} {
      set location [pin_location $driver]
      incr at_driver
    } else {
      set location [slew_buffer_location $pins $driver $boxes]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $pins -location $location \
      -buffer_name ${prefix}_$buffers -net_name ${prefix}_${buffers}_net
    incr buffers
  }
  list $buffers $at_driver
}

# The router can stop with DRT-1231 on a pin of an untouched cell beside a
# new one, whose old wire now blocks its last access point. The wires of
# those pins' nets are destroyed and the route run again. The pins are read
# back from the stage's log, where make sends the router's messages, with
# the escaped brackets that the database's names hold. Returns the nets
# rerouted for access.
proc pins_without_access {stage} {
  set channel [open $::out_dir/$stage.log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  lsort -unique [lmap {line pin} $pins {set pin}]
}

proc detailed_route_with_access {stage} {
  set block [ord::get_db_block]
  set rerouted {}
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::out_dir/reports/${stage}_drc.rpt -verbose 1} message]} break
    set pins [pins_without_access $stage]
    set nets {}
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $nets] == 0} {
      fail "$stage route: $message"
    }
    foreach net [lsort -unique $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted [$net getName]
    }
    puts "$stage: rerouting [llength $nets] nets whose pins had no access point: [join $pins { }]"
  }
  lsort -unique $rerouted
}
