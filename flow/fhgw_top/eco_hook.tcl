# Register clock pins at the end of a long clock wire. The clock-pin slew
# limit is 60 ps (judged at TT). On fd5d648's top the MAC reset
# synchroniser's two registers, placed at the left edge beside their reset
# port, hung 124 um from the repeater that the tree's repair had put on their
# leaf net, and read 74 ps at SS and 72 ps at TT. Each net with register clock
# pins over the limit at the slow corner, where the slew is highest, gets a
# clock buffer beside those pins, which the stage then legalizes and routes.
# The hook runs at the ECO stage's top level (after its repair), so its
# working variables are kept local to these procedures: the stage's own
# globals (before, pins, net, ...) are not touched.
proc eco_hook_clock_pin_slew {} {
  set clock_pin_slew_limit 60.0
  set slow_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_pin_slew_limit} {
      dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set clock_pin_buffers 0
  dict for {net pins} $slow_clock_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + $px / 1000.0 / [llength $pins]}]
      set y [expr {$y + $py / 1000.0 / [llength $pins]}]
    }
    puts "eco hook: [llength $pins] register clock pins of $net over $clock_pin_slew_limit ps, buffered at [format {%.1f %.1f} $x $y]"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_$clock_pin_buffers -net_name eco_clock_${clock_pin_buffers}_net
    incr clock_pin_buffers
  }
  puts "eco hook: $clock_pin_buffers clock buffers for register clock pins over the slew limit"
}
eco_hook_clock_pin_slew

# The stage's move of far register clock pins to nearer leaves can take every
# pin off a leaf net. Its buffer then drives a net with no load, which the
# detailed router stops on (DRT-0222, no guide visits the buffer's output on
# the top of the handshake mend), and so does a repair buffer on a clock
# pin's own net (wire10438, on the MAC reset synchroniser's clock pin, on the
# top of 157b3d5). Every buffer or inverter left without load is removed with
# its net, repeated for a parent left without loads in turn.
proc eco_hook_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} continue
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} continue
      puts "eco hook: [$inst getName] drives [$output getName] with no load, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  puts "eco hook: $removed clock buffers without load removed"
}
eco_hook_unloaded_clock_buffers

# The clock-tree stage sets each register tree's delay on global-route
# parasitics, which put the top's registers 59 ps later at SS than extraction
# does and the lane pins only 40 ps later, so on 25d65af the top's registers
# averaged 56 ps ahead of the lanes' in flat timing and block skew read
# 115.3 ps (runs/top_checks_25d65af.txt). Each tree's mean is set here on the
# extracted tree instead, to the lanes' register mean: the lane pins' mean
# arrival plus the view's max_clock_tree_path, less the 4.3 ps by which flat
# timing of 25d65af put the lanes' mean below that sum at SS.
set lane_mean_below_max 4.3
set register_delay_cell BUFx4_ASAP7_75t_L
sta::set_cmd_scene [sta::find_scene slow]

proc lane_view_latest {} {
  set channel [open [block_view fhgw_lane slow]]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    fail "eco hook: no max_clock_tree_path on core_clk in the lane's slow view"
  }
  return $latency
}

proc lanes_register_mean {} {
  set total 0.0
  set lanes [instances_of fhgw_lane]
  foreach lane $lanes {
    set total [expr {$total + [get_property [get_pins [$lane getName]/core_clk] arrival_max_rise]}]
  }
  expr {$total / [llength $lanes] + [lane_view_latest] - $::lane_mean_below_max}
}

# clock pins that clock_offsets.csv taps early on purpose
proc scheduled_clock_pins {} {
  package require csv
  set pins [dict create]
  set channel [open flow/fhgw_top/clock_offsets.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    foreach pin [get_pins -quiet [lindex [csv::split $line] 1]] {
      dict set pins [get_full_name $pin] 1
    }
  }
  close $channel
  return $pins
}

