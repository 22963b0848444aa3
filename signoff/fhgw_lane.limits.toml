kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["cpri_clk"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.010, 0.4883]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[goal]]
figure = "bench_bin_latency_cycles"
max = 30000

[[goal]]
figure = "die_area_um2"
max = 21000
