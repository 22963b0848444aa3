name,figure,value
fhgw_lane,bench_bin_latency_cycles,25418
fhgw_lane,cell_area_um2,6311.67
fhgw_lane,core_area_um2,20703.6
fhgw_lane,die_area_um2,20849.4
fhgw_lane,excepted_endpoints,352
fhgw_lane,exceptions,8
fhgw_lane,hold_slack_ns,0.010838
fhgw_lane,max_delays_ns,6.904
fhgw_lane,period_ns,0.904
fhgw_lane,power_mw,55.935
fhgw_lane,setup_slack_ns,0.006017
fhgw_lane,synth_cells,41024
fhgw_lane,timed_endpoints,25848
fhgw_lane,wire_length_um,293344
fhgw_top,bench_cycles,635847
fhgw_top,bench_frames,32
fhgw_top,bench_stated_mbps,3976
fhgw_top,bench_stream_mbps,3980
fhgw_top,bench_traffic_start_ns,444325
fhgw_top,bench_workload_ns,574806
fhgw_top,cell_area_um2,7117.43
fhgw_top,core_area_um2,402205
fhgw_top,die_area_um2,403541
fhgw_top,excepted_endpoints,772
fhgw_top,exceptions,12
fhgw_top,hold_slack_ns,0.001186
fhgw_top,max_delays_ns,6.904
fhgw_top,period_ns,0.904
fhgw_top,power_mw,538.494
fhgw_top,setup_slack_ns,0.008291
fhgw_top,synth_cells,42172
fhgw_top,timed_endpoints,42156
fhgw_top,wire_length_um,798037
