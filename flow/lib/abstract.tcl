# One corner a session, because with several loaded every view gets the slow
# clock-to-output. The clock ports get no driving cell, which the model
# would otherwise count into every arc.
set view_corner $::env(VIEW_CORNER)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
set sdc_views 1
if {$view_stage ne "place"} {
  set clock_tree_built 1
}

source flow/lib/open.tcl
set corner_names [list $view_corner]

load_stage $view_stage
if {$view_stage eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef $out_dir/$view_stage.spef
}
write_timing_model -library_name ${design}_$view_corner -cell_name $design $out_dir/${design}_$view_corner.lib

# The model gives its pins no slew limit, so neither the top's repair nor its
# sign-off would judge the edges at the block's inputs, and it gives each
# input one setup and one hold figure, taken with the port budget's BUFx4 at
# the pin. A slower edge delays the block's first cells by more than the model
# shows: on the top of the handshake mend (a04545f) u_lane7/reg_wdata[2] had
# 454 ps at SS, and flat setup there came to -4.9 ps where timing by the
# model gave more than 60 ps. Each input pin therefore carries a limit of
# 120 ps, which the top's repair meets and its sign-off judges; the kit's
# cells carry 320 ps.
proc add_input_max_transition {path limit} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[string first max_transition $text] >= 0} {
    fail "abstract: $path already has a max_transition"
  }
  set count [regsub -all {\n(\s*)direction : input;\n} $text "&\\1max_transition : $limit;\n" text]
  if {$count == 0} {
    fail "abstract: no input pin in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: max_transition $limit on $count input pins"
}
add_input_max_transition $out_dir/${design}_$view_corner.lib 120
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_sdc -no_timestamp $out_dir/$design.sdc
}
