module fft_address (
  input  logic        clk,
  input  logic        rst,

  input  logic        carrier,
  input  logic [7:0]  base_row,
  input  logic [1:0]  base_bank,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_readout,
  input  logic        access_busy,
  input  logic [8:0]  access_x,
  input  logic [8:0]  access_y,

  output logic        buffer_write,
  output logic [5:0]  buffer_x_select,
  output logic [7:0]  buffer_x_row,
  output logic [5:0]  buffer_y_select,
  output logic [7:0]  buffer_y_row,
  output logic [5:0]  bank_busy
);

  logic       split_valid;
  logic       split_write;
  logic       split_readout;
  logic       split_busy;
  logic [8:0] split_x;
  logic [8:0] split_y;
  logic [7:0] x_quotient;
  logic [1:0] x_remainder;
  logic [7:0] y_quotient;
  logic [1:0] y_remainder;
  logic [1:0] divide_valid;
  logic [1:0] divide_write;
  logic [1:0] divide_readout;
  logic [1:0] divide_busy;
  logic       offset_valid;
  logic       offset_write;
  logic       offset_readout;
  logic       offset_busy;
  logic [7:0] x_row;
  logic [5:0] x_select;
  logic [7:0] y_row;
  logic [5:0] y_select;

  // window-relative word to row and bank offsets
  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      split_busy <= 1'b0;
    end else begin
      split_valid <= access_valid;
      split_busy <= access_busy;
    end
    split_write <= access_write;
    split_readout <= access_readout;
    split_x <= access_x;
    split_y <= access_y;
  end

  fft_divide_by_three #(.WIDTH(9)) u_x_divide (
    .clk       (clk),
    .value     (split_x),
    .quotient  (x_quotient),
    .remainder (x_remainder)
  );

  fft_divide_by_three #(.WIDTH(9)) u_y_divide (
    .clk       (clk),
    .value     (split_y),
    .quotient  (y_quotient),
    .remainder (y_remainder)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_valid <= '0;
      divide_busy <= '0;
    end else begin
      divide_valid <= {divide_valid[0], split_valid};
      divide_busy <= {divide_busy[0], split_busy};
    end
    divide_write <= {divide_write[0], split_write};
    divide_readout <= {divide_readout[0], split_readout};
  end

  assign offset_valid = divide_valid[1];
  assign offset_write = divide_write[1];
  assign offset_readout = divide_readout[1];
  assign offset_busy = divide_busy[1];

  // add the window's first word, rows wrap at 256 because 768 words fill 256 rows of three banks
  fft_bank_map u_x_map (
    .carrier     (carrier),
    .enable      (offset_valid),
    .base_row    (base_row),
    .base_bank   (base_bank),
    .offset_row  (x_quotient),
    .offset_bank (x_remainder),
    .row         (x_row),
    .select      (x_select)
  );

  fft_bank_map u_y_map (
    .carrier     (carrier),
    .enable      (offset_valid && !offset_readout),
    .base_row    (base_row),
    .base_bank   (base_bank),
    .offset_row  (y_quotient),
    .offset_bank (y_remainder),
    .row         (y_row),
    .select      (y_select)
  );

  // address register at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 1'b0;
      buffer_x_select <= '0;
      buffer_y_select <= '0;
      bank_busy <= '0;
    end else begin
      buffer_write <= offset_valid && offset_write;
      buffer_x_select <= x_select;
      buffer_y_select <= y_select;
      bank_busy <= offset_busy ? 6'h3f : x_select;
    end
    buffer_x_row <= x_row;
    buffer_y_row <= y_row;
  end

  // The checks hold once the first reset has held for its minimum length.
  logic checks_armed;
  check_arm #(.CYCLES(8)) u_check_arm (.clk(clk), .rst(rst), .armed(checks_armed));

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert ((buffer_x_select & buffer_y_select) == 6'd0);
      assert (((buffer_x_select | buffer_y_select) & ~bank_busy) == 6'd0);
    end
  end

endmodule
