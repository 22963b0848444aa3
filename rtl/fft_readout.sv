module fft_readout #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    carrier,
  input  logic [7:0]              fid,
  input  logic [3:0]              subframe,
  input  logic [3:0]              symbol,
  input  logic [11:0]             gain,

  input  logic                    result_valid,
  input  logic                    result_first,
  input  logic                    result_last,
  input  logic signed [WIDTH-1:0] result_re,
  input  logic signed [WIDTH-1:0] result_im,

  output logic                    bin_valid,
  output logic                    bin_carrier,
  output logic                    bin_first,
  output logic                    bin_last,
  output logic [11:0]             bin_i,
  output logic [11:0]             bin_q,
  output logic                    busy
);

  localparam int DIGITS = 7;
  localparam int PRODUCT = WIDTH + 13;
  localparam int SHIFT = WIDTH - 8;
  localparam logic [PRODUCT-1:0] ROUNDING = PRODUCT'(1) << (SHIFT - 1);

  logic [DIGITS-1:0]         encoded_negative;
  logic [DIGITS-1:0]         encoded_one;
  logic [DIGITS-1:0]         encoded_two;
  logic [DIGITS-1:0]         gain_negative;
  logic [DIGITS-1:0]         gain_one;
  logic [DIGITS-1:0]         gain_two;
  logic [DIGITS+1:0][PRODUCT-1:0] rows_re;
  logic [DIGITS+1:0][PRODUCT-1:0] rows_im;
  logic [1:0][PRODUCT-1:0]   carry_save_re_next;
  logic [1:0][PRODUCT-1:0]   carry_save_im_next;
  logic [1:0][PRODUCT-1:0]   carry_save_re;
  logic [1:0][PRODUCT-1:0]   carry_save_im;
  logic                      partial_valid;
  logic                      partial_first;
  logic                      partial_last;
  logic                      product_valid;
  logic                      product_last;
  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;
  logic signed [PRODUCT-1:0] scaled_re;
  logic signed [PRODUCT-1:0] scaled_im;
  logic [11:0]               saturated_re;
  logic [11:0]               saturated_im;

  function automatic logic [11:0] saturate(input logic signed [PRODUCT-1:0] value);
    if (value > 2047) begin
      saturate = 12'h7ff;
    end else if (value < -2048) begin
      saturate = 12'h800;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // the gain's radix-4 digits are fixed for the whole window
  fft_booth_encode #(.WIDTH(13)) u_gain_encode (
    .value    ({1'b0, gain}),
    .negative (encoded_negative),
    .one      (encoded_one),
    .two      (encoded_two)
  );

  always_ff @(posedge clk) begin
    gain_negative <= encoded_negative;
    gain_one <= encoded_one;
    gain_two <= encoded_two;
  end

  // gain multiply, first stage: rows and the rounding half down to carry-save form
  fft_booth_rows #(.WIDTH(WIDTH), .DIGITS(DIGITS), .PRODUCT(PRODUCT)) u_rows_re (
    .multiplicand (result_re),
    .negative     (gain_negative),
    .one          (gain_one),
    .two          (gain_two),
    .negate       (1'b0),
    .rows         (rows_re[DIGITS:0])
  );

  fft_booth_rows #(.WIDTH(WIDTH), .DIGITS(DIGITS), .PRODUCT(PRODUCT)) u_rows_im (
    .multiplicand (result_im),
    .negative     (gain_negative),
    .one          (gain_one),
    .two          (gain_two),
    .negate       (1'b0),
    .rows         (rows_im[DIGITS:0])
  );

  assign rows_re[DIGITS+1] = ROUNDING;
  assign rows_im[DIGITS+1] = ROUNDING;

  fft_compress #(.WIDTH(PRODUCT), .INPUTS(DIGITS + 2), .OUTPUTS(2)) u_carry_save_re (
    .rows    (rows_re),
    .reduced (carry_save_re_next)
  );

  fft_compress #(.WIDTH(PRODUCT), .INPUTS(DIGITS + 2), .OUTPUTS(2)) u_carry_save_im (
    .rows    (rows_im),
    .reduced (carry_save_im_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= result_valid;
    end
    partial_first <= result_first;
    partial_last <= result_last;
    carry_save_re <= carry_save_re_next;
    carry_save_im <= carry_save_im_next;
  end

  // second stage: carry-propagate add
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
    product_last <= partial_last;
    product_re <= carry_save_re[0] + carry_save_re[1];
    product_im <= carry_save_im[0] + carry_save_im[1];
  end

  // third stage: scale, saturate and drive the bin port; the header goes one cycle ahead of bin 0
  assign scaled_re = product_re >>> SHIFT;
  assign scaled_im = product_im >>> SHIFT;
  assign saturated_re = saturate(scaled_re);
  assign saturated_im = saturate(scaled_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
    end else if (partial_valid && partial_first) begin
      bin_valid <= 1'b1;
      bin_first <= 1'b1;
      bin_last <= 1'b0;
    end else if (product_valid) begin
      bin_valid <= 1'b1;
      bin_first <= 1'b0;
      bin_last <= product_last;
    end else begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
    end
  end

  // the carrier holds from the header, since the next window's tag may already be loaded
  always_ff @(posedge clk) begin
    if (partial_valid && partial_first) begin
      bin_carrier <= carrier;
      bin_i <= {fid, subframe};
      bin_q <= {symbol, 8'h00};
    end else if (product_valid) begin
      bin_i <= saturated_re;
      bin_q <= saturated_im;
    end else begin
      bin_carrier <= 1'b0;
      bin_i <= '0;
      bin_q <= '0;
    end
  end

  assign busy = partial_valid || product_valid || bin_valid;

endmodule
