source flow/lib/open.tcl

set stage $::env(FLOW_STAGE)
set failures 0
set unchecked 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc not_checked {name detail} {
  global unchecked
  puts "NOT CHECKED $name: $detail"
  incr unchecked
}

proc top_layer {range} {
  lindex [split $range -] end
}

proc layer_number {name} {
  regsub {^M} $name {} number
  return $number
}

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {return bottom}
  if {[$box yMax] >= [$die yMax]} {return top}
  if {[$box xMin] <= [$die xMin]} {return left}
  if {[$box xMax] >= [$die xMax]} {return right}
  return inner
}

read_views

read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# starting utilization, as the floorplan stage measured it before any repair
if {$design eq "fhgw_lane"} {
  set property [odb::dbDoubleProperty_find $block starting_utilization]
  if {$property eq "NULL"} {
    verdict utilization 0 "the database carries no starting utilization"
  } else {
    set utilization [$property getValue]
    set tolerance 0.01
    verdict utilization [expr {abs($utilization - $target_utilization) <= $tolerance}] \
      [format "%.4f at floorplan against %.2f +/- %.2f" $utilization $target_utilization $tolerance]
  }
}

# keep-outs: no row within the halo of a macro, and a placement blockage over it
set halo [dbu 1.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set crowded 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr crowded
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  verdict "keep-out [$inst getName]" [expr {$crowded == 0 && $covered}] "$crowded rows inside 1 um, blockage [expr {$covered ? "present" : "missing"}]"
}

# macro orientation: every fakeram's pin edge faces the middle of its neighbourhood
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_right [expr {$orient in {MY R180}}]
  if {$design eq "fhgw_lane"} {
    set expected [expr {[$box xMax] <= $middle ? "MY" : "R0"}]
    verdict "orientation [$inst getName]" [expr {$orient eq $expected}] "$orient, expected $expected"
  } else {
    verdict "orientation [$inst getName]" [expr {$orient in {R0 MY}}] "$orient, pins [expr {$pins_right ? "right" : "left"}]"
  }
}

