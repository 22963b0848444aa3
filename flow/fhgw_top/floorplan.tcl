set channel 8.64
set rail_margin 1.08
set pin_channel 10.8
set lane_x_grid 1.728
# Lanes stand on the grid at least this far apart. With the full channel
# the 67.50 um lane of the 14-bit engine took a pitch of 77.76 um, and the
# bounding box came to 411,432 um2 against the 410,000 um2 goal.
set lane_gap 8.0

# lane row along the bottom, lane N above CPRI port N
set lanes [instances_of fhgw_lane]
if {[llength $lanes] != 8} {
  fail "expected 8 lanes, found [llength $lanes]"
}
lassign [master_size fhgw_lane] lane_width lane_height
set lane_x {}
set x $channel
foreach lane $lanes {
  set x [snap_up $x $lane_x_grid]
  lappend lane_x $x
  set x [expr {$x + $lane_width + $lane_gap}]
}
set die_width [snap_up [expr {$x - $lane_gap + $channel}] $lane_x_grid]
set lane_y $channel
set lane_top [expr {$lane_y + $lane_height}]

# The MAC takes the top-right quarter. Its lower edge stands one channel
# above the lane row, so the die is twice that height.
set half_height [snap_up [expr {$lane_top + $channel}] 1.08]
set die_height [expr {2 * $half_height}]
set notch_x [expr {$die_width / 2.0}]
puts [format "top: %.2f x %.2f um bounding box, notch at (%.2f, %.2f)" $die_width $die_height $notch_x $half_height]

# OpenROAD takes the L as a polygon and cuts the rows to it
set outline [list 0 0 $die_width 0 $die_width $half_height $notch_x $half_height $notch_x $die_height 0 $die_height]
set core_outline [list 0 $rail_margin $die_width $rail_margin $die_width [expr {$half_height - $rail_margin}] \
  $notch_x [expr {$half_height - $rail_margin}] $notch_x [expr {$die_height - $rail_margin}] 0 [expr {$die_height - $rail_margin}]]
initialize_floorplan -die_area $outline -core_area $core_outline -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

foreach lane $lanes x $lane_x {
  place_instance $lane $x $lane_y R0
}

# Bin buffers in two rows of two facing pairs at the inner corner of the L,
# pins facing across a channel, above the room left for uplane_tx and the stream pins.
set buffers [instances_of fakeram7_256x256]
lassign [master_size fakeram7_256x256] buffer_width buffer_height
set block_right [expr {$notch_x - $channel}]
set pair_width [expr {2 * $buffer_width + $pin_channel}]
set row_top [snap_down [expr {$die_height - $channel - $buffer_height}] 2.16]
set row_bottom [snap_down [expr {$row_top - $channel - $buffer_height}] 2.16]

# Lanes 4 to 7 send their bins west through the channel above them, so their
# buffers take the column nearer the notch, and the lower row takes the
# nearer lanes of each half.
set block [ord::get_db_block]
foreach inst $buffers {
  regexp {g_bin.*?(\d)} [$inst getName] -> bin
  set buffer_of($bin) $inst
}
set column_bins {{0 1 2 3} {4 5 6 7}}
foreach row_y [list $row_bottom $row_top] row {0 1} {
  for {set pair 0} {$pair < 2} {incr pair} {
    set pair_left [expr {$block_right - (2 - $pair) * $pair_width - (1 - $pair) * $channel}]
    lassign [lrange [lindex $column_bins $pair] [expr {2 * $row}] [expr {2 * $row + 1}]] left_bin right_bin
    place_instance $buffer_of($left_bin) [snap_down $pair_left 0.054] $row_y MY
    set right_x [snap_up [expr {$pair_left + $buffer_width + $pin_channel}] 0.054]
    place_instance $buffer_of($right_bin) $right_x $row_y R0
  }
}

set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo

# The top has no horizontal layer over a lane (M6 is the lane's, M8 carries
# power), so no cell may stand in a channel between two lanes, where its wires
# would have to cross a lane. Those rows go. The channels at the two ends of
# the row keep theirs, so that the long nets down the sides can be buffered.
set inner_channels {}
foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
  lappend inner_channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $lane_y - $halo || [microns [$box yMax]] > $lane_top + $halo} continue
  foreach gap $inner_channels {
    lassign $gap gap_left gap_right
    if {[$box xMin] >= $gap_left && [$box xMax] <= $gap_right} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo
foreach inst [concat $lanes $buffers] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# placement blockages over the same channels, so that repair buffers keep out too
foreach gap $inner_channels {
  lassign $gap gap_left gap_right
  create_blockage -region [list [microns $gap_left] $lane_y [microns $gap_right] $lane_top]
}

# CPRI pins, and the ports of each lane's CPRI scan chain, straight below the lane pins that they feed
set block [ord::get_db_block]
foreach lane $lanes {
  set bottom [[$lane getBBox] yMin]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} continue
    foreach bterm [$net getBTerms] {
      if {![string match cpri* [$bterm getName]] && ![string match scan_* [$bterm getName]]} continue
      place_pin -pin_name [$bterm getName] -layer M5 -location [list [microns [$box xCenter]] 0] \
        -force_to_die_boundary -placed_status
    }
  }
}

