include = "signoff/fhgw_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/flow/fhgw_top/synth.v"
odb = "build/flow/fhgw_top/final.odb"
gds = "build/flow/fhgw_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhgw_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhgw_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fhgw_lane"
lef = "build/flow/fhgw_lane/fhgw_lane.lef"
gds = "build/flow/fhgw_lane/final.gds"
lib = { slow = "build/flow/fhgw_lane/fhgw_lane_slow.lib", fast = "build/flow/fhgw_lane/fhgw_lane_fast.lib", typical = "build/flow/fhgw_lane/fhgw_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL drives the scan outputs low"
