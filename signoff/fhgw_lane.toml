include = "signoff/fhgw_lane.limits.toml"
design = "designs/fhgw_lane.json"
patience = 4

# the build that is judged; a development build is named with -D
[vars]
lane_dir = "build/flow/fhgw_lane"

[files]
synth = "$lane_dir/synth.v"
odb = "$lane_dir/final.odb"
gds = "$lane_dir/final.gds"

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
reason = "the RTL leaves the scan inputs unread and drives the scan outputs low; the chains are stitched by location after global placement, in flow/lib/scan.tcl"

# lane budgets: every lane port is registered at the pin, so the top gets its wire and one flop
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_rst_n", "reg_valid", "reg_wdata", "scan_core_in"]
modes = ["func"]
input_ns = [0.02, 0.63]

[[timing.port]]
name = ["reg_rvalid", "reg_rdata", "bin_valid", "bin_carrier", "bin_first", "bin_last", "bin_i", "bin_q", "scan_core_out"]
modes = ["func"]
output_ns = [0.0, 0.63]

[[timing.port]]
name = ["cpri_data", "cpri_k"]
modes = ["func"]
input_ns = [1.0, 6.6]
against = "pin"

[[timing.port]]
name = ["scan_cpri_in"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = ["scan_cpri_out"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["core_rst_n", "reg_valid", "reg_wdata", "scan_core_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = ["reg_rvalid", "reg_rdata", "bin_valid", "bin_carrier", "bin_first", "bin_last", "bin_i", "bin_q", "scan_core_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["cpri_data", "cpri_k"]
modes = ["shift"]
input_ns = [1.0, 2.0]
against = "pin"

# clock-domain crossings between cpri_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cpri_rx.in_sync", "u_cpri_fifo.core_ack", "u_cpri_fifo.core_open", "u_cpri_fifo.core_req", "u_cpri_fifo.core_run", "u_cpri_fifo.cpri_ack", "u_cpri_fifo.cpri_req", "u_cpri_fifo.cpri_run", "u_cpri_fifo.u_fifo.rd_gray", "u_cpri_fifo.u_fifo.u_wr_gray_sync.d"]
reason = "Gray-coded FIFO pointers, the reset handshake's request, acknowledge, run and open levels and the receiver's sync flag, each through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cpri_rst_n"]
to = ["cpri_rst", "u_cpri_reset.stage"]
reason = "asynchronous CPRI reset, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cpri_fifo.u_fifo.mem"]
to = ["u_cpri_fifo.rd_data"]
reason = "FIFO words written on cpri_clk are read on core_clk only behind the synchronized Gray write pointer"
