module top_regs (
  input  logic             clk,
  input  logic             rst,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [11:2]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             response_valid,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  input  logic             take_valid,
  input  logic [3:0]       take_carrier,
  output logic [1:0][25:0] take_section,
  output logic [15:0]      take_eaxc,
  input  logic [15:0]      symbol_header,

  input  logic [3:0]       drop_add,
  input  logic             cut_event,
  input  logic             frame_event,

  output logic             tx_enable,
  output logic [47:0]      dst_mac,
  output logic [47:0]      src_mac,
  output logic [15:0]      ethertype
);

  localparam logic [31:0] ID_VALUE = 32'h4648_0001;

  typedef enum logic [3:0] {
    KIND_UNUSED,
    KIND_ID,
    KIND_CTRL,
    KIND_COMMIT,
    KIND_DROP,
    KIND_CUT,
    KIND_FRAME,
    KIND_DST_LO,
    KIND_DST_HI,
    KIND_SRC_LO,
    KIND_SRC_HI,
    KIND_ETHERTYPE,
    KIND_EAXC,
    KIND_SECTION,
    KIND_ACTIVE
  } kind_t;

  logic [25:0] bank [2][16][2];
  logic [15:0] bank_select;
  logic [15:0] commit_pending;
  logic [15:0] eaxc [16];
  logic [15:0] drop_count;
  logic [15:0] cut_count;
  logic [31:0] frame_count;
  logic        take_read;
  logic [3:0]  take_carrier_held;
  logic        take_bank_held;
  logic        stall;

  // stage 1: decode
  logic        decode_valid;
  logic        decode_write;
  kind_t       decode_kind;
  logic [3:0]  decode_carrier;
  logic        decode_entry;
  logic        decode_bank;
  logic [31:0] decode_wdata;
  logic        decode_range_bad;
  kind_t       kind;
  logic [7:0]  section_end;

  always_comb begin
    kind = KIND_UNUSED;
    case (access_addr[11:7])
      5'h00: begin
        case (access_addr[6:2])
          5'h00: kind = KIND_ID;
          5'h01: kind = KIND_CTRL;
          5'h02: kind = KIND_COMMIT;
          5'h03: kind = KIND_DROP;
          5'h04: kind = KIND_CUT;
          5'h05: kind = KIND_FRAME;
          5'h08: kind = KIND_DST_LO;
          5'h09: kind = KIND_DST_HI;
          5'h0A: kind = KIND_SRC_LO;
          5'h0B: kind = KIND_SRC_HI;
          5'h0C: kind = KIND_ETHERTYPE;
          default: begin
            if (access_addr[6]) begin
              kind = KIND_EAXC;
            end
          end
        endcase
      end
      5'h02: kind = KIND_SECTION;
      5'h04: kind = KIND_ACTIVE;
      default: kind = KIND_UNUSED;
    endcase
  end

  assign section_end = {1'b0, access_wdata[14:8]} + {1'b0, access_wdata[6:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= access_valid || stall;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      decode_write <= access_write;
      decode_kind <= kind;
      decode_carrier <= (kind == KIND_EAXC) ? access_addr[5:2] : access_addr[6:3];
      decode_entry <= access_addr[2];
      decode_bank <= (kind == KIND_ACTIVE) ? bank_select[access_addr[6:3]] : !bank_select[access_addr[6:3]];
      decode_wdata <= access_wdata;
      decode_range_bad <= (access_wdata[14:8] > 7'd99) || (section_end > 8'd100);
    end
  end

  // stage 2: check and read
  logic        check_valid;
  logic        check_write;
  logic        check_error;
  kind_t       check_kind;
  logic [3:0]  check_carrier;
  logic        check_entry;
  logic        check_bank;
  logic [31:0] check_wdata;
  logic [31:0] check_rdata;
  logic        read_only;
  logic        error;
  logic        read_bank;
  logic [25:0] read_entry;
  logic [31:0] read_value;

  always_comb begin
    read_only = 1'b0;
    case (decode_kind)
      KIND_ID, KIND_DROP, KIND_CUT, KIND_FRAME, KIND_ACTIVE: read_only = 1'b1;
      default: read_only = 1'b0;
    endcase
  end

  assign error = (decode_kind == KIND_UNUSED)
               || (decode_write && read_only)
               || (decode_write && (decode_kind == KIND_SECTION)
                   && (commit_pending[decode_carrier] || decode_range_bad));

  // one read port serves the bank lookup of a message and the configuration reads;
  // the lookup has it in the cycle after take_valid, and a read waits that cycle
  logic [3:0]       read_carrier;
  logic [1:0][25:0] read_pair;
  logic [15:0]      read_eaxc;

  assign read_carrier = take_read ? take_carrier_held : decode_carrier;
  assign read_bank = take_read ? take_bank_held : decode_bank;
  assign read_pair[0] = bank[read_bank][read_carrier][0];
  assign read_pair[1] = bank[read_bank][read_carrier][1];
  assign read_eaxc = eaxc[read_carrier];
  assign read_entry = read_pair[decode_entry];
  assign stall = decode_valid && take_read;

  always_comb begin
    read_value = '0;
    case (decode_kind)
      KIND_ID:        read_value = ID_VALUE;
      KIND_CTRL:      read_value = {31'd0, tx_enable};
      KIND_COMMIT:    read_value = {16'd0, commit_pending};
      KIND_DROP:      read_value = {16'd0, drop_count};
      KIND_CUT:       read_value = {16'd0, cut_count};
      KIND_FRAME:     read_value = frame_count;
      KIND_DST_LO:    read_value = dst_mac[31:0];
      KIND_DST_HI:    read_value = {16'd0, dst_mac[47:32]};
      KIND_SRC_LO:    read_value = src_mac[31:0];
      KIND_SRC_HI:    read_value = {16'd0, src_mac[47:32]};
      KIND_ETHERTYPE: read_value = {16'd0, ethertype};
      KIND_EAXC:      read_value = {16'd0, read_eaxc};
      KIND_SECTION, KIND_ACTIVE: begin
        read_value = {read_entry[25:14], 5'd0, read_entry[13:7], 1'b0, read_entry[6:0]};
      end
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= decode_valid && !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid && !stall) begin
      check_write <= decode_write;
      check_error <= error;
      check_kind <= decode_kind;
      check_carrier <= decode_carrier;
      check_entry <= decode_entry;
      check_bank <= !bank_select[decode_carrier];
      check_wdata <= decode_wdata;
      check_rdata <= (decode_write || error) ? 32'd0 : read_value;
    end
  end

  // stage 3: write and respond
  logic store;

  assign store = check_valid && check_write && !check_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      response_rdata <= check_rdata;
      response_error <= check_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_enable <= 1'b0;
      dst_mac <= '0;
      src_mac <= '0;
      ethertype <= 16'hAEFE;
    end else if (store) begin
      case (check_kind)
        KIND_CTRL:      tx_enable <= check_wdata[0];
        KIND_DST_LO:    dst_mac[31:0] <= check_wdata;
        KIND_DST_HI:    dst_mac[47:32] <= check_wdata[15:0];
        KIND_SRC_LO:    src_mac[31:0] <= check_wdata;
        KIND_SRC_HI:    src_mac[47:32] <= check_wdata[15:0];
        KIND_ETHERTYPE: ethertype <= check_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        eaxc[c] <= 16'(c);
      end else if (store && (check_kind == KIND_EAXC) && (check_carrier == 4'(c))) begin
        eaxc[c] <= check_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 16; c++) begin
        for (int s = 0; s < 2; s++) begin
          if (rst) begin
            bank[b][c][s] <= '0;
          end else if (store && (check_kind == KIND_SECTION) && (check_carrier == 4'(c))
                       && (check_entry == 1'(s)) && (check_bank == 1'(b))) begin
            bank[b][c][s] <= {check_wdata[31:20], check_wdata[14:8], check_wdata[6:0]};
          end
        end
      end
    end
  end

  // silent carriers
  logic [16:0] quiet_cycles [16];
  logic [15:0] silent;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        quiet_cycles[c] <= '1;
      end else if (symbol_header[c]) begin
        quiet_cycles[c] <= '0;
      end else if (!silent[c]) begin
        quiet_cycles[c] <= quiet_cycles[c] + 17'd1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      silent[c] = &quiet_cycles[c];
    end
  end

  // commit and bank swap
  logic [15:0] take_onehot;
  logic [15:0] swap;
  logic [15:0] commit_set;

  assign take_onehot = take_valid ? (16'd1 << take_carrier) : 16'd0;
  // a bank is read only in the cycle after a take, so a silent carrier may swap in any cycle
  assign swap = (take_onehot | silent) & commit_pending;
  assign commit_set = (store && (check_kind == KIND_COMMIT)) ? check_wdata[15:0] : 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= '0;
      bank_select <= '0;
    end else begin
      commit_pending <= (commit_pending & ~swap) | commit_set;
      bank_select <= bank_select ^ swap;
    end
  end

  // active bank of the carrier taken, one cycle after the swap
  always_ff @(posedge clk) begin
    if (rst) begin
      take_read <= 1'b0;
    end else begin
      take_read <= take_valid;
    end
  end

  // the bank after any swap at this take
  always_ff @(posedge clk) begin
    if (take_valid) begin
      take_carrier_held <= take_carrier;
      take_bank_held <= bank_select[take_carrier] ^ commit_pending[take_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      take_section <= read_pair;
      take_eaxc <= read_eaxc;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
      cut_count <= '0;
      frame_count <= '0;
    end else begin
      drop_count <= drop_count + 16'(drop_add);
      cut_count <= cut_count + 16'(cut_event);
      frame_count <= frame_count + 32'(frame_event);
    end
  end

endmodule
