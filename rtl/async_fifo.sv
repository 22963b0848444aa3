module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_hold,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_peer_cleared,
  input  logic             rd_clk,
  input  logic             rd_hold,
  input  logic             rd_clear,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_peer_cleared
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR:0]    wr_bin;
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    wr_bin_next;
  logic [ADDR:0]    rd_gray_sync;
  logic [ADDR:0]    rd_bin;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_bin_next;
  logic [ADDR:0]    wr_gray_sync;
  logic             rd_empty;
  logic             rd_load;

  // write side
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_full = wr_gray == {~rd_gray_sync[ADDR:ADDR-1], rd_gray_sync[ADDR-2:0]};
  assign wr_peer_cleared = rd_gray_sync == '0;

  // a held write side keeps its pointer until it may clear it
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (!wr_hold && wr_en && !wr_full) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_hold && wr_en && !wr_full) begin
      mem[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  sync_bit #(.WIDTH(ADDR + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // read side
  sync_bit #(.WIDTH(ADDR + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_load = !rd_hold && !rd_empty && (!rd_valid || rd_ready);
  assign rd_peer_cleared = wr_gray_sync == '0;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_load) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // words are taken only once the synchronized write pointer covers them
  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= mem[rd_bin[ADDR-1:0]];
    end
  end

endmodule
