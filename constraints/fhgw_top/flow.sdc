# scan_en and test_mode stay free so that shift paths get hold repair
set sdc_mode flow
source constraints/fhgw_top/top.sdc

# Scan data moves only in shift, at the 5,000 ps shift period, and the ends of
# the lanes' chains stand up to 600 um from the left-edge scan pins, so the
# flow holds those paths to the shift period instead of the functional one.
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
