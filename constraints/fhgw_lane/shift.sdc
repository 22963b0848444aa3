set sdc_mode shift
source constraints/fhgw_lane/lane.sdc
