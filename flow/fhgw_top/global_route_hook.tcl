source flow/fhgw_top/clock_util.tcl
source flow/fhgw_top/lane_views.tcl
exclude_lane_paths_if_ideal

# The lanes' abstracts block M1 to M6 right up to their top edge, where their
# pins sit, so a pin's gcell keeps only a track or two. The stage's 25%
# adjustment takes those too and leaves overflow that no iteration can clear
# (28 of 55 overflows, all in the gcell row under the lane pins). The top is
# sparse apart from the bin buffers, so no tracks are held back here.
set_global_routing_layer_adjustment $signal_layers 0.0

# No non-default rule reaches a lane pin, whose gcell row the lane's abstract
# blocks, however the tree was built.
foreach lane [instances_of fhgw_lane] {
  set net [[$lane findITerm core_clk] getNet]
  if {$net ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
