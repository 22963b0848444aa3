module reset_handshake #(
  parameter bit WAIT_OPEN = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic peer_req,
  input  logic peer_ack,
  input  logic peer_run,
  input  logic peer_cleared,
  input  logic peer_open,
  output logic req,
  output logic ack,
  output logic run,
  output logic open,
  output logic hold,
  output logic clear
);

  logic req_sync;
  logic ack_sync;
  logic run_sync;
  logic open_sync;
  logic peer_asks;
  logic closing;
  logic cleared_seen;

  sync_bit #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   ({peer_req, peer_ack, peer_run, peer_open}),
    .q   ({req_sync, ack_sync, run_sync, open_sync})
  );

  // A side raises REQ only while its RUN is low, so a late copy of a REQ that the
  // other side lowered on its way to RUN is ignored once that RUN is seen.
  assign peer_asks = req_sync && !run_sync;

  // ACK stays high after REQ falls until the other side's cleared pointer has
  // arrived, so that side runs only once this side has seen the pointer at zero
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (peer_asks) begin
      ack <= 1'b1;
    end else if (!req_sync && peer_cleared) begin
      ack <= 1'b0;
    end
  end

  // WAIT_LOW is !req && !closing && !run, WAIT_HIGH is req, CLOSE is closing, RUN is run.
  // An ACK that is high on entry to WAIT_HIGH was raised for a request of this
  // same reset, which a second reset cut short: the other side cleared its
  // pointer then and has held since, so that ACK answers this request too.
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      closing <= 1'b0;
      run <= 1'b0;
    end else if (!run && !req && !closing) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
      closing <= 1'b1;
    end else if (closing && !ack_sync) begin
      closing <= 1'b0;
      run <= 1'b1;
    end
  end

  // both pointer clears happen while the other side is held: it is not running
  // when it asks, and it waits for this side's RUN after this side answers
  assign clear = peer_asks || (req && ack_sync);

  // the other side's cleared pointer crosses in synchronizers of its own, apart
  // from REQ and RUN, so it must have arrived before this side runs
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cleared_seen <= 1'b0;
    end else if (peer_cleared) begin
      cleared_seen <= 1'b1;
    end
  end

  // The domain reset holds at once, ahead of the first edge that clears the state.
  // A clear always falls in a held cycle, so the cleared pointer is judged as it arrives.
  // A write side also waits until the read side is open, so that a RUN which a second
  // reset cuts short has written nothing by the time the read side sees it.
  assign hold = rst || !run || !run_sync || !(cleared_seen || peer_cleared) || (WAIT_OPEN && !open_sync);

  // registered, since a glitch of the combined hold must not reach the other side
  always_ff @(posedge clk) begin
    open <= !hold;
  end

endmodule
