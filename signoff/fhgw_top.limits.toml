kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["cpri*_clk"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.010, 0.4883]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["cpri*_data", "cpri*_k"]
modes = ["func"]
input_ns = [1.0, 6.5]
against = "pin"

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tkeep", "m_axis_tlast", "m_axis_tuser", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

[[goal]]
figure = "die_area_um2"
max = 410000
