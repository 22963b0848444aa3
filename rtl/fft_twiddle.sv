module fft_twiddle #(
  parameter int WIDTH = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic              clk,
  input  logic [10:0]       index,
  output logic [DIGITS-1:0] re_negative,
  output logic [DIGITS-1:0] re_one,
  output logic [DIGITS-1:0] re_two,
  output logic [DIGITS-1:0] im_negative,
  output logic [DIGITS-1:0] im_one,
  output logic [DIGITS-1:0] im_two
);

  logic [10:0]             index_early;
  logic [10:0]             index_q;
  logic [1:0]              fold_quadrant;
  logic                    fold_swap;
  logic [8:0]              fold_index;
  logic [8:0]              folded;
  logic [WIDTH-2:0]        table_cosine;
  logic [WIDTH-2:0]        table_sine;
  logic [1:0]              entry_quadrant;
  logic                    entry_swap;
  logic [WIDTH-2:0]        entry_cosine;
  logic [WIDTH-2:0]        entry_sine;
  logic [WIDTH-2:0]        cosine;
  logic [WIDTH-2:0]        sine;
  logic                    part_swap;
  logic [WIDTH-2:0]        magnitude_re;
  logic [WIDTH-2:0]        magnitude_im;
  logic                    negate_re;
  logic                    negate_im;
  logic signed [WIDTH-1:0] signed_re;
  logic signed [WIDTH-1:0] signed_im;
  logic signed [WIDTH-1:0] twiddle_re;
  logic signed [WIDTH-1:0] twiddle_im;
  logic [DIGITS-1:0]       encoded_re_negative;
  logic [DIGITS-1:0]       encoded_re_one;
  logic [DIGITS-1:0]       encoded_re_two;
  logic [DIGITS-1:0]       encoded_im_negative;
  logic [DIGITS-1:0]       encoded_im_one;
  logic [DIGITS-1:0]       encoded_im_two;

  // seven stages, so the digits meet their butterfly at the first multiplier stage
  always_ff @(posedge clk) begin
    index_early <= index;
    index_q <= index_early;
  end

  // fold into the first octant
  assign folded = index_q[8:0] > 9'd256 ? 9'(10'd512 - {1'b0, index_q[8:0]}) : index_q[8:0];

  always_ff @(posedge clk) begin
    fold_quadrant <= index_q[10:9];
    fold_swap <= index_q[8:0] > 9'd256;
    fold_index <= folded;
  end

  fft_twiddle_rom #(.WIDTH(WIDTH)) u_rom (
    .index  (fold_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    entry_quadrant <= fold_quadrant;
    entry_swap <= fold_swap;
    entry_cosine <= table_cosine;
    entry_sine <= table_sine;
  end

  // cos and sin of the angle within its quadrant, then the quadrant's swap and signs
  assign cosine = entry_swap ? entry_sine : entry_cosine;
  assign sine = entry_swap ? entry_cosine : entry_sine;
  assign part_swap = entry_quadrant[0];

  always_ff @(posedge clk) begin
    magnitude_re <= part_swap ? sine : cosine;
    magnitude_im <= part_swap ? cosine : sine;
    negate_re <= entry_quadrant == 2'd1 || entry_quadrant == 2'd2;
    negate_im <= entry_quadrant == 2'd0 || entry_quadrant == 2'd1;
  end

  assign signed_re = negate_re ? -{1'b0, magnitude_re} : {1'b0, magnitude_re};
  assign signed_im = negate_im ? -{1'b0, magnitude_im} : {1'b0, magnitude_im};

  always_ff @(posedge clk) begin
    twiddle_re <= signed_re;
    twiddle_im <= signed_im;
  end

  // radix-4 digits for the multiplier
  fft_booth_encode #(.WIDTH(WIDTH)) u_re_encode (
    .value    (twiddle_re),
    .negative (encoded_re_negative),
    .one      (encoded_re_one),
    .two      (encoded_re_two)
  );

  fft_booth_encode #(.WIDTH(WIDTH)) u_im_encode (
    .value    (twiddle_im),
    .negative (encoded_im_negative),
    .one      (encoded_im_one),
    .two      (encoded_im_two)
  );

  always_ff @(posedge clk) begin
    re_negative <= encoded_re_negative;
    re_one <= encoded_re_one;
    re_two <= encoded_re_two;
    im_negative <= encoded_im_negative;
    im_one <= encoded_im_one;
    im_two <= encoded_im_two;
  end

endmodule
