# Legalization after the tree can carry a register far from its leaf buffer,
# and the long leaf wire then breaks the clock-pin slew limit (86 ps against
# 60 ps at TT, at one lane register 88 um from its leaf). Each register clock
# pin farther than the given distance from its driver moves to the nearest
# leaf of the same tree that already clocks registers.
proc reattach_far_sinks {distance} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match {*DF*} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    lassign [iterm_centre $iterm] x y
    lassign [iterm_centre $driver] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $distance} continue

    # the root of this pin's tree, up through buffers and inverters
    set root $net
    while {1} {
      set root_driver [net_driver $root]
      if {$root_driver eq "NULL" || ![is_clock_buffer [$root_driver getInst]]} break
      set root [[[$root_driver getInst] findITerm A] getNet]
    }
    set best NULL
    set best_distance 1e9
    foreach candidate [tree_nets $root] {
      if {![drives_registers $candidate]} continue
      set candidate_driver [net_driver $candidate]
      if {$candidate_driver eq "NULL"} continue
      lassign [iterm_centre $candidate_driver] candidate_x candidate_y
      set candidate_distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    if {$best eq "NULL" || $best eq $net} continue
    $iterm disconnect
    $iterm connect $best
    lappend moved [$inst getName]
    puts [format "clock: %s/CLK from %s to %s, driver %.1f um away" [plain_name [$inst getName]] [$net getName] \
      [$best getName] $best_distance]
  }
  return $moved
}
