set sdc_mode shift
source constraints/fhgw_top/top.sdc
