module egress_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  output logic        wr_hold,
  input  logic        wr_en,
  input  logic [74:0] wr_data,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_hold,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [74:0] rd_data
);

  logic wr_req;
  logic wr_ack;
  logic wr_clear;
  logic rd_req;
  logic rd_ack;
  logic rd_clear;
  logic wr_run;
  logic rd_run;
  logic rd_open;
  logic wr_peer_cleared;
  logic rd_peer_cleared;

  reset_handshake #(
    .WAIT_OPEN (1'b1)
  ) u_wr_handshake (
    .clk          (wr_clk),
    .rst          (wr_rst),
    .peer_req     (rd_req),
    .peer_ack     (rd_ack),
    .peer_run     (rd_run),
    .peer_cleared (wr_peer_cleared),
    .peer_open    (rd_open),
    .req          (wr_req),
    .ack          (wr_ack),
    .run          (wr_run),
    .open         (),
    .hold         (wr_hold),
    .clear        (wr_clear)
  );

  reset_handshake u_rd_handshake (
    .clk          (rd_clk),
    .rst          (rd_rst),
    .peer_req     (wr_req),
    .peer_ack     (wr_ack),
    .peer_run     (wr_run),
    .peer_cleared (rd_peer_cleared),
    .peer_open    (1'b1),
    .req          (rd_req),
    .ack          (rd_ack),
    .run          (rd_run),
    .open         (rd_open),
    .hold         (rd_hold),
    .clear        (rd_clear)
  );

  async_fifo #(
    .WIDTH (75),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk          (wr_clk),
    .wr_hold         (wr_hold),
    .wr_clear        (wr_clear),
    .wr_en           (wr_en),
    .wr_data         (wr_data),
    .wr_full         (wr_full),
    .wr_peer_cleared (wr_peer_cleared),
    .rd_clk          (rd_clk),
    .rd_hold         (rd_hold),
    .rd_clear        (rd_clear),
    .rd_ready        (rd_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_peer_cleared (rd_peer_cleared)
  );

endmodule
