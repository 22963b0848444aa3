# scan_en and test_mode stay free so that shift paths get hold repair
set sdc_mode flow
source constraints/fhgw_top/top.sdc

# The scan ports keep the functional budgets that sign-off applies in func
# mode, so that the flow buffers the long nets between the left-edge scan
# pins and the ends of the lanes' chains (up to 600 um), which sign-off
# missed by 123 ps (scan_in) and 393 ps (scan_out) while the flow held them
# to the 5,000 ps shift period instead.