# the unscheduled register clock pins below each register tree's root net
proc register_tree_pins {group scheduled} {
  set pins {}
  foreach net [tree_nets [[ord::get_db_block] findNet core_clk_$group]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [is_clock_buffer $inst]} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $scheduled $name]} continue
      lappend pins [get_pins $name]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc eco_hook_register_balance {} {
  global register_delay_cell
  set scheduled [scheduled_clock_pins]
  set register_groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^core_clk_(.+)$} [$net getName] -> group] && [[ord::get_db_block] findInst clock_${group}_root] ne "NULL"} {
      lappend register_groups $group
    }
  }
  set register_groups [lsort $register_groups]
  if {[llength $register_groups] == 0} {
    fail "eco hook: no register tree roots"
  }
  set lanes_mean [lanes_register_mean]
  set register_delay_cells 0
  foreach group $register_groups {
    set pins [register_tree_pins $group $scheduled]
    set before [mean_arrival $pins]
    set step 0.0
    set count 0
    while {$count < 8} {
      set gap [expr {$lanes_mean - [mean_arrival $pins]}]
      set expected [expr {$step > 0 ? $step : 15.0}]
      if {$gap < $expected / 2} break
      set root [[ord::get_db_block] findInst clock_${group}_root]
      set input [$root findITerm A]
      lassign [$root getLocation] x y
      set at [mean_arrival $pins]
      insert_buffer -buffer_cell $register_delay_cell -net [[$input getNet] getName] \
        -load_pins [get_pins clock_${group}_root/A] -location [list [expr {$x / 1000.0 - 1.0 - 0.6 * $count}] [expr {$y / 1000.0 + 0.3}]] \
        -buffer_name eco_clock_${group}_delay_$count -net_name eco_clock_${group}_delay_${count}_net
      [$input getNet] setSigType CLOCK
      set step [expr {[mean_arrival $pins] - $at}]
      incr count
    }
    incr register_delay_cells $count
    puts [format "eco hook: core_clk_%s, %d registers, mean %.1f ps, %d delay cells bring it to %.1f ps against the lanes' %.1f ps" \
      $group [llength $pins] $before $count [mean_arrival $pins] $lanes_mean]
  }
  puts "eco hook: $register_delay_cells delay cells on the register trees"
}
eco_hook_register_balance

