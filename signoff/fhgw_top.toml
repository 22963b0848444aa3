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

# driver and load of every port, and the budgets that the locked limits leave open
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["cpri*_data", "cpri*_k"]
modes = ["shift"]
input_ns = [1.0, 2.0]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tkeep", "m_axis_tlast", "m_axis_tuser", "m_axis_tvalid"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]
