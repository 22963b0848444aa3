# scan_en and test_mode stay free so that shift paths get hold repair
set sdc_mode flow
source constraints/fhgw_top/top.sdc
