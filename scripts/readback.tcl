source flow/lib/platform.tcl

set level $::env(READBACK_LEVEL)
set part $::env(READBACK_PART)
set lane_views $::env(READBACK_LANE)
set views [expr {$level eq "lane" ? $lane_views : $::env(READBACK_TOP)}]
source flow/fhgw_$level/setup.tcl

proc fail {message} {
  error $message
}
source flow/lib/checks.tcl

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing $path"
  }
  return $path
}

proc readback {file detail} {
  puts "readback: [file tail $file]: $detail"
}

# the kit, then the level's own LEF and those of the blocks inside it
suppress_msg 1212
read_lef [need $tech_lef]
foreach lef [concat $cell_lefs [macro_lefs $macros]] {
  read_lef [need $lef]
}
foreach block $blocks {
  read_lef [need $lane_views/$block.lef]
}
set lef $views/$design.lef
read_lef [need $lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "$lef defines no block $design"
}
set pins [llength [$master getMTerms]]
if {[$master getWidth] <= 0 || [$master getHeight] <= 0 || $pins == 0} {
  fail "$lef gives $design no size or no pins"
}
if {$part eq "views"} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  readback $lef [format "%s, %.3f by %.3f um, %d pins" $design \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] $pins]
}

# timing views: the kit at one corner, the blocks' models at that corner
foreach lib [concat [cell_libs slow] [macro_libs $macros]] {
  read_liberty [need $lib]
}
foreach block $blocks {
  read_liberty [need $lane_views/${block}_slow.lib]
}
if {$part eq "views"} {
  foreach corner {slow typical fast} {
    set lib $views/${design}_$corner.lib
    read_liberty [need $lib]
    set cells [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cells]} {
      fail "$lib has no cell $design in library ${design}_$corner"
    }
    set lib_pins [llength [get_lib_pins -quiet ${design}_$corner/$design/*]]
    if {$lib_pins == 0} {
      fail "$lib gives $design no pins"
    }
    readback $lib "$design in library ${design}_$corner, $lib_pins pins"
  }
}

# netlist, linked against the views above
set netlist $views/$design.v
read_verilog [need $netlist]
link_design $design
set instances [llength [get_cells *]]
if {$instances == 0} {
  fail "$netlist links with no instance"
}
if {$part eq "views"} {
  readback $netlist "$design linked, $instances instances"
}

# Every corner's SPEF must annotate every driver that has a load. A driver
# without one (an unread macro output) has nothing to annotate.
if {$part eq "views"} {
  foreach corner {slow typical fast} {
    set spef $views/${design}_$corner.spef
    read_spef [need $spef]
    with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    set missing 0
    foreach line [split $annotation \n] {
      if {![regexp {^\s*(\S+)$} $line -> pin] || [string match Found* $line]} continue
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction==input"]
      if {[llength $loads]} {
        incr missing
      }
    }
    if {$missing} {
      fail "$spef leaves $missing loaded drivers without parasitics"
    }
    readback $spef "every loaded driver annotated"
  }
} else {
  set sdc $views/${design}_$part.sdc
  strict_queries
  read_sdc [need $sdc]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {"core_clk" ni $clocks} {
    fail "$sdc creates no core_clk"
  }
  readback $sdc "[llength $clocks] clocks ([join [lsort $clocks] {, }])"
}
