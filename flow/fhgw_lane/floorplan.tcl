# shape: plan (logic strip on top), split (strips on top and bottom) or
# inset (strips on top and outside the macro columns)
set shape [expr {[info exists ::env(LANE_SHAPE)] && $::env(LANE_SHAPE) ne "" ? $::env(LANE_SHAPE) : "plan"}]
switch $shape {
  plan {set bottom_strip 0.0; set top_strip 8.64; set edge_strip 0.0}
  split {set bottom_strip 6.48; set top_strip 6.48; set edge_strip 0.0}
  inset {set bottom_strip 0.0; set top_strip 6.48; set edge_strip 5.184}
  default {fail "unknown lane shape $shape"}
}
set halo 1.08
set rail_margin 1.08
set row_grid 2.16
set column_grid 0.108

# one carrier to a column: its 256x64 at the bottom by the correlator, then its three 256x128
set history [instances_of fakeram_256x64]
set banks [instances_of fakeram_256x128]
if {[llength $history] != 2 || [llength $banks] != 6} {
  fail "expected 2 fakeram_256x64 and 6 fakeram_256x128"
}
set columns [list \
  [concat [lindex $history 0] [lrange $banks 0 2]] \
  [concat [lindex $history 1] [lrange $banks 3 5]]]
lassign [master_size fakeram_256x128] macro_width

# height from the macro stack, width from the starting utilization
set macro_area 0.0
set y [snap_up [expr {$rail_margin + $bottom_strip}] $row_grid]
set column_y {}
foreach inst [lindex $columns 0] {
  lassign [master_size [[$inst getMaster] getName]] width height
  lappend column_y $y
  set y [snap_up [expr {$y + $height}] $row_grid]
}
set column_top $y
set die_height [snap_up [expr {$column_top + $top_strip + $rail_margin}] $row_grid]
foreach inst [concat {*}$columns] {
  lassign [master_size [[$inst getMaster] getName]] width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set cell_area [logic_cell_area]
set core_area [expr {$cell_area / $target_utilization + $macro_area}]
set die_width [snap_up [expr {$core_area / ($die_height - 2 * $rail_margin)}] $column_grid]
puts [format "lane: %s shape, %.2f x %.2f um, cells %.1f um2, macros %.1f um2" \
  $shape $die_width $die_height $cell_area $macro_area]

# the core stops short of the top and bottom edges so that the outer rails get their vias
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $rail_margin $die_width [expr {$die_height - $rail_margin}]] -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

# macros, pin edges facing the central column
set left_x $edge_strip
set right_x [snap_down [expr {$die_width - $edge_strip - $macro_width}] 0.054]
foreach inst [lindex $columns 0] y $column_y {
  place_instance $inst $left_x $y MY
}
foreach inst [lindex $columns 1] y $column_y {
  place_instance $inst $right_x $y R0
}
set centre_left [expr {$left_x + $macro_width + $halo}]
set centre_right [expr {$right_x - $halo}]

# taps and macro keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo
foreach inst [concat {*}$columns] {
  set box [$inst getBBox]
  set keepout [list [expr {max(0.0, [microns [$box xMin]] - $halo)}] [expr {max(0.0, [microns [$box yMin]] - $halo)}] \
    [expr {min($die_width, [microns [$box xMax]] + $halo)}] [expr {min($die_height, [microns [$box yMax]] + $halo)}]]
  create_blockage -region $keepout
}

# pins: CPRI at the bottom between the columns, core side on top, scan chains at the sides
set cpri_ports [concat scan_cpri_in cpri_rst_n [bus_bits cpri_k*] [lrange [bus_bits cpri_data*] 0 15] \
  cpri_clk [lrange [bus_bits cpri_data*] 16 31] scan_cpri_out]
place_port_row $cpri_ports bottom M5 $centre_left $centre_right
set register_ports [concat reg_valid [bus_bits reg_wdata*] reg_rvalid [bus_bits reg_rdata*] \
  core_rst_n scan_en test_mode]
set bin_ports [concat bin_valid bin_carrier bin_first bin_last [bus_bits bin_i*] [bus_bits bin_q*]]
set middle [expr {$die_width / 2.0}]
place_port_row $register_ports top M5 2.0 [expr {$middle - 0.5}]
place_port_row core_clk top M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_port_row $bin_ports top M5 [expr {$middle + 0.5}] [expr {$die_width - 2.0}]
place_port_row [bus_bits scan_core_in*] left M4 [expr {$column_top + $halo}] [expr {$die_height - 0.5}]
place_port_row [bus_bits scan_core_out*] right M4 [expr {$column_top + $halo}] [expr {$die_height - 0.5}]

# power grid, pins on M6 for the top's M7 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells $macros -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

keep_supply_pins $supply_pin_layer
