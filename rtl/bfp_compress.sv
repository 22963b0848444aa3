module bfp_compress (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         in_valid,
  input  logic [239:0] row_a,
  input  logic [239:0] row_b,
  input  logic [2:0]   offset,

  output logic         out_valid,
  output logic [223:0] out_prb
);

  // stage 1: twelve bins from the row pair, exponent flags
  logic [19:0][23:0] row_bins;
  logic [19:0][2:0]  wide;
  logic [11:0][23:0] picked;
  logic [2:0]        need;

  assign row_bins = {row_b, row_a};

  // bits 10 to 8 that differ from the sign decide how far a value must shift
  always_comb begin
    for (int n = 0; n < 20; n++) begin
      logic [23:0] bin;
      bin = row_bins[n];
      wide[n] = (bin[22:20] ^ {3{bin[23]}}) | (bin[10:8] ^ {3{bin[11]}});
    end
  end

  always_comb begin
    need = '0;
    for (int k = 0; k < 12; k++) begin
      picked[k] = row_bins[2 * offset + k];
      need = need | wide[2 * offset + k];
    end
  end

  logic              select_valid;
  logic [11:0][23:0] select_bins;
  logic [2:0]        select_need;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_bins <= picked;
    select_need <= need;
  end

  // stage 2: shift by the exponent, pack the PRB in byte order
  logic [1:0]   exponent;
  logic [223:0] packed_be;

  always_comb begin
    if (select_need[2]) begin
      exponent = 2'd3;
    end else if (select_need[1]) begin
      exponent = 2'd2;
    end else if (select_need[0]) begin
      exponent = 2'd1;
    end else begin
      exponent = 2'd0;
    end
  end

  always_comb begin
    packed_be[223:216] = {6'd0, exponent};
    for (int k = 0; k < 12; k++) begin
      logic        [23:0] bin;
      logic signed [11:0] i_value;
      logic signed [11:0] q_value;
      logic signed [11:0] i_shifted;
      logic signed [11:0] q_shifted;
      bin = select_bins[k];
      i_value = bin[23:12];
      q_value = bin[11:0];
      i_shifted = i_value >>> exponent;
      q_shifted = q_value >>> exponent;
      packed_be[215 - 18 * k -: 18] = {i_shifted[8:0], q_shifted[8:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= select_valid;
    end
  end

  // byte 0 of the PRB goes to bits [7:0]
  always_ff @(posedge clk) begin
    for (int b = 0; b < 28; b++) begin
      out_prb[8 * b +: 8] <= packed_be[223 - 8 * b -: 8];
    end
  end

endmodule
