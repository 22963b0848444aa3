set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# gzipped views are unpacked here by make, because abc reads no gzip
set kit_copy_dir build/flow/kit

# the first flavour gives flops, ties and clock buffers
set vt_flavors {LVT RVT SLVT}
set vt_tags {L R SL}
set primary_tag [lindex $vt_tags 0]

# abc maps to these, and repair_timing swaps to SLVT only where a path needs it
set synth_flavors {LVT RVT}

set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $kit_lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set corner_names {slow fast}
set corner_code(slow) SS
set corner_code(fast) FF
set corner_code(typical) TT

proc cell_libs {corner {flavors {}}} {
  global kit_copy_dir kit_lib_dir vt_flavors corner_code
  if {$flavors eq ""} {
    set flavors $vt_flavors
  }
  set code $corner_code($corner)
  set files {}
  foreach vt $flavors {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend files $kit_copy_dir/asap7sc7p5t_[format $group $vt $code].lib
    }
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

proc macro_libs {macros} {
  global kit_lib_dir
  lmap name $macros {file join $kit_lib_dir $name.lib}
}

proc macro_lefs {macros} {
  global kit_lef_dir
  lmap name $macros {file join $kit_lef_dir $name.lef}
}

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# every wrapper is parsed at both levels, so every macro must be known to both
set project_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x256}

set tie_hi_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_lo_cell TIELOx1_ASAP7_75t_$primary_tag
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set site_name asap7sc7p5t
