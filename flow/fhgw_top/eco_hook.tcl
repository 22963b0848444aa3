# Register clock pins at the end of a long clock wire. The clock-pin slew
# limit is 60 ps (judged at TT). On fd5d648's top the MAC reset
# synchroniser's two registers, placed at the left edge beside their reset
# port, hung 124 um from the repeater that the tree's repair had put on their
# leaf net, and read 74 ps at SS and 72 ps at TT. Each net with register clock
# pins over the limit at the slow corner, where the slew is highest, gets a
# clock buffer beside those pins, which the stage then legalizes and routes.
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
