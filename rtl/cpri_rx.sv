module cpri_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] data,
  input  logic [3:0]  k,
  output logic        in_sync,
  output logic        pair_valid,
  output logic [69:0] pair
);

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    CONFIRM = 2'd1,
    SYNC    = 2'd2
  } state_t;

  state_t      state;
  logic [11:0] position;
  logic        is_k285;
  logic        check_ok;
  logic        sync_word;
  logic        sync_entry;

  logic [31:0] block [1:15];
  logic        emitting;
  logic [2:0]  pair_index;
  logic        first_pair;
  logic        mark_pending;
  logic        block_boundary;

  logic [7:0]  hfn;
  logic [7:0]  bfn;
  logic        whole;
  logic        boundary_pending;
  logic [7:0]  boundary_bfn;

  logic [479:0] block_bits;
  logic [29:0]  slot0;
  logic [29:0]  slot1;

  // word check
  assign is_k285 = k == 4'b0001 && data[7:0] == 8'hBC;
  assign check_ok = position == 12'd0 ? is_k285 : k == 4'b0000;
  assign sync_entry = state == CONFIRM && position == 12'd0 && is_k285;
  assign sync_word = sync_entry || (state == SYNC && check_ok);

  // hyperframe sync
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      position <= 12'd0;
      in_sync <= 1'b0;
    end else begin
      position <= position + 1'b1;
      case (state)
        HUNT: begin
          if (is_k285) begin
            state <= CONFIRM;
            position <= 12'd1;
          end
        end
        CONFIRM: begin
          if (sync_entry) begin
            state <= SYNC;
            in_sync <= 1'b1;
          end else if (!check_ok && is_k285) begin
            position <= 12'd1;
          end else if (!check_ok) begin
            state <= HUNT;
          end
        end
        default: begin
          if (!check_ok) begin
            state <= HUNT;
            in_sync <= 1'b0;
          end
        end
      endcase
    end
  end

  // iq words by position, each replaced only after the pairs that need it have left
  always_ff @(posedge clk) begin
    for (int w = 1; w < 16; w++) begin
      if (position[3:0] == w[3:0]) begin
        block[w] <= data;
      end
    end
  end

  // control words
  always_ff @(posedge clk) begin
    if (rst) begin
      hfn <= 8'd0;
      bfn <= 8'd0;
    end else begin
      if (position == 12'd1024) begin
        hfn <= data[7:0];
      end
      if (position == 12'd2048) begin
        bfn <= data[7:0];
      end
    end
  end

  // whole hyperframes and the radio frame boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      whole <= 1'b0;
      boundary_pending <= 1'b0;
      boundary_bfn <= 8'd0;
    end else if (!sync_word) begin
      whole <= 1'b0;
      boundary_pending <= 1'b0;
    end else begin
      if (position == 12'd0) begin
        whole <= 1'b1;
      end
      if (position == 12'd4095) begin
        boundary_pending <= whole && hfn == 8'd149;
        boundary_bfn <= bfn + 1'b1;
      end else if (position == 12'd15) begin
        boundary_pending <= 1'b0;
      end
    end
  end

  // pair j leaves in the cycle of word j of the next basic frame
  always_ff @(posedge clk) begin
    if (rst) begin
      emitting <= 1'b0;
      pair_index <= 3'd0;
      block_boundary <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      if (sync_word && position[3:0] == 4'd15) begin
        emitting <= 1'b1;
        pair_index <= 3'd0;
        block_boundary <= boundary_pending && position[11:4] == 8'd0;
      end else if (emitting) begin
        pair_index <= pair_index + 1'b1;
        if (pair_index == 3'd7) begin
          emitting <= 1'b0;
        end
      end
      if (sync_entry) begin
        mark_pending <= 1'b1;
      end else if (emitting) begin
        mark_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int w = 1; w < 16; w++) begin
      block_bits[479 - 32 * (w - 1) -: 32] = block[w];
    end
  end

  always_comb begin
    slot0 = '0;
    slot1 = '0;
    for (int s = 0; s < 8; s++) begin
      if (pair_index == s[2:0]) begin
        slot0 = block_bits[479 - 30 * s -: 30];
        slot1 = block_bits[479 - 30 * (s + 8) -: 30];
      end
    end
  end

  assign first_pair = pair_index == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= emitting;
    end
  end

  always_ff @(posedge clk) begin
    if (emitting) begin
      pair <= {mark_pending, block_boundary && first_pair, boundary_bfn, slot0, slot1};
    end
  end

endmodule
