module fft_compress #(
  parameter int WIDTH = 34,
  parameter int INPUTS = 18,
  parameter int OUTPUTS = 4
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // rows left after a number of levels of 3:2 carry-save adders
  function automatic int remaining(input int count, input int levels);
    int rows_left;
    rows_left = count;
    for (int level = 0; level < levels; level++) begin
      rows_left = 2 * (rows_left / 3) + rows_left % 3;
    end
    return rows_left;
  endfunction

  function automatic int depth(input int count, input int target);
    int levels;
    levels = 0;
    while (remaining(count, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth(INPUTS, OUTPUTS);
  localparam int FINAL = remaining(INPUTS, LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = remaining(INPUTS, level);

    logic [WIDTH-1:0] level_rows [COUNT];

    if (level == 0) begin : g_input
      for (genvar i = 0; i < INPUTS; i++) begin : g_row
        assign level_rows[i] = rows[i];
      end
    end else begin : g_adders
      localparam int ABOVE = remaining(INPUTS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = g_level[level-1].level_rows[3*group];
        assign y = g_level[level-1].level_rows[3*group+1];
        assign z = g_level[level-1].level_rows[3*group+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign level_rows[2*group] = x ^ y ^ z;
        assign level_rows[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign level_rows[2*GROUPS+rest] = g_level[level-1].level_rows[3*GROUPS+rest];
      end
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    if (o < FINAL) begin : g_row
      assign reduced[o] = g_level[LEVELS].level_rows[o];
    end else begin : g_zero
      assign reduced[o] = '0;
    end
  end

endmodule
