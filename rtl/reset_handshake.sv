module reset_handshake (
  input  logic clk,
  input  logic rst,
  input  logic peer_req,
  input  logic peer_ack,
  output logic req,
  output logic ack,
  output logic hold,
  output logic clear
);

  logic req_sync;
  logic ack_sync;
  logic running;

  sync_bit #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({peer_req, peer_ack}),
    .q   ({req_sync, ack_sync})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // WAIT_LOW is !req && !running, WAIT_HIGH is req, RUN is running
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      running <= 1'b0;
    end else if (!running && !req && !ack_sync) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
      running <= 1'b1;
    end
  end

  // the domain reset holds at once, ahead of the first edge that clears the state
  assign hold = rst || !running || req_sync;

  // registers that the other side watches return to zero only while that side
  // is held, which is while it requests and in the cycle this side sees it acknowledge
  assign clear = req_sync || (req && ack_sync);

endmodule
