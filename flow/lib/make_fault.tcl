# A wrong database for the floorplan check: the first left-column macro is
# turned to R0, so that its pins face the die edge instead of the engine.
source flow/lib/open.tcl
read_views
read_db $out_dir/global_place.odb
set block [ord::get_db_block]
foreach inst [lsort -command compare_names [$block getInsts]] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    puts "fault: [$inst getName] turned from MY to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
write_db $out_dir/fault.odb
