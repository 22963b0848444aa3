module symbol_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] insert,
  input  logic [15:0] remove,
  output logic [15:0] queued,
  output logic [15:0] head
);

  // age order as one bit a pair, where bit (i, j) with i < j is set when i is older
  function automatic int pair(input int i, input int j);
    pair = i * 15 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  logic [119:0] older;
  logic [15:0]  oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
    end else begin
      queued <= (queued & ~remove) | insert;
    end
  end

  // symbols completed in the same cycle are ordered by carrier number
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (j > i) begin
          if (insert[i] && insert[j]) begin
            older[pair(i, j)] <= 1'b1;
          end else if (insert[i]) begin
            older[pair(i, j)] <= 1'b0;
          end else if (insert[j]) begin
            older[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      oldest[i] = queued[i];
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          if (queued[j] && older[pair(j, i)]) begin
            oldest[i] = 1'b0;
          end
        end else if (j > i) begin
          if (queued[j] && !older[pair(i, j)]) begin
            oldest[i] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      head <= oldest;
    end
  end

endmodule
