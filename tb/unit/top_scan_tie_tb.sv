// Scan ports of fhgw_top in the RTL. The Dalhart-FHGW interface, section Top
// ports, under its table of the scan chains at the top, says that in the RTL
// every scan output is driven low and the scan inputs are unused: the lanes' chains are joined
// through the lanes' RTL, whose scan outputs are low, and the top's own
// chains (bits 12 to 17) are stitched only at placement.
//
// This bench drives the RTL's ports in both modes, func and shift, with
// random scan inputs, through and out of every reset, and fails on the first
// scan output bit that is not 0.
//
// The sign-off bench runs on the netlists too, where bits 12 to 17 come from
// the stitched chains' last flip-flops, so this check can only stand in a
// bench that is run on the RTL alone.

`timescale 1ns/1ps

module top_scan_tie_tb;

  localparam real CORE_HALF_NS = 0.452;
  localparam real CPRI_HALF_NS = 8.138;
  localparam real MAC_HALF_NS = 1.28;
  localparam real APB_HALF_NS = 5.0;
  localparam real SHIFT_HALF_NS = 2.5;
  localparam int SHIFT_CYCLES = 60;

  bit shift = 0;
  bit running = 1;

  logic core_clk = 1'b0;
  logic [7:0] cpri_clk = '0;
  logic mac_clk = 1'b0;
  logic apb_pclk = 1'b0;

  // each clock port runs at its own frequency in func and at the 200 MHz
  // shift clock in shift; the clocks stop at the end, so the run ends with
  // the verdict as its last line
  initial while (running) #(shift ? SHIFT_HALF_NS : CORE_HALF_NS) core_clk = !core_clk;
  initial while (running) #(shift ? SHIFT_HALF_NS : MAC_HALF_NS) mac_clk = !mac_clk;
  initial while (running) #(shift ? SHIFT_HALF_NS : APB_HALF_NS) apb_pclk = !apb_pclk;
  for (genvar lane = 0; lane < 8; lane++) begin : g_cpri_clock
    initial begin
      #(0.7 * lane);
      while (running) #(shift ? SHIFT_HALF_NS : CPRI_HALF_NS) cpri_clk[lane] = !cpri_clk[lane];
    end
  end

  logic        core_rst_n = 1'b0;
  logic [7:0]  cpri_rst_n = '0;
  logic [31:0] cpri_data [8];
  logic [3:0]  cpri_k [8];
  logic        mac_rst_n = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [17:0] scan_in = '0;

  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire         m_axis_tvalid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [17:0] scan_out;

  initial
    for (int lane = 0; lane < 8; lane++) begin
      cpri_data[lane] = '0;
      cpri_k[lane] = '0;
    end

  fhgw_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .cpri0_clk(cpri_clk[0]), .cpri0_rst_n(cpri_rst_n[0]), .cpri0_data(cpri_data[0]), .cpri0_k(cpri_k[0]),
    .cpri1_clk(cpri_clk[1]), .cpri1_rst_n(cpri_rst_n[1]), .cpri1_data(cpri_data[1]), .cpri1_k(cpri_k[1]),
    .cpri2_clk(cpri_clk[2]), .cpri2_rst_n(cpri_rst_n[2]), .cpri2_data(cpri_data[2]), .cpri2_k(cpri_k[2]),
    .cpri3_clk(cpri_clk[3]), .cpri3_rst_n(cpri_rst_n[3]), .cpri3_data(cpri_data[3]), .cpri3_k(cpri_k[3]),
    .cpri4_clk(cpri_clk[4]), .cpri4_rst_n(cpri_rst_n[4]), .cpri4_data(cpri_data[4]), .cpri4_k(cpri_k[4]),
    .cpri5_clk(cpri_clk[5]), .cpri5_rst_n(cpri_rst_n[5]), .cpri5_data(cpri_data[5]), .cpri5_k(cpri_k[5]),
    .cpri6_clk(cpri_clk[6]), .cpri6_rst_n(cpri_rst_n[6]), .cpri6_data(cpri_data[6]), .cpri6_k(cpri_k[6]),
    .cpri7_clk(cpri_clk[7]), .cpri7_rst_n(cpri_rst_n[7]), .cpri7_data(cpri_data[7]), .cpri7_k(cpri_k[7]),
    .mac_clk(mac_clk), .mac_rst_n(mac_rst_n),
    .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  string phase = "start";
  int checks = 0;
  bit failed = 0;

  function automatic void check(input string where);
    checks++;
    if (scan_out !== 18'h0 && !failed) begin
      failed = 1;
      $display("BENCH FAIL %s: scan_out = %b at %s (at %0.3f ns), the RTL drives every scan output low",
               phase, scan_out, where, $realtime);
      $finish;
    end
  endfunction

  // the outputs are judged whenever they change and at every edge of every clock
  always @(scan_out) check("a change");
  always @(posedge core_clk) check("core_clk");
  always @(posedge mac_clk) check("mac_clk");
  always @(posedge apb_pclk) check("apb_pclk");
  always @(posedge cpri_clk[0]) check("cpri0_clk");
  always @(posedge cpri_clk[7]) check("cpri7_clk");

  // new random scan inputs and CPRI words on each falling core edge
  always @(negedge core_clk) begin
    scan_in <= 18'($urandom);
    for (int lane = 0; lane < 8; lane++) begin
      cpri_data[lane] <= $urandom;
      cpri_k[lane] <= 4'($urandom);
    end
  end

  task automatic run_for(input real ns);
    #(ns);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    #0.1;
    check("time 0");

    phase = "func, in reset";
    run_for(40.0);

    phase = "func, out of reset";
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    cpri_rst_n = '1;
    run_for(400.0);

    phase = "shift";
    @(negedge core_clk);
    shift = 1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    run_for(SHIFT_CYCLES * 2.0 * SHIFT_HALF_NS);

    phase = "shift, in reset";
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    cpri_rst_n = '0;
    run_for(SHIFT_CYCLES * 2.0 * SHIFT_HALF_NS);

    phase = "func after shift";
    scan_en = 1'b0;
    test_mode = 1'b0;
    shift = 0;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    cpri_rst_n = '1;
    run_for(300.0);

    phase = "end";
    check("the end");
    $display("scan outputs low at %0d checks", checks);
    running = 0;
    $display("BENCH PASS");
  end

  // watchdog
  initial begin
    #100000;
    if (running) begin
      $display("BENCH FAIL %s: watchdog", phase);
      $finish;
    end
  end

endmodule
