module reset_handshake (
  input  logic clk,
  input  logic rst,
  input  logic peer_req,
  input  logic peer_ack,
  input  logic peer_run,
  input  logic peer_cleared,
  output logic req,
  output logic ack,
  output logic run,
  output logic hold,
  output logic clear
);

  logic req_sync;
  logic ack_sync;
  logic run_sync;
  logic peer_asks;
  logic cleared_seen;

  sync_bit #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({peer_req, peer_ack, peer_run}),
    .q   ({req_sync, ack_sync, run_sync})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // WAIT_LOW is !req && !run, WAIT_HIGH is req, RUN is run
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      run <= 1'b0;
    end else if (!run && !req && !ack_sync) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
      run <= 1'b1;
    end
  end

  // A side raises REQ only while its RUN is low, so a late copy of a REQ that the
  // other side lowered on its way to RUN is ignored once that RUN is seen.
  assign peer_asks = req_sync && !run_sync;

  // both pointer clears happen while the other side is held: it is not running
  // when it asks, and it waits here for this side's RUN after this side answers
  assign clear = peer_asks || (req && ack_sync);

  // the other side's cleared pointer must have crossed before this side runs,
  // since it crosses in synchronizers of its own, apart from REQ and RUN
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cleared_seen <= 1'b0;
    end else if (peer_cleared) begin
      cleared_seen <= 1'b1;
    end
  end

  // the domain reset holds at once, ahead of the first edge that clears the state;
  // a clear always falls in a held cycle, so the cleared pointer is judged as it arrives
  assign hold = rst || !run || !run_sync || !(cleared_seen || peer_cleared);

endmodule
