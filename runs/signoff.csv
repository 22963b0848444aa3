name,figure,value
fhgw_lane,bench_bin_latency_cycles,25418
fhgw_lane,cell_area_um2,6109.15
fhgw_lane,core_area_um2,20968.6
fhgw_lane,die_area_um2,21116.3
fhgw_lane,excepted_endpoints,356
fhgw_lane,exceptions,8
fhgw_lane,hold_slack_ns,0.00748
fhgw_lane,max_delays_ns,6.904
fhgw_lane,period_ns,0.904
fhgw_lane,power_mw,55.9241
fhgw_lane,setup_slack_ns,0.034158
fhgw_lane,synth_cells,42390
fhgw_lane,timed_endpoints,26068
fhgw_lane,wire_length_um,307218