# Pins in a column stand on the M4 tracks (0.048 um pitch from 0.012), because
# a pin between two tracks has no access point for the router.
proc place_pin_column_on_tracks {ports x layer from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -placed_status
    set position [expr {$position + $step}]
  }
}

# stream pins on the notch by the inner corner, clocks, APB and test on the left
set stream_ports [concat [bus_bits m_axis_tdata*] [bus_bits m_axis_tkeep*] m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready]
set stream_bottom [expr {$half_height + 2.0}]
place_pin_column_on_tracks $stream_ports $notch_x M4 $stream_bottom [expr {$stream_bottom + 0.48 * [llength $stream_ports]}]
set left_ports [concat core_clk core_rst_n mac_clk mac_rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
  [bus_bits apb_paddr*] [bus_bits apb_pwdata*] [bus_bits apb_pstrb*] [bus_bits apb_pprot*] \
  [bus_bits apb_prdata*] apb_pready apb_pslverr scan_en test_mode]
foreach bit {12 13 14 15 16 17} {
  lappend left_ports scan_in\[$bit\] scan_out\[$bit\]
}
place_pin_column_on_tracks $left_ports 0 M4 [expr {$half_height + 2.0}] [expr {$die_height - 4.0}]

# The core-clock chains run through the lanes from lane 0 to lane 7, so their
# ports stand at the row's two ends, level with the lane pins that they meet:
# scan_in[0:3] on the left edge beside the first lane's scan_core_in, and
# scan_out[0:3] on the right edge beside the last lane's scan_core_out. From
# the left edge's upper half, lane 7's outputs crossed about 900 um of die
# and missed the func-mode budget by 252.9 ps at global route of 2ced757.
proc place_pin_beside_lane {port x layer} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set lane_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fhgw_lane"} {
      set lane_pin $iterm
    }
  }
  if {$lane_pin eq ""} {
    fail "$port reaches no lane pin"
  }
  set y [microns [[$lane_pin getBBox] yCenter]]
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -placed_status
}
foreach bit {0 1 2 3} {
  place_pin_beside_lane scan_in\[$bit\] 0 M4
  place_pin_beside_lane scan_out\[$bit\] $die_width M4
}

# power: M8 and M9 mesh, M7 straps down to the lanes' M6 pins, M5 and M6 over the top's own rows
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The bin buffers' columns stand 43.0 um apart, four strap pitches, so this
# offset puts one pair near the middle of each gap between them. At an offset
# of 0.3 um each gap's only pair stood at its left edge, and a leaf clock
# buffer 4 to 6 um from it along the 0.018 um rails read over the 2% limit at
# sign-off of 25d65af. A second set 4.4 um from the first held the drop to
# 0.99% but left the router with markers beside the straps below the bin
# buffers for hours (runs/top_main_b603a4c.rst).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
# M8 and M9 carry nothing but the two supplies, so they are dense: a strap
# of each net at the layers' widest, 2.0 um, every 5.4 um (37% of each layer
# a net). At 1.6 um every 21.6 um (7.4%) the mesh alone spread each bump's
# current with a drop of about 18 mV (an effective 5.4 ohm/sq at 0.401
# ohm/sq of metal, 6 mA a bump on the 50 um grid): the lanes' pins saw 20 to
# 27 mV on VDD and 25 to 34 mV on VSS at sign-off of a1bf9e4, against 14 mV
# (2%), all along the row.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name lanes -macro -cells fhgw_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
# The bin buffers' supply pins are M4 rails across the macro, 0.096 um wide.
# Joined only by the core grid's M5 straps, 10.8 um apart, a rail carried
# its current up to 5 um along M4, and the drop at the bin buffers reached
# 4.45% at sign-off. Their own M5 straps every 2.16 um and M6 straps every
# 5.4 um, down from the core's M7, shorten that path.
# The core grid ends where this grid's halo begins, and pdngen puts no via
# across that edge. At the placement halo (1.08 um) the outer rail of the
# rows beside a bin buffer lies on the edge, so the channel's top VSS rail
# (y 558.36) took no strap between x 136.6 and 169.8 and was fed only from
# the gaps at its ends: the bins' clock buffers on that row read up to
# 21.3 mV of VSS drop (3.04%) at sign-off of 25d65af. Half the placement
# halo keeps those rails inside the core grid.
set pdn_halo [expr {$halo / 2}]
define_pdn_grid -name buffers -macro -cells $macros -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
pdngen
keep_supply_pins $supply_pin_layer
