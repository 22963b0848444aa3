module fft_divide_by_three (
  input  logic       clk,
  input  logic [9:0] value,
  output logic [7:0] quotient,
  output logic [1:0] remainder
);

  logic [19:0] upper_terms;
  logic [19:0] lower_terms;
  logic [1:0]  value_low;
  logic [19:0] product;
  logic [7:0]  quotient_next;
  logic [1:0]  quotient_times_three;

  // value * 683 / 2048 gives the exact quotient for every word index below 768
  always_ff @(posedge clk) begin
    upper_terms <= {value, 9'd0} + {value, 7'd0} + {value, 5'd0};
    lower_terms <= {value, 3'd0} + {value, 1'b0} + value;
    value_low <= value[1:0];
  end

  assign product = upper_terms + lower_terms;
  assign quotient_next = product[18:11];
  assign quotient_times_three = quotient_next[1:0] + {quotient_next[0], 1'b0};

  always_ff @(posedge clk) begin
    quotient <= quotient_next;
    remainder <= value_low - quotient_times_three;
  end

endmodule
