# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on the
# scan_en port and SI on the flop's own D until the chains are stitched.
# scan_replace is not used because it crashes on this kit.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set libs [[ord::get_db] getLibs]
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    fail "no scan_en net to drive the scan flops"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set scan_master [find_master SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach term {CLK D QN} {
      lappend connections $term [[$inst findITerm $term] getNet]
    }
    $inst rename ${name}__swapped
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $connections {
      [$scan findITerm $term] connect $net
    }
    [$scan findITerm SI] connect [dict get $connections D]
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  fail "no master $name"
}
