module fhgw_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cpri0_clk,
  input  logic        cpri0_rst_n,
  input  logic [31:0] cpri0_data,
  input  logic [3:0]  cpri0_k,
  input  logic        cpri1_clk,
  input  logic        cpri1_rst_n,
  input  logic [31:0] cpri1_data,
  input  logic [3:0]  cpri1_k,
  input  logic        cpri2_clk,
  input  logic        cpri2_rst_n,
  input  logic [31:0] cpri2_data,
  input  logic [3:0]  cpri2_k,
  input  logic        cpri3_clk,
  input  logic        cpri3_rst_n,
  input  logic [31:0] cpri3_data,
  input  logic [3:0]  cpri3_k,
  input  logic        cpri4_clk,
  input  logic        cpri4_rst_n,
  input  logic [31:0] cpri4_data,
  input  logic [3:0]  cpri4_k,
  input  logic        cpri5_clk,
  input  logic        cpri5_rst_n,
  input  logic [31:0] cpri5_data,
  input  logic [3:0]  cpri5_k,
  input  logic        cpri6_clk,
  input  logic        cpri6_rst_n,
  input  logic [31:0] cpri6_data,
  input  logic [3:0]  cpri6_k,
  input  logic        cpri7_clk,
  input  logic        cpri7_rst_n,
  input  logic [31:0] cpri7_data,
  input  logic [3:0]  cpri7_k,

  input  logic        mac_clk,
  input  logic        mac_rst_n,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // resets
  logic            core_rst_n_sync;
  logic            mac_rst_n_sync;
  logic            apb_rst_n_sync;
  logic            mac_rst;
  logic            apb_rst;
  logic            rst_bridge;
  logic            rst_regs;
  logic [7:0]      rst_bin;
  logic            rst_uplane;
  logic            rst_egress;
  logic [7:0][2:0] lane_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_mac_reset (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n),
    .rst_n_out (mac_rst_n_sync)
  );

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .rst_n_out (apb_rst_n_sync)
  );

  assign mac_rst = !mac_rst_n_sync;
  assign apb_rst = !apb_rst_n_sync;

  // One register a unit, so that each reset tree starts beside its unit. These registers
  // hold equal values and must not be merged, which synthesis honours by keeping every register.
  always_ff @(posedge core_clk) begin
    rst_bridge <= !core_rst_n_sync;
    rst_regs <= !core_rst_n_sync;
    rst_bin <= {8{!core_rst_n_sync}};
    rst_uplane <= !core_rst_n_sync;
    rst_egress <= !core_rst_n_sync;
  end

  // three stages to each lane, all lanes leave reset in the same cycle
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      lane_rst_n[l] <= {lane_rst_n[l][1:0], core_rst_n_sync};
    end
  end

  // lanes
  logic [7:0]       reg_valid;
  logic [7:0]       reg_wdata;
  logic [7:0]       reg_rvalid;
  logic [7:0][7:0]  reg_rdata;
  logic [7:0]       bin_valid;
  logic [7:0]       bin_carrier;
  logic [7:0]       bin_first;
  logic [7:0]       bin_last;
  logic [7:0][11:0] bin_i;
  logic [7:0][11:0] bin_q;
  logic [8:0][3:0]  scan_core;

  assign scan_core[0] = scan_in[3:0];

  fhgw_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[0][2]),
    .cpri_clk      (cpri0_clk),
    .cpri_rst_n    (cpri0_rst_n),
    .cpri_data     (cpri0_data),
    .cpri_k        (cpri0_k),
    .reg_valid     (reg_valid[0]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[0]),
    .reg_rdata     (reg_rdata[0]),
    .bin_valid     (bin_valid[0]),
    .bin_carrier   (bin_carrier[0]),
    .bin_first     (bin_first[0]),
    .bin_last      (bin_last[0]),
    .bin_i         (bin_i[0]),
    .bin_q         (bin_q[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[0]),
    .scan_core_out (scan_core[1]),
    .scan_cpri_in  (scan_in[4]),
    .scan_cpri_out (scan_out[4])
  );

  fhgw_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[1][2]),
    .cpri_clk      (cpri1_clk),
    .cpri_rst_n    (cpri1_rst_n),
    .cpri_data     (cpri1_data),
    .cpri_k        (cpri1_k),
    .reg_valid     (reg_valid[1]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[1]),
    .reg_rdata     (reg_rdata[1]),
    .bin_valid     (bin_valid[1]),
    .bin_carrier   (bin_carrier[1]),
    .bin_first     (bin_first[1]),
    .bin_last      (bin_last[1]),
    .bin_i         (bin_i[1]),
    .bin_q         (bin_q[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[1]),
    .scan_core_out (scan_core[2]),
    .scan_cpri_in  (scan_in[5]),
    .scan_cpri_out (scan_out[5])
  );

  fhgw_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[2][2]),
    .cpri_clk      (cpri2_clk),
    .cpri_rst_n    (cpri2_rst_n),
    .cpri_data     (cpri2_data),
    .cpri_k        (cpri2_k),
    .reg_valid     (reg_valid[2]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[2]),
    .reg_rdata     (reg_rdata[2]),
    .bin_valid     (bin_valid[2]),
    .bin_carrier   (bin_carrier[2]),
    .bin_first     (bin_first[2]),
    .bin_last      (bin_last[2]),
    .bin_i         (bin_i[2]),
    .bin_q         (bin_q[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[2]),
    .scan_core_out (scan_core[3]),
    .scan_cpri_in  (scan_in[6]),
    .scan_cpri_out (scan_out[6])
  );

  fhgw_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[3][2]),
    .cpri_clk      (cpri3_clk),
    .cpri_rst_n    (cpri3_rst_n),
    .cpri_data     (cpri3_data),
    .cpri_k        (cpri3_k),
    .reg_valid     (reg_valid[3]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[3]),
    .reg_rdata     (reg_rdata[3]),
    .bin_valid     (bin_valid[3]),
    .bin_carrier   (bin_carrier[3]),
    .bin_first     (bin_first[3]),
    .bin_last      (bin_last[3]),
    .bin_i         (bin_i[3]),
    .bin_q         (bin_q[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[3]),
    .scan_core_out (scan_core[4]),
    .scan_cpri_in  (scan_in[7]),
    .scan_cpri_out (scan_out[7])
  );

  fhgw_lane u_lane4 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[4][2]),
    .cpri_clk      (cpri4_clk),
    .cpri_rst_n    (cpri4_rst_n),
    .cpri_data     (cpri4_data),
    .cpri_k        (cpri4_k),
    .reg_valid     (reg_valid[4]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[4]),
    .reg_rdata     (reg_rdata[4]),
    .bin_valid     (bin_valid[4]),
    .bin_carrier   (bin_carrier[4]),
    .bin_first     (bin_first[4]),
    .bin_last      (bin_last[4]),
    .bin_i         (bin_i[4]),
    .bin_q         (bin_q[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[4]),
    .scan_core_out (scan_core[5]),
    .scan_cpri_in  (scan_in[8]),
    .scan_cpri_out (scan_out[8])
  );

  fhgw_lane u_lane5 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[5][2]),
    .cpri_clk      (cpri5_clk),
    .cpri_rst_n    (cpri5_rst_n),
    .cpri_data     (cpri5_data),
    .cpri_k        (cpri5_k),
    .reg_valid     (reg_valid[5]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[5]),
    .reg_rdata     (reg_rdata[5]),
    .bin_valid     (bin_valid[5]),
    .bin_carrier   (bin_carrier[5]),
    .bin_first     (bin_first[5]),
    .bin_last      (bin_last[5]),
    .bin_i         (bin_i[5]),
    .bin_q         (bin_q[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[5]),
    .scan_core_out (scan_core[6]),
    .scan_cpri_in  (scan_in[9]),
    .scan_cpri_out (scan_out[9])
  );

  fhgw_lane u_lane6 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[6][2]),
    .cpri_clk      (cpri6_clk),
    .cpri_rst_n    (cpri6_rst_n),
    .cpri_data     (cpri6_data),
    .cpri_k        (cpri6_k),
    .reg_valid     (reg_valid[6]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[6]),
    .reg_rdata     (reg_rdata[6]),
    .bin_valid     (bin_valid[6]),
    .bin_carrier   (bin_carrier[6]),
    .bin_first     (bin_first[6]),
    .bin_last      (bin_last[6]),
    .bin_i         (bin_i[6]),
    .bin_q         (bin_q[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[6]),
    .scan_core_out (scan_core[7]),
    .scan_cpri_in  (scan_in[10]),
    .scan_cpri_out (scan_out[10])
  );

  fhgw_lane u_lane7 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[7][2]),
    .cpri_clk      (cpri7_clk),
    .cpri_rst_n    (cpri7_rst_n),
    .cpri_data     (cpri7_data),
    .cpri_k        (cpri7_k),
    .reg_valid     (reg_valid[7]),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid[7]),
    .reg_rdata     (reg_rdata[7]),
    .bin_valid     (bin_valid[7]),
    .bin_carrier   (bin_carrier[7]),
    .bin_first     (bin_first[7]),
    .bin_last      (bin_last[7]),
    .bin_i         (bin_i[7]),
    .bin_q         (bin_q[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core[7]),
    .scan_core_out (scan_core[8]),
    .scan_cpri_in  (scan_in[11]),
    .scan_cpri_out (scan_out[11])
  );

  assign scan_out[3:0] = scan_core[8];
  assign scan_out[17:12] = '0;

  // configuration path
  logic        config_request;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        config_acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        apb_req;
  logic        apb_ack;
  logic        apb_run;
  logic        bridge_req;
  logic        bridge_ack;
  logic        bridge_run;
  logic        bridge_ready;
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  apb_regs u_apb_regs (
    .clk            (apb_pclk),
    .rst            (apb_rst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[15:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (config_request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (config_acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .peer_req       (bridge_req),
    .peer_ack       (bridge_ack),
    .peer_run       (bridge_run),
    .handshake_req  (apb_req),
    .handshake_ack  (apb_ack),
    .handshake_run  (apb_run),
    .peer_ready     (bridge_ready)
  );

  cfg_bridge u_cfg_bridge (
    .clk            (core_clk),
    .rst            (rst_bridge),
    .request        (config_request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (config_acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .peer_req       (apb_req),
    .peer_ack       (apb_ack),
    .peer_run       (apb_run),
    .handshake_req  (bridge_req),
    .handshake_ack  (bridge_ack),
    .handshake_run  (bridge_run),
    .ready          (bridge_ready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .reg_valid      (reg_valid),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata)
  );

  logic             take_valid;
  logic [3:0]       take_carrier;
  logic [1:0][25:0] take_section;
  logic [15:0]      take_eaxc;
  logic [3:0]       drop_add;
  logic             cut_event;
  logic             frame_event;
  logic             tx_enable;
  logic [47:0]      dst_mac;
  logic [47:0]      src_mac;
  logic [15:0]      ethertype;
  logic [15:0]      symbol_header;

  top_regs u_top_regs (
    .clk            (core_clk),
    .rst            (rst_regs),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .response_valid (access_done),
    .response_rdata (access_rdata),
    .response_error (access_error),
    .take_valid     (take_valid),
    .take_carrier   (take_carrier),
    .take_section   (take_section),
    .take_eaxc      (take_eaxc),
    .symbol_header  (symbol_header),
    .drop_add       (drop_add),
    .cut_event      (cut_event),
    .frame_event    (frame_event),
    .tx_enable      (tx_enable),
    .dst_mac        (dst_mac),
    .src_mac        (src_mac),
    .ethertype      (ethertype)
  );

  // bin buffers
  logic [15:0]       symbol_done;
  logic [15:0][15:0] symbol_tag;
  logic [7:0]        read_request;
  logic [7:0]        read_row;
  logic [7:0]        read_grant;
  logic [7:0][239:0] read_data;

  for (genvar l = 0; l < 8; l++) begin : g_bin
    bin_writer u_bin_writer (
      .clk           (core_clk),
      .rst           (rst_bin[l]),
      .bin_valid     (bin_valid[l]),
      .bin_carrier   (bin_carrier[l]),
      .bin_first     (bin_first[l]),
      .bin_last      (bin_last[l]),
      .bin_i         (bin_i[l]),
      .bin_q         (bin_q[l]),
      .symbol_header (symbol_header[2 * l +: 2]),
      .symbol_done   (symbol_done[2 * l +: 2]),
      .symbol_tag    (symbol_tag[2 * l +: 2]),
      .read_request  (read_request[l]),
      .read_row      (read_row),
      .read_grant    (read_grant[l]),
      .read_data     (read_data[l])
    );
  end

  // U-plane formatter and egress
  logic        egress_hold;
  logic        egress_full;
  logic        egress_write;
  logic [74:0] egress_data;
  logic        mac_hold;
  logic        mac_ready;
  logic        mac_valid;
  logic [74:0] mac_data;

  uplane_tx u_uplane_tx (
    .clk           (core_clk),
    .rst           (rst_uplane),
    .symbol_header (symbol_header),
    .symbol_done   (symbol_done),
    .symbol_tag    (symbol_tag),
    .read_request  (read_request),
    .read_row      (read_row),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .take_valid    (take_valid),
    .take_carrier  (take_carrier),
    .take_section  (take_section),
    .take_eaxc     (take_eaxc),
    .tx_enable     (tx_enable),
    .dst_mac       (dst_mac),
    .src_mac       (src_mac),
    .ethertype     (ethertype),
    .drop_add      (drop_add),
    .cut_event     (cut_event),
    .frame_event   (frame_event),
    .egress_hold   (egress_hold),
    .egress_full   (egress_full),
    .egress_write  (egress_write),
    .egress_data   (egress_data)
  );

  egress_fifo u_egress_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (rst_egress),
    .wr_hold  (egress_hold),
    .wr_en    (egress_write),
    .wr_data  (egress_data),
    .wr_full  (egress_full),
    .rd_clk   (mac_clk),
    .rd_rst   (mac_rst),
    .rd_hold  (mac_hold),
    .rd_ready (mac_ready),
    .rd_valid (mac_valid),
    .rd_data  (mac_data)
  );

  axis_tx u_axis_tx (
    .clk           (mac_clk),
    .rst           (mac_rst),
    .hold          (mac_hold),
    .fifo_ready    (mac_ready),
    .fifo_valid    (mac_valid),
    .fifo_data     (mac_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
