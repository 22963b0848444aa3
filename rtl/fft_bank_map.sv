module fft_bank_map (
  input  logic       carrier,
  input  logic       enable,
  input  logic [7:0] base_row,
  input  logic [1:0] base_bank,
  input  logic [7:0] offset_row,
  input  logic [1:0] offset_bank,
  output logic [7:0] row,
  output logic [5:0] select
);

  logic [2:0] bank_sum;
  logic       carry;
  logic [1:0] bank;
  logic [2:0] index;

  assign bank_sum = base_bank + offset_bank;
  assign carry = bank_sum >= 3'd3;
  assign bank = carry ? bank_sum[1:0] - 2'd3 : bank_sum[1:0];
  assign row = base_row + offset_row + carry;
  assign index = carrier ? 3'd3 + bank : {1'b0, bank};

  always_comb begin
    select = '0;
    if (enable) begin
      select[index] = 1'b1;
    end
  end

endmodule
