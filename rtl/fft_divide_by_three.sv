module fft_divide_by_three #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [7:0]       quotient,
  output logic [1:0]       remainder
);

  logic [1:0] value_low;
  logic [7:0] quotient_next;
  logic [1:0] quotient_times_three;

  if (WIDTH == 9) begin : g_nine
    logic [16:0] upper_terms;
    logic [12:0] lower_terms;
    logic [16:0] product;

    // value * 171 / 512 gives the exact quotient for every value below 512
    always_ff @(posedge clk) begin
      upper_terms <= {value, 7'd0} + {value, 5'd0};
      lower_terms <= {value, 3'd0} + {value, 1'b0} + value;
    end

    assign product = upper_terms + lower_terms;
    assign quotient_next = product[16:9];
  end else begin : g_ten
    logic [19:0] upper_terms;
    logic [19:0] lower_terms;
    logic [19:0] product;

    // value * 683 / 2048 gives the exact quotient for every word index below 768
    always_ff @(posedge clk) begin
      upper_terms <= {value, 9'd0} + {value, 7'd0} + {value, 5'd0};
      lower_terms <= {value, 3'd0} + {value, 1'b0} + value;
    end

    assign product = upper_terms + lower_terms;
    assign quotient_next = product[18:11];
  end

  always_ff @(posedge clk) begin
    value_low <= value[1:0];
  end

  assign quotient_times_three = quotient_next[1:0] + {quotient_next[0], 1'b0};

  always_ff @(posedge clk) begin
    quotient <= quotient_next;
    remainder <= value_low - quotient_times_three;
  end

endmodule
