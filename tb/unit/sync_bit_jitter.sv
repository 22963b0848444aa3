module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] taken;
  logic [WIDTH-1:0] previous;
  bit               late = 1'b0;
  integer           state;
  integer           seed;
  string            path;

  // one random stream for each instance
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    path = $sformatf("%m");
    state = seed;
    for (int i = 0; i < path.len(); i++)
      state = state * 31 + path[i];
  end

  // Each changed bit is taken on the next edge or, at random, one edge later.
  // A late change also holds back every later change of the word until that
  // edge, as a wire shorter than one source period would, so a Gray pointer
  // still shows only values that it passed through.
  always @(d) begin
    bit held;
    held = late;
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== previous[i]) begin
        if (held || $random(state) & 1)
          late = 1'b1;
        else
          taken[i] = d[i];
      end
    previous = d;
  end

  always @(posedge clk) begin
    meta <= taken;
    q <= meta;
    taken = d;
    late = 1'b0;
  end

endmodule
