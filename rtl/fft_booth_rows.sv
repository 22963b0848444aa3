module fft_booth_rows #(
  parameter int WIDTH = 17,
  parameter int DIGITS = 8,
  parameter int PRODUCT = 34
) (
  input  logic [WIDTH-1:0]                multiplicand,
  input  logic [DIGITS-1:0]               negative,
  input  logic [DIGITS-1:0]               one,
  input  logic [DIGITS-1:0]               two,
  input  logic                            negate,
  output logic [DIGITS:0][PRODUCT-1:0]    rows
);

  // each row keeps its low bits and an inverted sign bit; the sign extension of all
  // rows then adds up to this constant, which shares the last row with the +1 of each negative row
  function automatic logic [PRODUCT-1:0] extension();
    logic [PRODUCT-1:0] sum;
    sum = '0;
    for (int k = 0; k < DIGITS; k++) begin
      sum = sum - (PRODUCT'(1) << (WIDTH + 2 * k));
    end
    return sum;
  endfunction

  localparam logic [PRODUCT-1:0] EXTENSION = extension();

  logic [DIGITS-1:0] row_negative;
  logic [WIDTH:0]    single;
  logic [WIDTH:0]    double;
  logic [PRODUCT-1:0] correction;

  assign single = {multiplicand[WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign row_negative = negative ^ {DIGITS{negate}};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] partial;

    assign magnitude = (single & {(WIDTH + 1){one[k]}}) | (double & {(WIDTH + 1){two[k]}});
    assign partial = magnitude ^ {(WIDTH + 1){row_negative[k]}};
    assign rows[k] = PRODUCT'({~partial[WIDTH], partial[WIDTH-1:0]}) << (2 * k);
  end

  always_comb begin
    correction = EXTENSION;
    for (int k = 0; k < DIGITS; k++) begin
      correction[2*k] = row_negative[k];
    end
  end

  assign rows[DIGITS] = correction;

endmodule
