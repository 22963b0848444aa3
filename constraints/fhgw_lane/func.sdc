set sdc_mode func
source constraints/fhgw_lane/lane.sdc
