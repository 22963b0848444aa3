module fft_booth_encode #(
  parameter int WIDTH = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two
);

  logic [2*DIGITS:0] extended;

  // radix-4 digits of a signed value, -2 to 2
  assign extended = {{(2 * DIGITS - WIDTH){value[WIDTH-1]}}, value, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] triple;

    assign triple = extended[2*k+2:2*k];
    assign one[k] = triple[1] ^ triple[0];
    assign two[k] = triple == 3'b011 || triple == 3'b100;
    // 111 is minus zero: its inverted zero row and the row's +1 add up to zero
    assign negative[k] = triple[2];
  end

endmodule
