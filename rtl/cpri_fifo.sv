module cpri_fifo (
  input  logic        cpri_clk,
  input  logic        cpri_rst,
  input  logic        wr_valid,
  input  logic [69:0] wr_data,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        rd_valid,
  output logic [69:0] rd_data
);

  logic cpri_req;
  logic cpri_ack;
  logic core_req;
  logic core_ack;
  logic cpri_run;
  logic core_run;
  logic core_open;
  logic wr_peer_cleared;
  logic rd_peer_cleared;
  logic wr_hold;
  logic wr_full;
  logic rd_hold;
  logic wr_clear;
  logic rd_clear;
  logic mark_pending;

  reset_handshake #(
    .WAIT_OPEN (1'b1)
  ) u_cpri_handshake (
    .clk          (cpri_clk),
    .rst          (cpri_rst),
    .peer_req     (core_req),
    .peer_ack     (core_ack),
    .peer_run     (core_run),
    .peer_cleared (wr_peer_cleared),
    .peer_open    (core_open),
    .req          (cpri_req),
    .ack          (cpri_ack),
    .run          (cpri_run),
    .open         (),
    .hold         (wr_hold),
    .clear        (wr_clear)
  );

  reset_handshake u_core_handshake (
    .clk          (core_clk),
    .rst          (core_rst),
    .peer_req     (cpri_req),
    .peer_ack     (cpri_ack),
    .peer_run     (cpri_run),
    .peer_cleared (rd_peer_cleared),
    .peer_open    (1'b1),
    .req          (core_req),
    .ack          (core_ack),
    .run          (core_run),
    .open         (core_open),
    .hold         (rd_hold),
    .clear        (rd_clear)
  );

  // the first entry after the handshake carries the discontinuity mark
  always_ff @(posedge cpri_clk) begin
    if (wr_hold) begin
      mark_pending <= 1'b1;
    end else if (wr_valid) begin
      mark_pending <= 1'b0;
    end
  end

  async_fifo #(
    .WIDTH (70),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk          (cpri_clk),
    .wr_hold         (wr_hold),
    .wr_clear        (wr_clear),
    .wr_en           (wr_valid),
    .wr_data         ({wr_data[69] || mark_pending, wr_data[68:0]}),
    .wr_full         (wr_full),
    .wr_peer_cleared (wr_peer_cleared),
    .rd_clk          (core_clk),
    .rd_hold         (rd_hold),
    .rd_clear        (rd_clear),
    .rd_ready        (1'b1),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_peer_cleared (rd_peer_cleared)
  );

  // The checks hold once the first reset has held for its minimum length.
  logic checks_armed;
  check_arm #(.CYCLES(4)) u_check_arm (.clk(cpri_clk), .rst(wr_hold), .armed(checks_armed));

  always_ff @(posedge cpri_clk) begin
    if (checks_armed && !wr_hold) begin
      assert (!(wr_valid && wr_full));
    end
  end

endmodule
