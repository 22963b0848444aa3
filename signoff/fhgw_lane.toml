include = "signoff/fhgw_lane.limits.toml"
design = "designs/fhgw_lane.json"
patience = 4

[files]
synth = "build/flow/fhgw_lane/synth.v"
odb = "build/flow/fhgw_lane/final.odb"
gds = "build/flow/fhgw_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhgw_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhgw_lane/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_cpri_in", "scan_cpri_out"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL drives the scan outputs low"
