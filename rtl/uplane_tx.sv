module uplane_tx (
  input  logic              clk,
  input  logic              rst,

  input  logic [15:0]       symbol_header,
  input  logic [15:0]       symbol_done,
  input  logic [15:0][15:0] symbol_tag,

  output logic [7:0]        read_request,
  output logic [7:0]        read_row,
  input  logic [7:0]        read_grant,
  input  logic [7:0][239:0] read_data,

  output logic              take_valid,
  output logic [3:0]        take_carrier,
  input  logic [1:0][25:0]  take_section,
  input  logic [15:0]       take_eaxc,
  input  logic              tx_enable,
  input  logic [47:0]       dst_mac,
  input  logic [47:0]       src_mac,
  input  logic [15:0]       ethertype,
  output logic [3:0]        drop_add,
  output logic              cut_event,
  output logic              frame_event,

  input  logic              egress_hold,
  input  logic              egress_full,
  output logic              egress_write,
  output logic [74:0]       egress_data
);

  localparam logic [7:0] CARRIER_ROWS = 8'd120;
  localparam int LOOKUP_LAST = 6;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    SEND,
    FINISH,
    ABORT
  } state_t;

  typedef enum logic [1:0] {
    PART_HEADER,
    PART_SECTION,
    PART_PRB
  } part_t;

  state_t state;

  // completed symbols in completion order
  logic [15:0] queued;
  logic [15:0] head;
  logic [15:0] take_onehot;
  logic        take;

  symbol_queue u_queue (
    .clk    (clk),
    .rst    (rst),
    .insert (symbol_done),
    .remove (take_onehot | symbol_header),
    .queued (queued),
    .head   (head)
  );

  assign take = (state == IDLE) && !egress_hold && ((head & queued & ~symbol_header) != 16'd0);
  assign take_onehot = take ? head : 16'd0;

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int c = 0; c < 16; c++) begin
      if (onehot[c]) begin
        encode = encode | 4'(c);
      end
    end
  endfunction

  function automatic logic [15:0] select_tag(input logic [15:0] onehot, input logic [15:0][15:0] tags);
    select_tag = '0;
    for (int c = 0; c < 16; c++) begin
      select_tag = select_tag | (tags[c] & {16{onehot[c]}});
    end
  endfunction

  // message being built
  logic [15:0]      message_onehot;
  logic [3:0]       message_carrier;
  logic [7:0]       message_lane;
  logic [15:0]      message_tag;
  logic [7:0]       message_seq;
  logic [15:0]      message_eaxc;
  logic [15:0]      payload_size;
  logic [2:0]       lookup_step;
  logic [7:0]       seq [16];
  logic [1:0][11:0] section_id;
  logic [1:0][6:0]  section_start;
  logic [1:0][6:0]  section_count;
  logic [1:0]       section_enabled;
  logic [1:0][14:0] quotient_high;
  logic [1:0][14:0] quotient_low;
  logic [1:0][9:0]  count_seven;
  logic [1:0][4:0]  quotient;
  logic [1:0][11:0] section_size;
  logic [1:0][6:0]  section_row;
  logic [1:0][2:0]  section_rem;
  logic             send;
  logic             start;
  logic             reading;
  logic             reader_active;
  logic             abort_message;
  logic             cut;
  logic             frame_pushed;
  logic             push;

  assign take_carrier = message_carrier;
  assign reading = (state == LOOKUP) || reader_active;
  assign abort_message = reading && ((symbol_header & message_onehot) != 16'd0);
  assign cut = egress_hold && ((state == SEND) || (state == FINISH) || (state == ABORT));
  assign send = tx_enable && (section_enabled != 2'b00);
  assign start = (state == LOOKUP) && (lookup_step == 3'(LOOKUP_LAST)) && send && !egress_hold && !abort_message;

  always_ff @(posedge clk) begin
    if (take) begin
      message_onehot <= head;
      message_carrier <= encode(head);
      message_tag <= select_tag(head, symbol_tag);
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      message_lane[l] = message_onehot[2 * l] || message_onehot[2 * l + 1];
    end
  end

  // the commit is applied while take_valid is high, and the bank arrives two cycles later
  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      case (lookup_step)
        3'd0: begin
          message_seq <= seq[message_carrier];
        end
        3'd2: begin
          {section_id[0], section_start[0], section_count[0]} <= take_section[0];
          {section_id[1], section_start[1], section_count[1]} <= take_section[1];
          message_eaxc <= take_eaxc;
        end
        3'd3: begin
          for (int s = 0; s < 2; s++) begin
            section_enabled[s] <= section_count[s] != 7'd0;
            count_seven[s] <= ({3'd0, section_count[s]} << 3) - {3'd0, section_count[s]};
            quotient_high[s] <= ({8'd0, section_start[s]} << 7) + ({8'd0, section_start[s]} << 6);
            quotient_low[s] <= ({8'd0, section_start[s]} << 3) + ({8'd0, section_start[s]} << 2);
          end
        end
        3'd4: begin
          // start / 5 as (start * 205) >> 10, exact for start up to 99
          for (int s = 0; s < 2; s++) begin
            quotient[s] <= 5'((quotient_high[s] + quotient_low[s] + {8'd0, section_start[s]}) >> 10);
            section_size[s] <= section_enabled[s] ? {count_seven[s] + 10'd1, 2'b10} : 12'd0;
          end
        end
        3'd5: begin
          // PRB b starts in row b + b / 5 at bin 2 * (b mod 5)
          for (int s = 0; s < 2; s++) begin
            section_row[s] <= section_start[s] + {2'd0, quotient[s]};
            section_rem[s] <= 3'(section_start[s] - {2'd0, quotient[s]} - {quotient[s], 2'd0});
          end
          payload_size <= 16'd8 + {4'd0, section_size[0]} + {4'd0, section_size[1]};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        seq[c] <= '0;
      end else if (start && (message_carrier == 4'(c))) begin
        seq[c] <= message_seq + 8'd1;
      end
    end
  end

  // PRB reads, two rows a PRB
  logic       request;
  logic       phase_b;
  logic       reader_section;
  logic [6:0] reader_left;
  logic [7:0] reader_row;
  logic [2:0] reader_rem;
  logic [1:0] inflight;
  logic       granted;
  logic [7:0] row_base;
  logic       first_section;
  logic       flush;
  logic       pop;

  assign row_base = message_carrier[0] ? CARRIER_ROWS : 8'd0;
  assign first_section = !section_enabled[0];
  assign granted = request && ((read_grant & message_lane) != 8'd0);
  assign read_request = request ? message_lane : 8'd0;
  assign read_row = reader_row;
  assign flush = cut || abort_message;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      reader_active <= 1'b0;
      request <= 1'b0;
      phase_b <= 1'b0;
    end else if (start) begin
      reader_active <= 1'b1;
      request <= 1'b0;
      phase_b <= 1'b0;
      reader_section <= first_section;
      reader_left <= section_count[first_section];
      reader_row <= row_base + {1'b0, section_row[first_section]};
      reader_rem <= section_rem[first_section];
    end else if (reader_active) begin
      if (granted && !phase_b) begin
        phase_b <= 1'b1;
        reader_row <= reader_row + 8'd1;
      end else if (granted) begin
        phase_b <= 1'b0;
        request <= 1'b0;
        if (reader_left != 7'd1) begin
          reader_left <= reader_left - 7'd1;
          reader_row <= (reader_rem == 3'd4) ? reader_row + 8'd1 : reader_row;
          reader_rem <= (reader_rem == 3'd4) ? 3'd0 : reader_rem + 3'd1;
        end else if (!reader_section && section_enabled[1]) begin
          reader_section <= 1'b1;
          reader_left <= section_count[1];
          reader_row <= row_base + {1'b0, section_row[1]};
          reader_rem <= section_rem[1];
        end else begin
          reader_active <= 1'b0;
        end
      end else if (!request && !phase_b && (inflight != 2'd2)) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 2'(granted && !phase_b) - 2'(pop);
    end
  end

  // row capture from the lane's bin buffer
  logic         capture_valid;
  logic         capture_b;
  logic [2:0]   capture_rem;
  logic [239:0] capture_data;
  logic [239:0] row_a;
  logic [239:0] row_b;
  logic         compress_valid;
  logic [2:0]   compress_rem;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      capture_valid <= 1'b0;
      compress_valid <= 1'b0;
    end else begin
      capture_valid <= granted;
      compress_valid <= capture_valid && capture_b;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      capture_b <= phase_b;
      capture_rem <= reader_rem;
    end
  end

  always_comb begin
    capture_data = '0;
    for (int l = 0; l < 8; l++) begin
      capture_data = capture_data | (read_data[l] & {240{message_lane[l]}});
    end
  end

  // row_b and the offset are used only in the cycle after their capture, so they load freely
  always_ff @(posedge clk) begin
    if (capture_valid && !capture_b) begin
      row_a <= capture_data;
    end
    row_b <= capture_data;
    compress_rem <= capture_rem;
  end

  logic         prb_valid;
  logic [223:0] prb_data;

  bfp_compress u_compress (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .in_valid  (compress_valid),
    .row_a     (row_a),
    .row_b     (row_b),
    .offset    (compress_rem),
    .out_valid (prb_valid),
    .out_prb   (prb_data)
  );

  // compressed PRBs waiting for the emitter
  logic [223:0] prb_entry [2];
  logic         entry_write;
  logic         entry_read;
  logic [1:0]   entry_count;

  always_ff @(posedge clk) begin
    if (prb_valid) begin
      prb_entry[entry_write] <= prb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      entry_count <= '0;
    end else begin
      if (prb_valid) begin
        entry_write <= !entry_write;
      end
      if (pop) begin
        entry_read <= !entry_read;
      end
      entry_count <= entry_count + 2'(prb_valid) - 2'(pop);
    end
  end

  // message bytes in 16-bit units
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;
  logic        beat_sof;
  logic        advance;
  part_t       part;
  logic [1:0]  step;
  logic        emit_section;
  logic [6:0]  emit_left;
  logic [159:0] serial;
  logic        chunk_valid;
  logic [63:0] chunk_data;
  logic [2:0]  chunk_halves;
  logic        chunk_last;
  logic [7:0]  header_byte [32];
  logic [7:0]  section_byte [8];
  logic        last_section;

  assign advance = !beat_valid || !egress_full;
  assign push = beat_valid && !egress_full;
  assign pop = (state == SEND) && advance && (part == PART_PRB) && (step == 2'd0) && (entry_count != 2'd0);
  assign last_section = emit_section || !section_enabled[1];

  always_comb begin
    header_byte[0] = dst_mac[47:40];
    header_byte[1] = dst_mac[39:32];
    header_byte[2] = dst_mac[31:24];
    header_byte[3] = dst_mac[23:16];
    header_byte[4] = dst_mac[15:8];
    header_byte[5] = dst_mac[7:0];
    header_byte[6] = src_mac[47:40];
    header_byte[7] = src_mac[39:32];
    header_byte[8] = src_mac[31:24];
    header_byte[9] = src_mac[23:16];
    header_byte[10] = src_mac[15:8];
    header_byte[11] = src_mac[7:0];
    header_byte[12] = ethertype[15:8];
    header_byte[13] = ethertype[7:0];
    header_byte[14] = 8'h10;
    header_byte[15] = 8'h00;
    header_byte[16] = payload_size[15:8];
    header_byte[17] = payload_size[7:0];
    header_byte[18] = message_eaxc[15:8];
    header_byte[19] = message_eaxc[7:0];
    header_byte[20] = message_seq;
    header_byte[21] = 8'h80;
    header_byte[22] = 8'h90;
    header_byte[23] = message_tag[15:8];
    header_byte[24] = {message_tag[7:4], 4'h0};
    header_byte[25] = {4'h0, message_tag[3:0]};
    for (int b = 26; b < 32; b++) begin
      header_byte[b] = 8'h00;
    end
  end

  logic [11:0] emit_id;

  assign emit_id = section_id[emit_section];

  always_comb begin
    section_byte[0] = emit_id[11:4];
    section_byte[1] = {emit_id[3:0], 4'h0};
    section_byte[2] = {1'b0, section_start[emit_section]};
    section_byte[3] = {1'b0, section_count[emit_section]};
    section_byte[4] = 8'h91;
    section_byte[5] = 8'h00;
    section_byte[6] = 8'h00;
    section_byte[7] = 8'h00;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      chunk_valid <= 1'b0;
      part <= PART_HEADER;
      step <= '0;
    end else if (start) begin
      chunk_valid <= 1'b0;
      part <= PART_HEADER;
      step <= '0;
    end else if (advance) begin
      chunk_valid <= 1'b0;
      chunk_last <= 1'b0;
      if (state == SEND) begin
        case (part)
          PART_HEADER: begin
            chunk_valid <= 1'b1;
            for (int b = 0; b < 8; b++) begin
              chunk_data[8 * b +: 8] <= header_byte[8 * step + b];
            end
            chunk_halves <= (step == 2'd3) ? 3'd1 : 3'd4;
            step <= step + 2'd1;
            if (step == 2'd3) begin
              part <= PART_SECTION;
              emit_section <= first_section;
            end
          end
          PART_SECTION: begin
            chunk_valid <= 1'b1;
            for (int b = 0; b < 8; b++) begin
              chunk_data[8 * b +: 8] <= section_byte[b];
            end
            chunk_halves <= 3'd3;
            part <= PART_PRB;
            step <= '0;
            emit_left <= section_count[emit_section];
          end
          default: begin
            if (step == 2'd0) begin
              if (entry_count != 2'd0) begin
                chunk_valid <= 1'b1;
                chunk_data <= prb_entry[entry_read][63:0];
                chunk_halves <= 3'd4;
                serial <= prb_entry[entry_read][223:64];
                step <= 2'd1;
              end
            end else if (step != 2'd3) begin
              chunk_valid <= 1'b1;
              chunk_data <= serial[63:0];
              chunk_halves <= 3'd4;
              serial <= serial >> 64;
              step <= step + 2'd1;
            end else begin
              chunk_valid <= 1'b1;
              chunk_data <= {32'd0, serial[31:0]};
              chunk_halves <= 3'd2;
              chunk_last <= (emit_left == 7'd1) && last_section;
              step <= 2'd0;
              emit_left <= emit_left - 7'd1;
              if ((emit_left == 7'd1) && !last_section) begin
                part <= PART_SECTION;
                emit_section <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  byte_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .start        (start),
    .flush        (cut),
    .abort        (abort_message && (state == SEND) && !cut),
    .abort_sof    (!(frame_pushed || push)),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_halves (chunk_halves),
    .chunk_last   (chunk_last),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .beat_sof     (beat_sof)
  );

  assign egress_write = beat_valid;
  assign egress_data = {beat_sof, beat_user, beat_last, beat_keep, beat_data};

  // message control
  logic emitted_last;

  assign emitted_last = (state == SEND) && advance && (part == PART_PRB) && (step == 2'd3)
                      && (emit_left == 7'd1) && last_section;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      lookup_step <= '0;
      take_valid <= 1'b0;
      frame_pushed <= 1'b0;
    end else begin
      take_valid <= take;
      if (push) begin
        frame_pushed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= LOOKUP;
            lookup_step <= '0;
          end
        end
        LOOKUP: begin
          if (abort_message) begin
            state <= IDLE;
          end else if (lookup_step != 3'(LOOKUP_LAST)) begin
            lookup_step <= lookup_step + 3'd1;
          end else if (!send) begin
            state <= IDLE;
          end else if (start) begin
            state <= SEND;
            frame_pushed <= 1'b0;
          end
        end
        SEND: begin
          if (cut) begin
            state <= IDLE;
          end else if (abort_message) begin
            state <= ABORT;
          end else if (emitted_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (cut || (push && beat_last)) begin
            state <= IDLE;
          end
        end
        ABORT: begin
          if (cut || push) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // events for the counters
  logic [15:0] drop_vector;
  logic [3:0]  drop_total;

  always_comb begin
    drop_total = '0;
    for (int c = 0; c < 16; c++) begin
      drop_total = drop_total + 4'(drop_vector[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_vector <= '0;
      drop_add <= '0;
      cut_event <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      drop_vector <= symbol_header & (queued | (reading ? message_onehot : 16'd0));
      drop_add <= drop_total;
      cut_event <= cut;
      frame_event <= start;
    end
  end

endmodule
