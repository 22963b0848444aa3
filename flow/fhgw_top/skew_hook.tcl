source flow/fhgw_top/clock_util.tcl
source flow/fhgw_top/lane_views.tcl
apply_clock_offsets flow/fhgw_top/skew_schedule.csv
exclude_lane_paths_if_ideal
