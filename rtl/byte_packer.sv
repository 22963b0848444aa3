module byte_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        start,
  input  logic        flush,
  input  logic        abort,
  input  logic        abort_sof,

  input  logic        chunk_valid,
  input  logic [63:0] chunk_data,
  input  logic [2:0]  chunk_halves,
  input  logic        chunk_last,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,
  output logic        beat_last,
  output logic        beat_user,
  output logic        beat_sof
);

  logic [47:0]  pending;
  logic [1:0]   pending_halves;
  logic         tail;
  logic         sof_armed;
  logic [111:0] merged;
  logic [2:0]   total;
  logic         emit;

  // chunks arrive in 16-bit units, because every field group of a message has an even length
  assign merged = ({48'd0, chunk_data} << (16 * pending_halves)) | {64'd0, pending};
  assign total = {1'b0, pending_halves} + chunk_halves;
  assign emit = tail || (chunk_valid && (chunk_last || (total >= 3'd4)));

  function automatic logic [7:0] keep_of(input logic [2:0] halves);
    keep_of = 8'hFF >> (8 - 2 * halves);
  endfunction

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
      beat_sof <= 1'b0;
      pending <= '0;
      pending_halves <= '0;
      tail <= 1'b0;
      sof_armed <= 1'b0;
    end else if (abort) begin
      beat_valid <= 1'b1;
      beat_last <= 1'b1;
      beat_user <= 1'b1;
      beat_sof <= abort_sof;
      pending <= '0;
      pending_halves <= '0;
      tail <= 1'b0;
      sof_armed <= 1'b0;
    end else begin
      if (start) begin
        sof_armed <= 1'b1;
      end
      if (advance) begin
        beat_valid <= emit;
        beat_user <= 1'b0;
        if (emit) begin
          beat_sof <= sof_armed;
          sof_armed <= 1'b0;
        end
        if (tail) begin
          beat_last <= 1'b1;
          pending <= '0;
          pending_halves <= '0;
          tail <= 1'b0;
        end else if (chunk_valid) begin
          if (total >= 3'd4) begin
            beat_last <= chunk_last && (total == 3'd4);
            pending <= merged[111:64];
            pending_halves <= 2'(total - 3'd4);
            tail <= chunk_last && (total != 3'd4);
          end else if (chunk_last) begin
            beat_last <= 1'b1;
            pending <= '0;
            pending_halves <= '0;
          end else begin
            pending <= merged[47:0];
            pending_halves <= total[1:0];
          end
        end
      end
    end
  end

  // data and keep are read only with beat_valid
  always_ff @(posedge clk) begin
    if (abort) begin
      beat_data <= '0;
      beat_keep <= 8'hFF;
    end else if (advance) begin
      if (tail) begin
        beat_data <= {16'd0, pending};
        beat_keep <= keep_of({1'b0, pending_halves});
      end else if (chunk_valid && (total >= 3'd4)) begin
        beat_data <= merged[63:0];
        beat_keep <= 8'hFF;
      end else if (chunk_valid && chunk_last) begin
        beat_data <= merged[63:0];
        beat_keep <= keep_of(total);
      end
    end
  end

endmodule
