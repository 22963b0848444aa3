source flow/fhgw_top/clock_util.tcl
source flow/fhgw_top/lane_views.tcl
# the top taps its early pins against its own registers' mean arrival, so
# its list is not the skew_schedule.csv that the stage applies by trial
# against every sink
apply_clock_offsets flow/fhgw_top/clock_offsets.csv
exclude_lane_paths_if_ideal