# Hold at the lane inputs in the flat netlist came 4 to 7 ps short of what the
# lane's view gives (-2.5 ps flat at FF on 25d65af against +5.1 ps in the
# view), since the lane's own clock arrives later there. Once the register
# trees were balanced to the lanes, the paths from lane outputs into the top's
# registers came short the same way (f81b7a9: -6.1 ps flat at FF from
# u_lane4/u_regs/resp_data[4] to u_cfg_bridge/rdata_q[36], +2.3 ps on the
# view; runs/top_main_9468ca2.rst). Both get more hold margin for this repair:
# 10 ps at the lanes' clock pins, which serves lane inputs, and 23 ps at the
# clock pins of every register that a lane output reaches. With 15 ps there
# the worst of those paths still came to -2.6 ps flat at FF (9f88206), since
# the ECO's own parasitics put them about 8 ps better than final extraction.
#
# Setup differs the same way. On the top of the handshake mend (a04545f) flat
# setup at SS came to -4.9 ps from u_cfg_bridge/reg_wdata[2] to
# u_lane7/reg_wdata_q[2], where the view gave +1.2 ps: a BUFx2 drove the long
# wire to the lane's pin, and the slow edge there made the lane's first
# input buffer 217 ps in flat timing. Paths into the lanes therefore get
# 10 ps more setup margin at the lanes' clock pins, which makes this repair
# strengthen such drivers, and the paths from lane outputs get 10 ps more at
# the core_clk registers they reach (their flat setup slack was 196 ps or
# more there). The hold repair keeps those setup margins.
#
# A pin's clock uncertainty replaces the clock's own (the SDC's 10 ps of hold
# and 25 ps of core_clk setup uncertainty in func mode) rather than adding to
# it, so each pin gets the sum. The register set is taken from the paths'
# topology, not from their slack: 9561eda chose registers by slack under
# 20 ps and its ECO left rdata_q[36] out.
set sdc_hold_uncertainty 10
set sdc_core_setup_uncertainty 25
set lane_input_extra_hold 10
set lane_output_extra_hold 23
set lane_input_extra_setup 10
set lane_output_extra_setup 10
# clock pins of the registers that lane outputs reach, as a dict from each
# pin's name to {pin capture-clock}
proc lane_output_register_clock_pins {} {
  # the lane's view launches its outputs from its core_clk pin
  set clock_pins [dict create]
  foreach path [find_timing_paths -path_delay min -from [get_pins u_lane?/core_clk] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    set clock [get_full_name [get_property $path endpoint_clock]]
    foreach clock_pin [get_pins -quiet $cell/CLK] {
      dict set clock_pins [get_full_name $clock_pin] [list $clock_pin $clock]
    }
  }
  return $clock_pins
}
proc lane_path_slack {delay args} {
  set worst 1e9
  set where none
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  format "%.1f ps at %s" $worst $where
}
proc lane_path_report {when} {
  set into [get_pins -of_objects [get_cells u_lane?] -filter {direction == input}]
  set from [get_pins u_lane?/core_clk]
  puts "eco hook: $when, hold into the lanes [lane_path_slack min -to $into], from the lanes [lane_path_slack min -from $from]"
  puts "eco hook: $when, setup into the lanes [lane_path_slack max -to $into], from the lanes [lane_path_slack max -from $from]"
}
set lane_output_clock_pins [lane_output_register_clock_pins]
if {[dict size $lane_output_clock_pins] == 0} {
  fail "eco hook: no register found behind the lanes' outputs"
}
set lane_output_core_pins {}
set lane_output_all_pins {}
dict for {name entry} $lane_output_clock_pins {
  lassign $entry pin clock
  lappend lane_output_all_pins $pin
  if {$clock eq "core_clk"} {
    lappend lane_output_core_pins $pin
  }
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $lane_input_extra_hold}] [get_pins u_lane?/core_clk]
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $lane_output_extra_hold}] $lane_output_all_pins
set_clock_uncertainty -setup [expr {$sdc_core_setup_uncertainty + $lane_input_extra_setup}] [get_pins u_lane?/core_clk]
if {[llength $lane_output_core_pins] > 0} {
  set_clock_uncertainty -setup [expr {$sdc_core_setup_uncertainty + $lane_output_extra_setup}] $lane_output_core_pins
}
puts "eco hook: $lane_input_extra_hold ps more hold and $lane_input_extra_setup ps more setup margin at the lanes' clock pins, $lane_output_extra_hold ps more hold at the [llength $lane_output_all_pins] registers that lane outputs reach and $lane_output_extra_setup ps more setup at the [llength $lane_output_core_pins] of them on core_clk"
lane_path_report "with that margin"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
lane_path_report "after the repair"

# Nets that the detailed route left against a violation lose their wires
# here, so that this stage's router draws them afresh from their guides
# rather than starting from the marker.
proc eco_hook_take_up_marker_wires {} {
  global out_dir
  set route_markers 0
  set marker_nets {}
  if {[file exists $out_dir/reports/route_drc.rpt]} {
    set channel [open $out_dir/reports/route_drc.rpt]
    foreach {line name} [regexp -all -inline -line {net:(\S+)} [read $channel]] {
      if {$name ni {VDD VSS}} {
        lappend marker_nets $name
      }
    }
    close $channel
  }
  foreach name [lsort -unique $marker_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr route_markers
    }
  }
  puts "eco hook: wires of $route_markers nets at the route's violations taken up"
}
eco_hook_take_up_marker_wires