# pin sides
if {$design eq "fhgw_lane"} {
  set sides {
    cpri_* bottom scan_cpri_* bottom core_clk top core_rst_n top reg_* top bin_* top
    scan_en top test_mode top scan_core_in* left scan_core_out* right
  }
} else {
  set sides {
    cpri* bottom {scan_in\[[4-9]\]} bottom {scan_out\[[4-9]\]} bottom {scan_in\[1[01]\]} bottom
    {scan_out\[1[01]\]} bottom {scan_out\[[0-3]\]} right m_axis_* inner core_* left mac_* left apb_* left scan_* left test_mode left
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [edge_of $bterm]
  if {$side ne $expected} {
    verdict "pin side $name" 0 "$side, expected $expected"
  }
}
verdict "pin sides" 1 "[llength [$block getBTerms]] ports checked, failures listed above"

# CPRI pins and CPRI scan ports of the top sit below their own lane
if {$design eq "fhgw_top"} {
  set lanes [lsort -command compare_names [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fhgw_lane" ? $inst : [continue]}}]]
  set index 0
  foreach lane $lanes {
    set box [$lane getBBox]
    set bit [expr {$index + 4}]
    foreach bterm [$block getBTerms] {
      if {![regexp "^(cpri${index}_|scan_(in|out)\\\[$bit\\\])" [$bterm getName]]} continue
      set pin [$bterm getBBox]
      if {[$pin xCenter] < [$box xMin] || [$pin xCenter] > [$box xMax]} {
        verdict "cpri pin [$bterm getName]" 0 "not below [$lane getName]"
      }
    }
    incr index
  }

  # channels of 12 um at most around the lane row
  set limit [dbu 12.0]
  set previous [$die xMin]
  set widest 0
  foreach lane $lanes {
    set box [$lane getBBox]
    set widest [expr {max($widest, [$box xMin] - $previous, [$box yMin] - [$die yMin])}]
    set previous [$box xMax]
  }
  set widest [expr {max($widest, [$die xMax] - $previous)}]

  # and above the lanes that stand under the MAC's quarter
  set notch_y [$die yMax]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point x] == [$die xMax] && [$point y] > [$die yMin]} {
      set notch_y [expr {min($notch_y, [$point y])}]
    }
  }
  foreach lane $lanes {
    set box [$lane getBBox]
    if {[$box xMin] >= ([$die xMin] + [$die xMax]) / 2} {
      set widest [expr {max($widest, $notch_y - [$box yMax])}]
    }
  }
  verdict "lane channels" [expr {$widest <= $limit}] [format "widest %.2f um" [microns $widest]]

  # gaps to the right of and above each bin buffer, up to the next buffer or the outline
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set buffers [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? $inst : [continue]}}]
  set widest 0
  foreach inst $buffers {
    set box [$inst getBBox]
    set right $notch_x
    set above [$die yMax]
    foreach other $buffers {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set right [expr {min($right, [$other_box xMin])}]
      }
      if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set above [expr {min($above, [$other_box yMin])}]
      }
    }
    set widest [expr {max($widest, $right - [$box xMax], $above - [$box yMax])}]
  }
  verdict "bin buffer channels" [expr {[llength $buffers] == 8 && $widest <= $limit}] \
    [format "%d buffers, widest gap %.2f um" [llength $buffers] [microns $widest]]

  # Routing demand across the channel above lanes 4 to 7, at the left edge of
  # lane 4, where every westward wire of the far lanes passes: global-route
  # guides on the horizontal layers against the tracks of the channel.
  set lane4 [[lindex $lanes 4] getBBox]
  set cut [expr {[$lane4 xMin] + [dbu 1.0]}]
  set low [$lane4 yMax]
  set guided 0
  array set demand {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      incr guided
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $low && [$box yMin] < $notch_y} {
        set demand($layer,[$net getName]) 1
      }
    }
  }
  if {$guided == 0} {
    not_checked "channel above lanes 4 to 7" "the $stage database holds no global route"
  } else {
    set full 0
    set summary {}
    foreach layer {M2 M4 M6} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set tracks [expr {($notch_y - $low) / [$tech_layer getPitch]}]
      set used [llength [array names demand $layer,*]]
      lappend summary [format "%s %d of %d" $layer $used $tracks]
      if {$used > $tracks} {
        set full 1
      }
    }
    verdict "channel above lanes 4 to 7" [expr {!$full}] "nets crossing x = [format %.2f [microns $cut]] um: [join $summary {, }]"
  }
}

# routing layers and supply pins
set expected_top [expr {$design eq "fhgw_lane" ? "M6" : "M7"}]
verdict "signal layers" [expr {[top_layer $signal_layers] eq $expected_top}] "flow routes $signal_layers, limit $expected_top"
verdict "clock layers" [expr {[layer_number [top_layer $clock_layers]] <= [layer_number $expected_top]}] "flow routes clocks on $clock_layers"
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
    }
  }
}
verdict "signal pin layers" [expr {$highest <= [layer_number $expected_top]}] "highest M$highest"
foreach net {VDD VSS} {
  set layers {}
  set found [$block findNet $net]
  if {$found ne "NULL"} {
    foreach bterm [$found getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict "supply pins $net" [expr {$layers eq [list $supply_pin_layer]}] "on [expr {$layers eq "" ? "nothing" : $layers}], expected $supply_pin_layer"
}

# scan: every flop is a scan flop, chains counted by clock once they are stitched
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {incr plain}
  if {[string match SDFH* $master]} {lappend scan_flops $inst}
}
verdict "scan flops" [expr {$plain == 0}] "[llength $scan_flops] scan flops, $plain plain DFFHQN left"
set unstitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  not_checked "scan chains" "$unstitched of [llength $scan_flops] flops not stitched yet, so chains by clock domain are not counted"
} else {
  set heads [expr {$design eq "fhgw_lane" ? {scan_core_in scan_cpri_in} : {scan_in}}]
  set chains 0
  foreach head $heads {
    foreach name [bus_bits $head*] {
      if {[llength [[[$block findBTerm $name] getNet] getITerms]] > 0} {incr chains}
    }
  }
  set wanted [expr {$design eq "fhgw_lane" ? 5 : 18}]
  verdict "scan chains" [expr {$chains == $wanted}] "$chains chain heads drive flops, expected $wanted"
}

puts "check_floorplan: $failures failed, $unchecked not checked"
if {$failures > 0} {
  exit 1
}
