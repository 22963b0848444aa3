module sym_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_valid,
  input  logic [18:0] frame_idx,
  input  logic [7:0]  frame_fid,
  input  logic        result_valid,
  input  logic [13:0] result_power,
  input  logic        result_pass,
  input  logic [2:0]  kp,
  input  logic [3:0]  ki,
  input  logic [6:0]  backoff,
  input  logic [11:0] gain,
  output logic        locked,
  output logic        place_valid,
  output logic [15:0] place_start,
  output logic [34:0] place_tag
);

  typedef enum logic [3:0] {
    IDLE       = 4'd0,
    ACQ_OFFSET = 4'd1,
    ACQ_SF     = 4'd2,
    ACQ_SLOT   = 4'd3,
    ACQ_HALF   = 4'd4,
    ACQ_SYMBOL = 4'd5,
    ACQ_FIRST  = 4'd6,
    ACQ_AHEAD  = 4'd7,
    ACQ_CHECK  = 4'd8,
    UPD_ERROR  = 4'd9,
    UPD_TERMS  = 4'd10,
    UPD_GAIN   = 4'd11,
    UPD_STEP   = 4'd12,
    UPD_TIME   = 4'd13,
    UPD_ROUND  = 4'd14,
    UPD_SPAN   = 4'd15
  } step_t;

  step_t       step;
  logic        tracking;
  logic        span_open;

  // sample count of the last result
  logic [15:0] n;
  logic [15:0] n_now;
  logic        mature;

  // peak of the open span
  logic [15:0] span_end;
  logic [15:0] best_n;
  logic [13:0] best_power;
  logic        best_pass;
  logic [18:0] best_idx;
  logic [7:0]  best_fid;

  // loop state
  logic [23:0] t_pred;
  logic [15:0] t_int;
  logic signed [11:0] f_int;
  logic [7:0]  tag_fid;
  logic [3:0]  tag_sf;
  logic [3:0]  tag_sym;
  logic        last_sym;
  logic        last_sf;
  logic [1:0]  good;
  logic [3:0]  lost;
  logic [15:0] track_start;

  // acquisition arithmetic
  logic signed [19:0] offset;
  logic [18:0] v;
  logic [18:0] w;
  logic [13:0] w_slot;
  logic [3:0]  sf;
  logic        half;
  logic [2:0]  j;
  logic        ahead;

  // update arithmetic
  logic signed [6:0]  e;
  logic signed [14:0] e_scaled;
  logic signed [13:0] term_i;
  logic signed [14:0] term_p;
  logic signed [13:0] f_sum;
  logic signed [14:0] prop;
  logic [23:0] step_length;
  logic        measured;
  logic        place;
  logic        unlock;
  logic [3:0]  sym_k;
  logic [3:0]  next_sym;
  logic [3:0]  next_sf;
  logic [7:0]  next_fid;
  logic [11:0] next_length;

  assign n_now = n + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      n <= 16'hFFFF;
      mature <= 1'b0;
    end else if (result_valid) begin
      n <= n_now;
      if (n_now == 16'd2191) begin
        mature <= 1'b1;
      end
    end
  end

  // tag after the current one; tag_sym runs 0 to 13 and tag_sf 0 to 9, so the bits
  // that are set in 13 and in 9 mark the last value without the other bits
  assign last_sym = tag_sym[3] && tag_sym[2] && tag_sym[0];
  assign last_sf = tag_sf[3] && tag_sf[0];

  always_comb begin
    next_sym = last_sym ? 4'd0 : tag_sym + 1'b1;
    next_sf = tag_sf;
    next_fid = tag_fid;
    if (last_sym) begin
      next_sf = last_sf ? 4'd0 : tag_sf + 1'b1;
      if (last_sf) begin
        next_fid = tag_fid + 1'b1;
      end
    end
    next_length = next_sym == 4'd0 || next_sym == 4'd7 ? 12'd2208 : 12'd2192;
    sym_k = tag_sym >= 4'd7 ? tag_sym - 4'd7 : tag_sym;
  end

  // predicted last sample as an integer, one cycle behind t_pred
  always_ff @(posedge clk) begin
    t_int <= 16'((t_pred + 24'd128) >> 8);
  end

  // the prediction has no fraction during acquisition
  assign ahead = $signed(n + 16'd32 - t_pred[23:8]) >= 0;

  assign offset = $signed({1'b0, best_idx}) - 20'sd1111;
  assign e_scaled = {e, 8'd0};
  assign f_sum = 14'(f_int) + term_i;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= IDLE;
      tracking <= 1'b0;
      span_open <= 1'b0;
      locked <= 1'b0;
      good <= 2'd0;
      lost <= 4'd0;
      f_int <= '0;
      t_pred <= '0;
      place_valid <= 1'b0;
    end else begin
      place_valid <= 1'b0;
      case (step)
        IDLE: begin
          // acquisition spans of 2,192 samples
          if (result_valid && !tracking) begin
            if (!span_open) begin
              if (frame_valid && (mature || n_now == 16'd2191)) begin
                span_open <= 1'b1;
                span_end <= n_now + 16'd2191;
                best_n <= n_now;
                best_power <= result_power;
                best_pass <= result_pass;
                best_idx <= frame_idx;
                best_fid <= frame_fid;
              end
            end else begin
              if (result_power > best_power) begin
                best_n <= n_now;
                best_power <= result_power;
                best_pass <= result_pass;
                best_idx <= frame_idx;
                best_fid <= frame_fid;
              end
              if (n_now == span_end) begin
                step <= ACQ_OFFSET;
              end
            end
          end

          // tracking spans from Ti - 32 to Ti + 32
          if (result_valid && tracking) begin
            if (n_now == track_start) begin
              span_open <= 1'b1;
              best_n <= n_now;
              best_power <= result_power;
              best_pass <= result_pass;
            end else if (span_open && result_power > best_power) begin
              best_n <= n_now;
              best_power <= result_power;
              best_pass <= result_pass;
            end
            if (span_open && n_now == span_end) begin
              span_open <= 1'b0;
              step <= UPD_ERROR;
            end
          end
        end

        // acquisition, position of the peak in its frame
        ACQ_OFFSET: begin
          v <= offset < 0 ? 19'(best_idx + 19'd306089) : 19'(offset);
          tag_fid <= offset < 0 ? best_fid - 1'b1 : best_fid;
          step <= ACQ_SF;
        end
        ACQ_SF: begin
          sf <= subframe_of(v);
          step <= ACQ_SLOT;
        end
        ACQ_SLOT: begin
          w <= v - subframe_start(sf);
          step <= ACQ_HALF;
        end
        ACQ_HALF: begin
          half <= w >= 19'd15360;
          w_slot <= 14'(w >= 19'd15360 ? w - 19'd15360 : w);
          step <= ACQ_SYMBOL;
        end
        ACQ_SYMBOL: begin
          j <= symbol_of(w_slot);
          step <= ACQ_FIRST;
        end
        ACQ_FIRST: begin
          if (!best_pass || j == 3'd0) begin
            span_open <= 1'b0;
            step <= IDLE;
          end else begin
            tag_sf <= sf;
            tag_sym <= half ? 4'd7 + 4'(j) : 4'(j);
            step <= ACQ_AHEAD;
          end
        end
        ACQ_AHEAD: begin
          // the first pass moves from the symbol ending at the peak to the next one
          tag_fid <= next_fid;
          tag_sf <= next_sf;
          tag_sym <= next_sym;
          t_pred <= tracking ? t_pred + {4'd0, next_length, 8'd0} : {best_n + 16'(next_length), 8'd0};
          tracking <= 1'b1;
          f_int <= '0;
          good <= 2'd0;
          lost <= 4'd0;
          step <= ACQ_CHECK;
        end
        ACQ_CHECK: begin
          if (ahead) begin
            step <= ACQ_AHEAD;
          end else begin
            span_open <= 1'b0;
            track_start <= t_pred[23:8] - 16'd32;
            span_end <= t_pred[23:8] + 16'd32;
            step <= IDLE;
          end
        end

        // tracking update
        UPD_ERROR: begin
          e <= 7'(best_n - t_int);
          step <= UPD_TERMS;
        end
        UPD_TERMS: begin
          measured <= sym_k != 4'd0 && best_pass;
          term_i <= 14'(e_scaled >>> (5'(ki) + 5'd1));
          term_p <= e_scaled >>> (4'(kp) + 4'd1);
          step <= UPD_GAIN;
        end
        UPD_GAIN: begin
          if (measured) begin
            f_int <= clamp(f_sum);
            prop <= term_p;
          end else begin
            prop <= '0;
          end
          unlock <= 1'b0;
          place <= locked;
          // an acquisition on a false peak must not stay unlocked for good
          if (!locked && sym_k != 4'd0) begin
            if (measured && e <= 7'sd4 && e >= -7'sd4) begin
              good <= good + 1'b1;
              lost <= 4'd0;
              if (good == 2'd1) begin
                locked <= 1'b1;
                place <= 1'b1;
              end
            end else begin
              if (measured) begin
                good <= 2'd0;
              end
              lost <= lost + 1'b1;
              if (lost == 4'd7) begin
                unlock <= 1'b1;
              end
            end
          end
          if (measured && locked) begin
            if (e > 7'sd16 || e < -7'sd16) begin
              lost <= lost + 1'b1;
              if (lost == 4'd7) begin
                unlock <= 1'b1;
                place <= 1'b0;
                locked <= 1'b0;
              end
            end else begin
              lost <= 4'd0;
            end
          end
          step <= UPD_STEP;
        end
        UPD_STEP: begin
          step_length <= {4'd0, next_length, 8'd0} + 24'(f_int) + 24'(prop);
          tag_fid <= next_fid;
          tag_sf <= next_sf;
          tag_sym <= next_sym;
          step <= UPD_TIME;
        end
        UPD_TIME: begin
          t_pred <= t_pred + step_length;
          step <= UPD_ROUND;
        end
        UPD_ROUND: begin
          step <= UPD_SPAN;
        end
        default: begin
          if (unlock) begin
            tracking <= 1'b0;
          end else begin
            track_start <= t_int - 16'd32;
            span_end <= t_int + 16'd32;
          end
          place_valid <= place;
          step <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == UPD_SPAN) begin
      place_start <= t_int - 16'(backoff) - 16'd2047;
      place_tag <= {tag_fid, tag_sf, tag_sym, backoff, gain};
    end
  end

  // The checks hold once the first reset has held for its minimum length.
  logic checks_armed;
  check_arm #(.CYCLES(8)) u_check_arm (.clk(clk), .rst(rst), .armed(checks_armed));

  // results of a carrier are further apart than the longest step sequence
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && result_valid) begin
      assert (step == IDLE);
    end
  end

  // the last-value decodes above rely on these ranges once a tag is loaded
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!tracking || (tag_sym <= 4'd13 && tag_sf <= 4'd9));
    end
  end

  function automatic logic signed [11:0] clamp(input logic signed [13:0] value);
    if (value[13:11] != 3'b000 && value[13:11] != 3'b111) begin
      return value[13] ? -12'sd2048 : 12'sd2047;
    end
    return 12'(value);
  endfunction

  // thermometer of the subframe starts, read as a count
  function automatic logic [3:0] subframe_of(input logic [18:0] value);
    logic [9:1] above;
    for (int s = 1; s < 10; s++) begin
      above[s] = value >= 19'(s * 30720);
    end
    return {above[8],
            above[4] && !above[8],
            (above[2] && !above[4]) || (above[6] && !above[8]),
            (above[1] && !above[2]) || (above[3] && !above[4]) || (above[5] && !above[6])
              || (above[7] && !above[8]) || above[9]};
  endfunction

  function automatic logic [18:0] subframe_start(input logic [3:0] subframe);
    return {subframe, 15'd0} - {4'd0, subframe, 11'd0};
  endfunction

  function automatic logic [2:0] symbol_of(input logic [13:0] value);
    logic [6:1] above;
    for (int s = 1; s < 7; s++) begin
      above[s] = value >= 14'(s * 2192);
    end
    return {above[4],
            (above[2] && !above[4]) || above[6],
            (above[1] && !above[2]) || (above[3] && !above[4]) || (above[5] && !above[6])};
  endfunction

endmodule
