module fft_butterfly #(
  parameter int WIDTH = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    butterfly_valid,
  input  logic                    butterfly_readout,
  input  logic [1:0]              butterfly_kind,
  input  logic [1:0]              butterfly_lane,
  input  logic                    butterfly_first,
  input  logic                    butterfly_last,
  input  logic [DIGITS-1:0]       re_negative,
  input  logic [DIGITS-1:0]       re_one,
  input  logic [DIGITS-1:0]       re_two,
  input  logic [DIGITS-1:0]       im_negative,
  input  logic [DIGITS-1:0]       im_one,
  input  logic [DIGITS-1:0]       im_two,

  input  logic                    buffer_write,
  input  logic [5:0]              buffer_x_select,
  input  logic [5:0]              buffer_y_select,
  input  logic [5:0][127:0]       buffer_rdata,
  output logic [127:0]            buffer_x_wdata,
  output logic [127:0]            buffer_y_wdata,

  output logic                    result_valid,
  output logic                    result_first,
  output logic                    result_last,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im,
  output logic                    busy
);

  localparam int PRODUCT = 2 * WIDTH + 2;
  localparam int ROWS = 2 * (DIGITS + 1);
  localparam int STAGES = 11;

  // control travels beside the data: readout, kind, lane, first, last
  logic [STAGES:1]       valid;
  logic [6:0]            control [STAGES:1];
  logic                  load_readout;
  logic [1:0]            load_kind;
  logic [1:0]            load_lane;
  logic                  round_readout;
  logic                  write_readout;
  logic [1:0]            write_kind;
  logic [1:0]            write_lane;
  logic [2:0]            position_a;
  logic [2:0]            position_b;

  logic [5:0]            read_x_select;
  logic [5:0]            read_y_select;
  logic [127:0]          bank_x;
  logic [127:0]          bank_y;
  logic [2*WIDTH-1:0]    word_x [4];
  logic [2*WIDTH-1:0]    word_y [4];
  logic [2*WIDTH-1:0]    upper [4];
  logic [2*WIDTH-1:0]    lower [4];

  logic signed [WIDTH-1:0] a_re;
  logic signed [WIDTH-1:0] a_im;
  logic signed [WIDTH-1:0] b_re;
  logic signed [WIDTH-1:0] b_im;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH-1:0] half_re [7:STAGES];
  logic signed [WIDTH-1:0] half_im [7:STAGES];
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   difference_im;

  logic [ROWS-1:0][PRODUCT-1:0] rows_re;
  logic [ROWS-1:0][PRODUCT-1:0] rows_im;
  logic [3:0][PRODUCT-1:0]      partial_re_next;
  logic [3:0][PRODUCT-1:0]      partial_im_next;
  logic [3:0][PRODUCT-1:0]      partial_re;
  logic [3:0][PRODUCT-1:0]      partial_im;
  logic [1:0][PRODUCT-1:0]      carry_save_re_next;
  logic [1:0][PRODUCT-1:0]      carry_save_im_next;
  logic [1:0][PRODUCT-1:0]      carry_save_re;
  logic [1:0][PRODUCT-1:0]      carry_save_im;
  logic signed [PRODUCT-1:0]    product_re;
  logic signed [PRODUCT-1:0]    product_im;
  logic signed [PRODUCT-1:0]    scaled_re;
  logic signed [PRODUCT-1:0]    scaled_im;
  logic                         round_re;
  logic                         round_im;

  logic signed [WIDTH-1:0] slot_re [8];
  logic signed [WIDTH-1:0] slot_im [8];

  // word position {second word, lane} of a butterfly's upper or lower input
  function automatic logic [2:0] position(input logic [1:0] kind, input logic [1:0] lane, input logic lower_input);
    case (kind)
      2'd1: position = {lane[1], lower_input, lane[0]};
      2'd2: position = {lane[1], lane[0], lower_input};
      default: position = {lower_input, lane};
    endcase
  endfunction

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], butterfly_valid};
    end
    control[1] <= {butterfly_readout, butterfly_kind, butterfly_lane, butterfly_first, butterfly_last};
    for (int i = 2; i <= STAGES; i++) begin
      control[i] <= control[i-1];
    end
  end

  // read data of the selected banks, one cycle after the read at the macro pins
  always_ff @(posedge clk) begin
    read_x_select <= buffer_write ? 6'd0 : buffer_x_select;
    read_y_select <= buffer_write ? 6'd0 : buffer_y_select;
  end

  always_comb begin
    bank_x = '0;
    bank_y = '0;
    for (int n = 0; n < 6; n++) begin
      bank_x = bank_x | (buffer_rdata[n] & {128{read_x_select[n]}});
      bank_y = bank_y | (buffer_rdata[n] & {128{read_y_select[n]}});
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_x[i] = {bank_x[32*i+16 +: WIDTH], bank_x[32*i +: WIDTH]};
      word_y[i] = {bank_y[32*i+16 +: WIDTH], bank_y[32*i +: WIDTH]};
    end
  end

  // read register: the pair's upper and lower inputs in butterfly order, shifted one lane a cycle
  assign load_readout = control[5][6];
  assign load_kind = control[5][5:4];
  assign load_lane = control[5][3:2];

  always_ff @(posedge clk) begin
    if (|read_x_select) begin
      if (load_readout) begin
        upper[0] <= word_x[load_lane];
        for (int i = 0; i < 4; i++) begin
          lower[i] <= '0;
        end
      end else if (load_kind == 2'd1) begin
        upper[0] <= word_x[0];
        upper[1] <= word_x[1];
        upper[2] <= word_y[0];
        upper[3] <= word_y[1];
        lower[0] <= word_x[2];
        lower[1] <= word_x[3];
        lower[2] <= word_y[2];
        lower[3] <= word_y[3];
      end else if (load_kind == 2'd2) begin
        upper[0] <= word_x[0];
        upper[1] <= word_x[2];
        upper[2] <= word_y[0];
        upper[3] <= word_y[2];
        lower[0] <= word_x[1];
        lower[1] <= word_x[3];
        lower[2] <= word_y[1];
        lower[3] <= word_y[3];
      end else begin
        for (int i = 0; i < 4; i++) begin
          upper[i] <= word_x[i];
          lower[i] <= word_y[i];
        end
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        upper[i] <= upper[i+1];
        lower[i] <= lower[i+1];
      end
    end
  end

  // add and subtract
  assign a_re = upper[0][2*WIDTH-1:WIDTH];
  assign a_im = upper[0][WIDTH-1:0];
  assign b_re = lower[0][2*WIDTH-1:WIDTH];
  assign b_im = lower[0][WIDTH-1:0];
  assign sum_re = a_re + b_re + 2'sd1;
  assign sum_im = a_im + b_im + 2'sd1;

  always_ff @(posedge clk) begin
    half_re[7] <= sum_re[WIDTH:1];
    half_im[7] <= sum_im[WIDTH:1];
    difference_re <= a_re - b_re;
    difference_im <= a_im - b_im;
    for (int i = 8; i <= STAGES; i++) begin
      half_re[i] <= half_re[i-1];
      half_im[i] <= half_im[i-1];
    end
  end

  // complex multiply, first stage: radix-4 rows of all four products, reduced to four
  fft_booth_rows #(.WIDTH(WIDTH + 1), .DIGITS(DIGITS), .PRODUCT(PRODUCT)) u_rows_rr (
    .multiplicand (difference_re),
    .negative     (re_negative),
    .one          (re_one),
    .two          (re_two),
    .negate       (1'b0),
    .rows         (rows_re[DIGITS:0])
  );

  fft_booth_rows #(.WIDTH(WIDTH + 1), .DIGITS(DIGITS), .PRODUCT(PRODUCT)) u_rows_ii (
    .multiplicand (difference_im),
    .negative     (im_negative),
    .one          (im_one),
    .two          (im_two),
    .negate       (1'b1),
    .rows         (rows_re[ROWS-1:DIGITS+1])
  );

  fft_booth_rows #(.WIDTH(WIDTH + 1), .DIGITS(DIGITS), .PRODUCT(PRODUCT)) u_rows_ri (
    .multiplicand (difference_re),
    .negative     (im_negative),
    .one          (im_one),
    .two          (im_two),
    .negate       (1'b0),
    .rows         (rows_im[DIGITS:0])
  );

  fft_booth_rows #(.WIDTH(WIDTH + 1), .DIGITS(DIGITS), .PRODUCT(PRODUCT)) u_rows_ir (
    .multiplicand (difference_im),
    .negative     (re_negative),
    .one          (re_one),
    .two          (re_two),
    .negate       (1'b0),
    .rows         (rows_im[ROWS-1:DIGITS+1])
  );

  fft_compress #(.WIDTH(PRODUCT), .INPUTS(ROWS), .OUTPUTS(4)) u_partial_re (
    .rows    (rows_re),
    .reduced (partial_re_next)
  );

  fft_compress #(.WIDTH(PRODUCT), .INPUTS(ROWS), .OUTPUTS(4)) u_partial_im (
    .rows    (rows_im),
    .reduced (partial_im_next)
  );

  always_ff @(posedge clk) begin
    partial_re <= partial_re_next;
    partial_im <= partial_im_next;
  end

  // second stage: down to carry-save form
  fft_compress #(.WIDTH(PRODUCT), .INPUTS(4), .OUTPUTS(2)) u_carry_save_re (
    .rows    (partial_re),
    .reduced (carry_save_re_next)
  );

  fft_compress #(.WIDTH(PRODUCT), .INPUTS(4), .OUTPUTS(2)) u_carry_save_im (
    .rows    (partial_im),
    .reduced (carry_save_im_next)
  );

  always_ff @(posedge clk) begin
    carry_save_re <= carry_save_re_next;
    carry_save_im <= carry_save_im_next;
  end

  // third stage: carry-propagate add
  always_ff @(posedge clk) begin
    product_re <= carry_save_re[0] + carry_save_re[1];
    product_im <= carry_save_im[0] + carry_save_im[1];
  end

  // scale and round, by 2^(W-1) in a pass and 2^(W-2) in readout
  assign round_readout = control[10][6];
  assign scaled_re = round_readout ? product_re >>> (WIDTH - 2) : product_re >>> (WIDTH - 1);
  assign scaled_im = round_readout ? product_im >>> (WIDTH - 2) : product_im >>> (WIDTH - 1);
  assign round_re = round_readout ? product_re[WIDTH-3] : product_re[WIDTH-2];
  assign round_im = round_readout ? product_im[WIDTH-3] : product_im[WIDTH-2];

  always_ff @(posedge clk) begin
    result_re <= WIDTH'(scaled_re + round_re);
    result_im <= WIDTH'(scaled_im + round_im);
  end

  // word assembly for the write-back
  assign write_readout = control[11][6];
  assign write_kind = control[11][5:4];
  assign write_lane = control[11][3:2];
  assign position_a = position(write_kind, write_lane, 1'b0);
  assign position_b = position(write_kind, write_lane, 1'b1);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (valid[11] && !write_readout && position_a == 3'(i)) begin
        slot_re[i] <= half_re[11];
        slot_im[i] <= half_im[11];
      end else if (valid[11] && !write_readout && position_b == 3'(i)) begin
        slot_re[i] <= result_re;
        slot_im[i] <= result_im;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      buffer_x_wdata[32*i +: 32] = {16'(slot_re[i]), 16'(slot_im[i])};
      buffer_y_wdata[32*i +: 32] = {16'(slot_re[i+4]), 16'(slot_im[i+4])};
    end
  end

  assign result_valid = valid[11] && write_readout;
  assign result_first = control[11][1];
  assign result_last = control[11][0];
  assign busy = |valid;

endmodule
