source flow/fhgw_top/clock_util.tcl

# Hold left short by the ECO's own route. The ECO repairs hold on the route
# before its changes, and on the top of fc4313d its reroute left two
# register-to-register paths in the bin writers at -1.0 and -0.5 ps at FF
# (the slew stage read -1.3 ps on the ECO's extraction). The launching
# flip-flop of each path within 2 ps of a hold miss, timed on that
# extraction, changes from LVT to the RVT cell of the same footprint, which
# adds clock-to-output delay without moving a pin or a wire, when its output
# keeps at least 30 ps of setup slack. The final extraction that follows
# judges the result.
proc final_hook_hold_swaps {} {
  global corner_names out_dir
  foreach corner $corner_names {
    read_spef -corner $corner $out_dir/eco.spef
  }
  # paths are found from their endpoints' pins: a min path's startpoint
  # property crashes this OpenSTA
  set swapped {}
  foreach end [all_registers -data_pins] {
    if {[get_property $end slack_min] >= 2.0} continue
    foreach start [get_fanin -to $end -startpoints_only] {
      if {[get_property $start is_port]} continue
      set cell [get_cells -of_objects $start]
      set name [get_full_name $cell]
      if {[lsearch -exact $swapped $name] >= 0} continue
      set outputs [get_pins -of_objects $cell -filter {direction == output}]
      set critical 0
      set setup_ok 1
      foreach pin $outputs {
        if {[get_property $pin slack_min] < 2.0} {
          set critical 1
        }
        if {[get_property $pin slack_max] < 30.0} {
          set setup_ok 0
        }
      }
      if {!$critical} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [get_lib_cells -quiet */${base}_ASAP7_75t_R] eq ""} {
        puts "final hook: $name ($master) has no RVT cell of its footprint"
        continue
      }
      if {!$setup_ok} {
        puts "final hook: $name keeps $master, its setup slack is under 30 ps"
        continue
      }
      puts [format "final hook: %s %s to %s_ASAP7_75t_R, hold %.1f ps at %s" $name $master $base \
        [get_property $end slack_min] [get_full_name $end]]
      replace_cell $name ${base}_ASAP7_75t_R
      lappend swapped $name
    }
  }
  puts "final hook: [llength $swapped] launching flip-flops moved to RVT for hold"
  final_hook_path_swaps $swapped
}

# An endpoint still within 2 ps of a hold miss after the flip-flops' swaps
# has the LVT cells of its worst min path between the launching register
# and the endpoint changed to RVT in the same way, under the same setup
# rule. On the top of 4b119a1 the ECO's routed-slew buffer (BUFx6f, LVT)
# stood on such a path after its launching flip-flop had moved to RVT:
# g_bin[2].u_bin_writer/row_data[10] to its macro's wd_in[10], -1.0 ps at FF.
proc final_hook_path_swaps {swapped} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set count 0
  foreach end [all_registers -data_pins] {
    if {[get_property $end slack_min] >= 2.0} continue
    set path_end [lindex [find_timing_paths -path_delay min -to $end] 0]
    if {$path_end eq ""} continue
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} break
      if {[lsearch -exact $swapped $name] >= 0} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [get_lib_cells -quiet */${base}_ASAP7_75t_R] eq ""} continue
      set setup_ok 1
      foreach output [get_pins -of_objects $cell -filter {direction == output}] {
        if {[get_property $output slack_max] < 30.0} {
          set setup_ok 0
        }
      }
      if {!$setup_ok} {
        puts "final hook: $name keeps $master, its setup slack is under 30 ps"
        continue
      }
      puts [format "final hook: %s %s to %s_ASAP7_75t_R on the path to %s, hold %.1f ps" $name $master $base \
        [get_full_name $end] [get_property $end slack_min]]
      replace_cell $name ${base}_ASAP7_75t_R
      lappend swapped $name
      incr count
    }
  }
  puts "final hook: $count cells on hold-critical paths moved to RVT"
}
final_hook_hold_swaps
