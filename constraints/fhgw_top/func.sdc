set sdc_mode func
source constraints/fhgw_top/top.sdc
