module fhgw_lane #(
  parameter int ENGINE_WIDTH = 14
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cpri_clk,
  input  logic        cpri_rst_n,
  input  logic [31:0] cpri_data,
  input  logic [3:0]  cpri_k,
  input  logic        reg_valid,
  input  logic [7:0]  reg_wdata,
  output logic        reg_rvalid,
  output logic [7:0]  reg_rdata,
  output logic        bin_valid,
  output logic        bin_carrier,
  output logic        bin_first,
  output logic        bin_last,
  output logic [11:0] bin_i,
  output logic [11:0] bin_q,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_core_in,
  output logic [3:0]  scan_core_out,
  input  logic        scan_cpri_in,
  output logic        scan_cpri_out
);

  // cpri domain
  logic        cpri_rst_n_sync;
  logic        cpri_rst;
  logic [31:0] cpri_data_q;
  logic [3:0]  cpri_k_q;
  logic        cpri_in_sync;
  logic        pair_valid;
  logic [69:0] pair;

  // core domain
  logic        core_rst_n_q;
  logic        rst_regs;
  logic        rst_fifo;
  logic        rst_link;
  logic [1:0]  rst_corr;
  logic [1:0]  rst_loop;
  logic [1:0]  rst_buffer;
  logic        rst_queue;
  logic        rst_engine;
  logic        reg_valid_q;
  logic [7:0]  reg_wdata_q;
  logic        entry_valid;
  logic [69:0] entry;
  logic        cpri_sync;
  logic        restart;
  logic        sample_valid;
  logic        frame_valid;
  logic [18:0] frame_idx;
  logic [7:0]  frame_fid;
  logic [59:0] sample_pair;
  logic        link_up;

  logic [1:0]  carrier_enable;
  logic [2:0]  kp;
  logic [3:0]  ki;
  logic [6:0]  thr;
  logic [3:0]  qshift;
  logic [6:0]  backoff;
  logic [11:0] gain;

  logic [1:0]  carrier_restart;
  logic [1:0]  result_valid;
  logic [1:0][13:0] result_power;
  logic [1:0]  result_pass;
  logic [1:0]  locked;
  logic [1:0]  place_valid;
  logic [1:0][15:0] place_start;
  logic [1:0][34:0] place_tag;
  logic [1:0]  drop;
  logic [1:0]  end_valid;
  logic [1:0]  complete;
  logic [1:0][9:0] window_start;
  logic [1:0][34:0] window_tag;
  logic [1:0]  window_event;

  logic [1:0]        window_valid;
  logic [1:0][9:0]   window_word;
  logic [1:0][7:0]   window_fid;
  logic [1:0][3:0]   window_subframe;
  logic [1:0][3:0]   window_symbol;
  logic [1:0][6:0]   window_backoff;
  logic [1:0][11:0]  window_gain;

  logic              buffer_write;
  logic [5:0]        buffer_x_select;
  logic [7:0]        buffer_x_row;
  logic [127:0]      buffer_x_wdata;
  logic [5:0]        buffer_y_select;
  logic [7:0]        buffer_y_row;
  logic [127:0]      buffer_y_wdata;
  logic [5:0][127:0] buffer_rdata;
  logic [5:0]        bank_busy;

  // cpri receiver
  reset_sync u_cpri_reset (
    .clk       (cpri_clk),
    .rst_n_in  (cpri_rst_n),
    .rst_n_out (cpri_rst_n_sync)
  );

  assign cpri_rst = !cpri_rst_n_sync;

  always_ff @(posedge cpri_clk) begin
    cpri_data_q <= cpri_data;
    cpri_k_q <= cpri_k;
  end

  cpri_rx u_cpri_rx (
    .clk        (cpri_clk),
    .rst        (cpri_rst),
    .data       (cpri_data_q),
    .k          (cpri_k_q),
    .in_sync    (cpri_in_sync),
    .pair_valid (pair_valid),
    .pair       (pair)
  );

  cpri_fifo u_cpri_fifo (
    .cpri_clk (cpri_clk),
    .cpri_rst (cpri_rst),
    .wr_valid (pair_valid),
    .wr_data  (pair),
    .core_clk (core_clk),
    .core_rst (rst_fifo),
    .rd_valid (entry_valid),
    .rd_data  (entry)
  );

  sync_bit u_sync_status (
    .clk (core_clk),
    .d   (cpri_in_sync),
    .q   (cpri_sync)
  );

  // core reset and register bus inputs
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    rst_regs <= !core_rst_n;
    reg_valid_q <= reg_valid;
    reg_wdata_q <= reg_wdata;
  end

  // One register a unit, so that each reset tree starts beside its unit. lane_regs takes
  // rst_regs at the pin with the bus inputs to keep its timing against the bus, and the
  // other units leave reset one cycle after it.
  always_ff @(posedge core_clk) begin
    rst_fifo <= !core_rst_n_q;
    rst_link <= !core_rst_n_q;
    rst_corr <= {2{!core_rst_n_q}};
    rst_loop <= {2{!core_rst_n_q}};
    rst_buffer <= {2{!core_rst_n_q}};
    rst_queue <= !core_rst_n_q;
    rst_engine <= !core_rst_n_q;
  end

  link_monitor u_link (
    .clk             (core_clk),
    .rst             (rst_link),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .restart         (restart),
    .sample_valid    (sample_valid),
    .sample_pair     (sample_pair),
    .frame_valid     (frame_valid),
    .frame_idx       (frame_idx),
    .frame_fid       (frame_fid),
    .link_up         (link_up)
  );

  lane_regs u_regs (
    .clk            (core_clk),
    .rst            (rst_regs),
    .bus_valid      (reg_valid_q),
    .bus_data       (reg_wdata_q),
    .resp_valid     (reg_rvalid),
    .resp_data      (reg_rdata),
    .carrier_enable (carrier_enable),
    .kp             (kp),
    .ki             (ki),
    .thr            (thr),
    .qshift         (qshift),
    .backoff        (backoff),
    .gain           (gain),
    .cpri_sync      (cpri_sync),
    .link_up        (link_up),
    .locked         (locked),
    .frame_valid    ({2{frame_valid}}),
    .disc_event     (restart),
    .window_event   (window_event),
    .drop_event     (drop)
  );

  // carriers (slot 0 of a pair is carrier 0)
  for (genvar c = 0; c < 2; c++) begin : g_carrier
    logic [29:0] slot;

    assign slot = c == 0 ? sample_pair[59:30] : sample_pair[29:0];
    assign carrier_restart[c] = restart || !carrier_enable[c];

    cp_corr u_corr (
      .clk          (core_clk),
      .rst          (rst_corr[c] || carrier_restart[c]),
      .sample_valid (sample_valid),
      .sample_i     (slot[29:15]),
      .sample_q     (slot[14:0]),
      .qshift       (qshift),
      .thr          (thr),
      .result_valid (result_valid[c]),
      .result_power (result_power[c]),
      .result_pass  (result_pass[c])
    );

    sym_loop u_loop (
      .clk             (core_clk),
      .rst             (rst_loop[c] || carrier_restart[c]),
      .frame_valid     (frame_valid),
      .frame_idx       (frame_idx),
      .frame_fid       (frame_fid),
      .result_valid    (result_valid[c]),
      .result_power    (result_power[c]),
      .result_pass     (result_pass[c]),
      .kp              (kp),
      .ki              (ki),
      .backoff         (backoff),
      .gain            (gain),
      .locked          (locked[c]),
      .place_valid     (place_valid[c]),
      .place_start     (place_start[c]),
      .place_tag       (place_tag[c])
    );

    sample_buf #(.ENGINE_WIDTH(ENGINE_WIDTH)) u_buffer (
      .clk             (core_clk),
      .rst             (rst_buffer[c]),
      .restart         (carrier_restart[c]),
      .sample_valid    (sample_valid),
      .sample_i        (slot[29:15]),
      .sample_q        (slot[14:0]),
      .place_valid     (place_valid[c]),
      .place_start     (place_start[c]),
      .place_tag       (place_tag[c]),
      .drop            (drop[c]),
      .end_valid       (end_valid[c]),
      .complete        (complete[c]),
      .window_word     (window_start[c]),
      .window_tag      (window_tag[c]),
      .engine_write    (buffer_write),
      .engine_x_select (buffer_x_select[3 * c +: 3]),
      .engine_x_row    (buffer_x_row),
      .engine_x_wdata  (buffer_x_wdata),
      .engine_y_select (buffer_y_select[3 * c +: 3]),
      .engine_y_row    (buffer_y_row),
      .engine_y_wdata  (buffer_y_wdata),
      .engine_busy     (bank_busy[3 * c +: 3]),
      .bank_rdata      (buffer_rdata[3 * c +: 3])
    );

    assign window_event[c] = bin_valid && bin_last && bin_carrier == c[0];
  end

  win_queue u_queue (
    .clk             (core_clk),
    .rst             (rst_queue),
    .end_valid       (end_valid),
    .complete        (complete),
    .word            (window_start),
    .tag             (window_tag),
    .window_valid    (window_valid),
    .window_word     (window_word),
    .window_fid      (window_fid),
    .window_subframe (window_subframe),
    .window_symbol   (window_symbol),
    .window_backoff  (window_backoff),
    .window_gain     (window_gain)
  );

  fft_engine #(.ENGINE_WIDTH(ENGINE_WIDTH)) u_engine (
    .clk             (core_clk),
    .rst             (rst_engine),
    .test_mode       (test_mode),
    .window_valid    (window_valid),
    .window_word     (window_word),
    .window_fid      (window_fid),
    .window_subframe (window_subframe),
    .window_symbol   (window_symbol),
    .window_backoff  (window_backoff),
    .window_gain     (window_gain),
    .buffer_write    (buffer_write),
    .buffer_x_select (buffer_x_select),
    .buffer_x_row    (buffer_x_row),
    .buffer_x_wdata  (buffer_x_wdata),
    .buffer_y_select (buffer_y_select),
    .buffer_y_row    (buffer_y_row),
    .buffer_y_wdata  (buffer_y_wdata),
    .buffer_rdata    (buffer_rdata),
    .bank_busy       (bank_busy),
    .bin_valid       (bin_valid),
    .bin_carrier     (bin_carrier),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_i           (bin_i),
    .bin_q           (bin_q)
  );

  // chains are stitched in the netlist
  assign scan_core_out = 4'd0;
  assign scan_cpri_out = 1'b0;

endmodule
