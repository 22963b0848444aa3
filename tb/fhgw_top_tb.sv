`timescale 1ns/1ps

module fhgw_top_tb;

  typedef byte unsigned bytes_t [$];

  localparam int LANES = 8;
  localparam int CARRIERS = 16;
  localparam int BINS = 1200;
  localparam int CPRI_WORDS_MAX = 1 << 17;
  localparam int BIN_LINES_MAX = 1 << 16;
  localparam int MODEL_LINES_MAX = 1 << 15;
  localparam int WINDOWS_TIMED = 16;

  localparam real CPRI_HALF_NS = 8.138;
  localparam real MAC_HALF_NS = 1.28;
  localparam real APB_HALF_NS = 5.0;
  localparam real SYMBOL_NS = 2192.0 / 30.72e-3;
  localparam real ORDER_SLACK_NS = 6000.0;
  localparam real CPRI_WORD_NS = 2.0 * CPRI_HALF_NS;

  // the lanes' ENGINE_WIDTH, for which the bins files were made
  localparam int ENGINE_WIDTH = 14;

  // twice the largest PRB deviation that lane 6's back-off gives in the model (16 at 16 bits, 64 at 14)
  localparam int BACKOFF_TOLERANCE = 32 << (16 - ENGINE_WIDTH);

  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_CTRL = 16'h0004;
  localparam logic [15:0] TOP_COMMIT = 16'h0008;
  localparam logic [15:0] TOP_DROP_COUNT = 16'h000C;
  localparam logic [15:0] TOP_CUT_COUNT = 16'h0010;
  localparam logic [15:0] TOP_FRAME_COUNT = 16'h0014;
  localparam logic [15:0] DST_MAC_LO = 16'h0020;
  localparam logic [15:0] DST_MAC_HI = 16'h0024;
  localparam logic [15:0] SRC_MAC_LO = 16'h0028;
  localparam logic [15:0] SRC_MAC_HI = 16'h002C;
  localparam logic [15:0] ETHERTYPE = 16'h0030;

  localparam int LANE_CTRL = 0;
  localparam int LANE_LOOP = 1;
  localparam int LANE_DETECT = 2;
  localparam int LANE_BACKOFF = 3;
  localparam int LANE_GAIN = 4;
  localparam int LANE_STATUS = 5;
  localparam int LANE_LOS_COUNT = 6;
  localparam int LANE_DISC_COUNT = 7;
  localparam int LANE_WIN_COUNT = 8;
  localparam int LANE_DROP_COUNT = 9;
  localparam int LANE_ID = 10;

  localparam logic [31:0] TOP_ID_VALUE = 32'h4648_0001;
  localparam logic [31:0] LANE_ID_VALUE = 32'h4C4E_0001;

  // baseband symbol timing against the CPRI frame, in samples
  localparam int STREAM_OFFSET [2][2] = '{'{300, 300}, '{700, -400}};

  // tones of stream a carrier 0 (subcarriers -595 and +5)
  localparam int TONE_PRB [2] = '{0, 50};
  localparam int TONE_SUBCARRIER [2] = '{5, 4};

  function automatic logic [15:0] eaxc_address(int carrier);
    return 16'h0040 + 16'(4 * carrier);
  endfunction

  function automatic logic [15:0] section_address(int carrier, int entry);
    return 16'h0100 + 16'(8 * carrier + 4 * entry);
  endfunction

  function automatic logic [15:0] active_address(int carrier, int entry);
    return 16'h0200 + 16'(8 * carrier + 4 * entry);
  endfunction

  function automatic logic [15:0] lane_address(int lane, int register);
    return 16'h1000 + 16'(256 * lane + 4 * register);
  endfunction

  function automatic logic [31:0] section_value(int id, int start, int count);
    return {12'(id), 5'd0, 7'(start), 1'b0, 7'(count)};
  endfunction

  // clocks

  real core_half_ns = 0.452;
  logic core_clk = 0;
  logic mac_clk = 0;
  logic apb_pclk = 0;
  wire [LANES-1:0] cpri_clk;
  logic [LANES-1:0] cpri_clock_on = '1;

  always #(core_half_ns) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(MAC_HALF_NS) mac_clk = ~mac_clk;
  end

  initial begin
    #1.13;
    forever #(APB_HALF_NS) apb_pclk = ~apb_pclk;
  end

  // resets and test inputs

  logic core_rst_n = 0;
  wire [LANES-1:0] cpri_rst_n;
  logic [LANES-1:0] cpri_reset_hold = '1;
  int cpri_reset_pulses [LANES] = '{default: 0};
  logic mac_rst_n = 0;
  logic apb_presetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  // cpri streams

  logic [35:0] cpri_stream_a [CPRI_WORDS_MAX];
  logic [35:0] cpri_stream_b [CPRI_WORDS_MAX];
  int cpri_length [2] = '{default: 0};
  logic [LANES-1:0] cpri_playing = '0;
  int cpri_restarts [LANES] = '{default: 0};
  wire [31:0] cpri_data [LANES];
  wire [3:0] cpri_k [LANES];
  bit [LANES-1:0] cpri_ended;
  int boundary_word [2] = '{default: -1};
  int boundary_fid [2] = '{default: 0};
  realtime boundary_time [LANES] = '{default: -1.0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    logic clock = 0;
    logic [31:0] data = '0;
    logic [3:0] k = '0;
    int position = 0;
    int restarts_seen = 0;
    logic pulse_low = 0;
    int pulses_seen = 0;
    int pulse_edges = 0;

    assign cpri_clk[lane] = clock;
    assign cpri_rst_n[lane] = !cpri_reset_hold[lane] && !pulse_low;
    assign cpri_data[lane] = data;
    assign cpri_k[lane] = k;
    assign cpri_ended[lane] = position >= cpri_length[lane % 2];

    initial begin
      #(0.61 + 2.093 * lane);
      forever begin
        #(CPRI_HALF_NS);
        if (cpri_clock_on[lane] || clock)
          clock = ~clock;
      end
    end

    always @(posedge clock) begin
      if (pulse_low) begin
        pulse_edges = pulse_edges + 1;
        if (pulse_edges == 4)
          pulse_low <= 0;
      end else if (pulses_seen != cpri_reset_pulses[lane]) begin
        pulses_seen = cpri_reset_pulses[lane];
        pulse_edges = 0;
        pulse_low <= 1;
      end
    end

    always @(posedge clock) begin
      logic [35:0] word;
      if (restarts_seen != cpri_restarts[lane]) begin
        restarts_seen = cpri_restarts[lane];
        position = 0;
        boundary_time[lane] = -1.0;
      end
      if (cpri_playing[lane] && position < cpri_length[lane % 2]) begin
        word = (lane % 2 == 0) ? cpri_stream_a[position] : cpri_stream_b[position];
        if (position == boundary_word[lane % 2])
          boundary_time[lane] = $realtime;
        data <= word[31:0];
        k <= word[35:32];
        position = position + 1;
      end else if (cpri_playing[lane]) begin
        // words with every K flag set break sync at once, so a window left open by the end of a stream is dropped
        data <= 32'hF7F7_F7F7;
        k <= 4'hF;
      end else begin
        data <= '0;
        k <= '0;
      end
    end
  end

  // apb master signals

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // stream

  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1;

  fhgw_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cpri0_clk(cpri_clk[0]),
    .cpri0_rst_n(cpri_rst_n[0]),
    .cpri0_data(cpri_data[0]),
    .cpri0_k(cpri_k[0]),
    .cpri1_clk(cpri_clk[1]),
    .cpri1_rst_n(cpri_rst_n[1]),
    .cpri1_data(cpri_data[1]),
    .cpri1_k(cpri_k[1]),
    .cpri2_clk(cpri_clk[2]),
    .cpri2_rst_n(cpri_rst_n[2]),
    .cpri2_data(cpri_data[2]),
    .cpri2_k(cpri_k[2]),
    .cpri3_clk(cpri_clk[3]),
    .cpri3_rst_n(cpri_rst_n[3]),
    .cpri3_data(cpri_data[3]),
    .cpri3_k(cpri_k[3]),
    .cpri4_clk(cpri_clk[4]),
    .cpri4_rst_n(cpri_rst_n[4]),
    .cpri4_data(cpri_data[4]),
    .cpri4_k(cpri_k[4]),
    .cpri5_clk(cpri_clk[5]),
    .cpri5_rst_n(cpri_rst_n[5]),
    .cpri5_data(cpri_data[5]),
    .cpri5_k(cpri_k[5]),
    .cpri6_clk(cpri_clk[6]),
    .cpri6_rst_n(cpri_rst_n[6]),
    .cpri6_data(cpri_data[6]),
    .cpri6_k(cpri_k[6]),
    .cpri7_clk(cpri_clk[7]),
    .cpri7_rst_n(cpri_rst_n[7]),
    .cpri7_data(cpri_data[7]),
    .cpri7_k(cpri_k[7]),
    .mac_clk(mac_clk),
    .mac_rst_n(mac_rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure and watchdog

  string test_name = "";
  longint core_cycles = 0;
  bit finished = 0;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  event never;

  // the caller stops here, so nothing runs on into a later check
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (at %0.3f us)", test_name, reason, $realtime / 1000.0);
      $finish;
    end
    @(never);
  endtask

  task automatic pass();
    if (finished)
      @(never);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // expected windows

  logic [27:0] bins_a [BIN_LINES_MAX];
  logic [27:0] bins_b [BIN_LINES_MAX];
  int window_line [4][$];
  int window_by_key [int];

  function automatic logic [27:0] bin_word(int stream, int line);
    return (stream == 0) ? bins_a[line] : bins_b[line];
  endfunction

  function automatic int window_key(int stream, int carrier, int frame_id, int subframe, int symbol);
    return (stream << 20) | (carrier << 19) | (frame_id << 8) | (subframe << 4) | symbol;
  endfunction

  function automatic int stream_of_lane(int lane);
    return lane % 2;
  endfunction

  task automatic load_cases();
    for (int i = 0; i < CPRI_WORDS_MAX; i++) begin
      cpri_stream_a[i] = '1;
      cpri_stream_b[i] = '1;
    end
    for (int i = 0; i < BIN_LINES_MAX; i++) begin
      bins_a[i] = '1;
      bins_b[i] = '1;
    end
    $readmemh("tests/cases/top/cpri_a.hex", cpri_stream_a);
    $readmemh("tests/cases/top/cpri_b.hex", cpri_stream_b);
    $readmemh("tests/cases/top/bins_a.hex", bins_a);
    $readmemh("tests/cases/top/bins_b.hex", bins_b);
    for (int i = 0; i < MODEL_LINES_MAX; i++)
      model_frames[i] = '1;
    $readmemh("tests/cases/top/frames.hex", model_frames);

    for (int stream = 0; stream < 2; stream++) begin
      int length = 0;
      while (length < CPRI_WORDS_MAX && ((stream == 0) ? cpri_stream_a[length] : cpri_stream_b[length]) != '1)
        length++;
      if (length < 16384)
        fail($sformatf("cpri stream %0d holds only %0d words", stream, length));
      cpri_length[stream] = length;
    end

    // radio frame boundary and its frame number
    for (int stream = 0; stream < 2; stream++)
      for (int start = 0; start + 8192 <= cpri_length[stream]; start += 4096) begin
        logic [35:0] hfn_word = (stream == 0) ? cpri_stream_a[start + 1024] : cpri_stream_b[start + 1024];
        logic [35:0] bfn_low = (stream == 0) ? cpri_stream_a[start + 2048] : cpri_stream_b[start + 2048];
        logic [35:0] bfn_high = (stream == 0) ? cpri_stream_a[start + 3072] : cpri_stream_b[start + 3072];
        if (hfn_word[7:0] == 8'd149) begin
          boundary_word[stream] = start + 4096;
          boundary_fid[stream] = int'({bfn_high[3:0], bfn_low[7:0]} + 12'd1) & 255;
          break;
        end
      end
    if (boundary_word[0] < 0 || boundary_word[1] < 0)
      fail("a cpri stream holds no radio frame boundary");

    // other gains on stream a follow from its bins only while they are exact multiples of four and unsaturated
    for (int line = 0; line < BIN_LINES_MAX && bins_a[line] != 28'hFFFFFFF; line++)
      if (!bins_a[line][27] && (bins_a[line][13:12] != 0 || bins_a[line][1:0] != 0 || bins_a[line][23:12] == 12'h800 || bins_a[line][11:0] == 12'h800))
        fail($sformatf("bins file 0 line %0d holds %07h, which no other gain can be derived from", line, bins_a[line]));

    for (int stream = 0; stream < 2; stream++) begin
      int line = 0;
      forever begin
        logic [27:0] head;
        int carrier;
        head = bin_word(stream, line);
        if (head == 28'hFFFFFFF)
          break;
        if (line + BINS >= BIN_LINES_MAX)
          fail($sformatf("bins file %0d has no end mark", stream));
        if (head[27:26] != 2'b10)
          fail($sformatf("bins file %0d line %0d is not a header", stream, line));
        carrier = head[25];
        for (int m = 1; m <= BINS; m++) begin
          logic [27:0] word;
          word = bin_word(stream, line + m);
          if (word[27] || word[26] != (m == BINS) || word[25] != head[25])
            fail($sformatf("bins file %0d line %0d does not continue its window", stream, line + m));
        end
        window_by_key[window_key(stream, carrier, head[23:16], head[15:12], head[11:8])] = window_line[2 * stream + carrier].size();
        window_line[2 * stream + carrier].push_back(line);
        line += BINS + 1;
      end
      for (int carrier = 0; carrier < 2; carrier++)
        if (window_line[2 * stream + carrier].size() < 3)
          fail($sformatf("bins file %0d carrier %0d holds %0d windows", stream, carrier, window_line[2 * stream + carrier].size()));
    end
  endtask

  function automatic int windows_of(int carrier);
    return window_line[2 * stream_of_lane(carrier / 2) + carrier % 2].size();
  endfunction

  // messages of the reference model, carriers in turn, each in symbol order

  logic [63:0] model_frames [MODEL_LINES_MAX];
  int model_frame_line [CARRIERS][$];

  task automatic index_model_frames();
    int line = 0;
    for (int c = 0; c < CARRIERS; c++)
      for (int w = 0; w < window_line[2 * stream_of_lane(c / 2) + c % 2].size(); w++) begin
        if (line >= MODEL_LINES_MAX || model_frames[line] == 64'hFFFF_FFFF || model_frames[line] == '1)
          fail($sformatf("frames.hex ends before carrier %0d window %0d", c, w));
        model_frame_line[c].push_back(line);
        line += 1 + (int'(model_frames[line]) + 7) / 8;
      end
    if (model_frames[line] != 64'hFFFF_FFFF)
      fail("frames.hex holds more messages than the bins files have windows");
  endtask

  function automatic int model_difference(int carrier, int window, bytes_t received);
    int line = model_frame_line[carrier][window];
    int length = int'(model_frames[line]);
    if (received.size() != length)
      return (received.size() < length) ? received.size() : length;
    for (int b = 0; b < length; b++)
      if (received[b] != model_frames[line + 1 + b / 8][8 * (b % 8) +: 8])
        return b;
    return -1;
  endfunction

  // configuration as written

  logic [47:0] cfg_dst_mac;
  logic [47:0] cfg_src_mac;
  logic [15:0] cfg_ethertype;
  logic [15:0] cfg_eaxc [CARRIERS];

  logic [31:0] bank_now [CARRIERS][2];
  logic [31:0] bank_next [CARRIERS][2];
  bit bank_next_valid [CARRIERS] = '{default: 0};
  realtime bank_switch_time [CARRIERS] = '{default: 0.0};

  function automatic int carrier_of_pc_id(logic [15:0] pc_id);
    for (int c = 0; c < CARRIERS; c++)
      if (cfg_eaxc[c] == pc_id)
        return c;
    return -1;
  endfunction

  // expected message

  function automatic int sections_size(logic [31:0] entry0, logic [31:0] entry1);
    int size = 0;
    if (entry0[6:0] != 0)
      size += 6 + 28 * entry0[6:0];
    if (entry1[6:0] != 0)
      size += 6 + 28 * entry1[6:0];
    return size;
  endfunction

  function automatic bytes_t build_frame(int carrier, int window, logic [31:0] entry0, logic [31:0] entry1, logic [7:0] seq_id);
    bytes_t frame;
    int stream = stream_of_lane(carrier / 2);
    int line = window_line[2 * stream + carrier % 2][window];
    logic [27:0] head = bin_word(stream, line);
    logic [31:0] entries [2];
    int payload = 8 + sections_size(entry0, entry1);

    for (int b = 0; b < 6; b++)
      frame.push_back(cfg_dst_mac[47 - 8 * b -: 8]);
    for (int b = 0; b < 6; b++)
      frame.push_back(cfg_src_mac[47 - 8 * b -: 8]);
    frame.push_back(cfg_ethertype[15:8]);
    frame.push_back(cfg_ethertype[7:0]);

    frame.push_back(8'h10);
    frame.push_back(8'h00);
    frame.push_back(8'(payload >> 8));
    frame.push_back(8'(payload));
    frame.push_back(cfg_eaxc[carrier][15:8]);
    frame.push_back(cfg_eaxc[carrier][7:0]);
    frame.push_back(seq_id);
    frame.push_back(8'h80);

    frame.push_back(8'h90);
    frame.push_back(head[23:16]);
    frame.push_back({head[15:12], 4'h0});
    frame.push_back({4'h0, head[11:8]});

    entries[0] = entry0;
    entries[1] = entry1;
    for (int e = 0; e < 2; e++) begin
      logic [11:0] id = entries[e][31:20];
      logic [9:0] start = 10'(entries[e][14:8]);
      logic [7:0] count = 8'(entries[e][6:0]);
      if (count == 0)
        continue;
      frame.push_back(id[11:4]);
      frame.push_back({id[3:0], 2'b00, start[9:8]});
      frame.push_back(start[7:0]);
      frame.push_back(count);
      frame.push_back(8'h91);
      frame.push_back(8'h00);

      for (int prb = int'(start); prb < int'(start) + int'(count); prb++) begin
        int value [24];
        int exponent = 0;
        logic [215:0] packed_prb;
        for (int sc = 0; sc < 12; sc++) begin
          logic [27:0] word = bin_word(stream, line + 1 + 12 * prb + sc);
          value[2 * sc] = lane_bin(carrier / 2, word[23:12]);
          value[2 * sc + 1] = lane_bin(carrier / 2, word[11:0]);
        end
        for (int v = 0; v < 24; v++)
          while (exponent < 3 && ((value[v] >>> exponent) < -256 || (value[v] >>> exponent) > 255))
            exponent++;
        for (int v = 0; v < 24; v++) begin
          int mantissa = value[v] >>> exponent;
          packed_prb[215 - 9 * v -: 9] = 9'(mantissa);
        end
        frame.push_back(8'(exponent));
        for (int b = 0; b < 27; b++)
          frame.push_back(packed_prb[215 - 8 * b -: 8]);
      end
    end
    return frame;
  endfunction

  function automatic string field_name(int offset);
    if (offset < 6) return "destination MAC";
    if (offset < 12) return "source MAC";
    if (offset < 14) return "EtherType";
    if (offset < 16) return "eCPRI revision or type";
    if (offset < 18) return "eCPRI payload size";
    if (offset < 20) return "PC_ID";
    if (offset < 22) return "SEQ_ID";
    if (offset < 26) return "application header";
    return "section or PRB data";
  endfunction

  function automatic int first_difference(bytes_t received, bytes_t expected, bit prefix);
    int length = (received.size() < expected.size()) ? received.size() : expected.size();
    for (int i = 0; i < length; i++)
      if (received[i] != expected[i])
        return i;
    if (received.size() > expected.size() || (!prefix && received.size() != expected.size()))
      return length;
    return -1;
  endfunction

  // PRB values of a lane whose back-off differs from the bins files' are compared within a tolerance
  int largest_deviation = 0;

  function automatic int prb_value(bytes_t frame, int start, int index);
    int position = 8 * (start + 1) + 9 * index;
    logic [8:0] raw;
    for (int b = 0; b < 9; b++)
      raw[8 - b] = frame[(position + b) / 8][7 - (position + b) % 8];
    return int'($signed(raw)) * (1 << frame[start][3:0]);
  endfunction

  function automatic int first_difference_near(bytes_t received, bytes_t expected, bit prefix);
    int length = (received.size() < expected.size()) ? received.size() : expected.size();
    int position = 26;
    for (int i = 0; i < length && i < 26; i++)
      if (received[i] != expected[i])
        return i;
    while (position < length) begin
      int count = expected[position + 3];
      for (int i = position; i < position + 6 && i < length; i++)
        if (received[i] != expected[i])
          return i;
      position += 6;
      for (int prb = 0; prb < count && position + 28 <= length; prb++) begin
        for (int v = 0; v < 24; v++) begin
          int deviation = prb_value(received, position, v) - prb_value(expected, position, v);
          deviation = (deviation < 0) ? -deviation : deviation;
          if (deviation > largest_deviation)
            largest_deviation = deviation;
          if (deviation > BACKOFF_TOLERANCE)
            return position;
        end
        position += 28;
      end
      if (position + 28 > length && position < length && count > 0)
        break;
    end
    if (received.size() > expected.size() || (!prefix && received.size() != expected.size()))
      return length;
    return -1;
  endfunction

  function automatic int frame_difference(bytes_t received, bytes_t expected, bit prefix, int carrier);
    if (lane_backoff(carrier / 2) != 32'd36)
      return first_difference_near(received, expected, prefix);
    return first_difference(received, expected, prefix);
  endfunction

  // O-RAN tags from the CPRI timing

  localparam real TAG_LATENCY_MIN_NS = 5000.0;
  localparam real TAG_LATENCY_MAX_NS = 50000.0;

  realtime tag_pause_from = -1.0;
  realtime tag_pause_to = -1.0;
  int tags_checked = 0;
  bit [13:0] tag_symbols = '0;
  realtime tag_latency_min = 1.0e12;
  realtime tag_latency_max = 0.0;

  function automatic int symbol_first(int symbol);
    return (symbol / 7) * 15360 + ((symbol % 7 == 0) ? 0 : 2208 + 2192 * (symbol % 7 - 1));
  endfunction

  // at 15 kHz a subframe is a single slot, so every message carries slotId 0 and symbolId 0 to 13
  task automatic check_tag(int carrier, bytes_t frame, realtime start);
    int lane = carrier / 2;
    int stream = stream_of_lane(lane);
    int offset = STREAM_OFFSET[stream][carrier % 2];
    int candidates = 0;
    int subframe = 0;
    int symbol = 0;
    realtime latency = 0.0;
    logic [5:0] slot;
    if (boundary_time[lane] < 0.0 || (start >= tag_pause_from && start <= tag_pause_to))
      return;
    for (int sf = 0; sf < 10; sf++)
      for (int sym = 0; sym < 14; sym++) begin
        int last = offset + 30720 * sf + symbol_first(sym) + ((sym % 7 == 0) ? 2208 : 2192) - 1;
        realtime done = boundary_time[lane] + real'(16 * (last / 8) + 15) * CPRI_WORD_NS;
        if (last >= 0 && start - done >= TAG_LATENCY_MIN_NS && start - done <= TAG_LATENCY_MAX_NS) begin
          candidates++;
          subframe = sf;
          symbol = sym;
          latency = start - done;
        end
      end
    if (candidates != 1)
      fail($sformatf("carrier %0d message at %0.3f us follows %0d symbols of its stream within the latency bounds", carrier, start / 1000.0, candidates));
    slot = {frame[24][3:0], frame[25][7:6]};
    if (frame[23] != 8'(boundary_fid[stream]) || frame[24][7:4] != 4'(subframe) || slot != 0 || frame[25][5:0] != 6'(symbol))
      fail($sformatf("carrier %0d message at %0.3f us carries frameId %0d subframeId %0d slotId %0d symbolId %0d; the CPRI timing gives frame %0d subframe %0d slot 0 symbol %0d",
        carrier, start / 1000.0, frame[23], frame[24][7:4], slot, frame[25][5:0], boundary_fid[stream], subframe, symbol));
    tags_checked++;
    tag_symbols[symbol] = 1;
    if (latency < tag_latency_min)
      tag_latency_min = latency;
    if (latency > tag_latency_max)
      tag_latency_max = latency;
  endtask

  // tones in the PRBs

  int tones_checked = 0;

  task automatic check_tones(int carrier, bytes_t frame);
    int position = 26;
    int tone_power [2] = '{-1, -1};
    int other_power = 0;
    int other_prb = 0;
    int other_subcarrier = 0;
    if (carrier % 2 != 0 || stream_of_lane(carrier / 2) != 0)
      return;
    while (position + 6 <= frame.size()) begin
      int start = {frame[position + 1][1:0], frame[position + 2]};
      int count = frame[position + 3];
      position += 6;
      for (int prb = start; prb < start + count && position + 28 <= frame.size(); prb++) begin
        for (int sc = 0; sc < 12; sc++) begin
          int i = prb_value(frame, position, 2 * sc);
          int q = prb_value(frame, position, 2 * sc + 1);
          int power = i * i + q * q;
          bit tone = 0;
          for (int t = 0; t < 2; t++)
            if (prb == TONE_PRB[t] && sc == TONE_SUBCARRIER[t]) begin
              tone = 1;
              tone_power[t] = power;
            end
          if (!tone && power > other_power) begin
            other_power = power;
            other_prb = prb;
            other_subcarrier = sc;
          end
        end
        position += 28;
      end
    end
    for (int t = 0; t < 2; t++)
      if (tone_power[t] >= 0) begin
        if (4 * tone_power[t] < 9 * other_power)
          fail($sformatf("carrier %0d: the tone at subcarrier %0s belongs to PRB %0d subcarrier %0d, which holds power %0d, but PRB %0d subcarrier %0d holds %0d",
            carrier, (t == 0) ? "-595" : "+5", TONE_PRB[t], TONE_SUBCARRIER[t], tone_power[t], other_prb, other_subcarrier, other_power));
        tones_checked++;
      end
  endtask

  // stream monitor state

  bytes_t rx_bytes;
  int rx_beats = 0;
  int rx_carrier = -1;
  int rx_window = -1;
  int rx_key = 0;
  realtime rx_start_time = 0;
  bit rx_stalled = 0;
  logic [73:0] rx_stalled_beat = '0;
  int mac_reset_edges = 0;
  bit abort_required = 0;
  bit seq_strict = 1;
  bit check_model_frames = 0;

  int next_window [CARRIERS] = '{default: 0};
  int last_seq [CARRIERS] = '{default: 255};
  int last_seq_window [CARRIERS] = '{default: -1};
  int frames_good [CARRIERS] = '{default: 0};
  int frames_good_total = 0;
  int frames_aborted = 0;
  int frames_aborted_short = 0;
  int rx_expected_beats = 0;
  int windows_skipped = 0;
  realtime first_frame_time = -1;
  realtime carrier_window_time [CARRIERS][WINDOWS_TIMED] = '{default: '{default: 0.0}};
  int carrier_window_bytes [CARRIERS][WINDOWS_TIMED] = '{default: '{default: 0}};
  int last_good_window [CARRIERS] = '{default: -1};
  realtime last_start [CARRIERS] = '{default: -1.0};

  // a lane completes its symbols in the order of its bin port, which is the order of the bins files
  int lane_last_line [LANES] = '{default: -1};
  int lane_last_carrier [LANES] = '{default: -1};
  int lane_last_window [LANES] = '{default: -1};

  // symbols of the relock are dated from window 0 of the same carrier in the first round
  realtime links_started = 0;
  realtime window_offset [CARRIERS];
  bit order_check = 0;
  realtime order_last = 0;
  int order_carrier = -1;
  int order_window = -1;

  // stretches of an idle stream with m_axis_tready high
  localparam real IDLE_NS = 2000.0;
  realtime idle_since = -1.0;
  realtime idle_start [$];
  realtime idle_end [$];
  realtime last_mac_reset = 0;

  function automatic realtime expected_completion(int carrier, int window);
    return links_started + window_offset[carrier] + real'(window) * SYMBOL_NS;
  endfunction

  // a symbol is dropped only when its carrier's next header arrives first, which an idle stream never allows
  task automatic check_drop(int carrier, int window);
    realtime done = expected_completion(carrier, window) + ORDER_SLACK_NS;
    realtime next_header = done + SYMBOL_NS - 2.0 * ORDER_SLACK_NS;
    if (last_mac_reset > done - 2.0 * ORDER_SLACK_NS)
      return;
    for (int i = 0; i < idle_start.size(); i++)
      if (idle_end[i] > done && idle_start[i] < next_header)
        fail($sformatf("carrier %0d window %0d was dropped, yet the stream idled from %0.1f to %0.1f us after it completed",
          carrier, window, idle_start[i] / 1000.0, idle_end[i] / 1000.0));
  endtask

  task automatic forget_carrier_state();
    for (int c = 0; c < CARRIERS; c++) begin
      next_window[c] = 0;
      last_seq[c] = 255;
      last_seq_window[c] = -1;
      last_good_window[c] = -1;
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_last_line[lane] = -1;
  endtask

  task automatic reset_config_model();
    cfg_dst_mac = '0;
    cfg_src_mac = '0;
    cfg_ethertype = 16'hAEFE;
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_eaxc[c] = 16'(c);
      bank_now[c][0] = '0;
      bank_now[c][1] = '0;
      bank_next_valid[c] = 0;
    end
    forget_carrier_state();
  endtask

  task automatic account_window(int carrier, int window, logic [7:0] seq_id);
    int window_step;
    int seq_step;
    if (window < next_window[carrier])
      fail($sformatf("carrier %0d sent window %0d after window %0d", carrier, window, next_window[carrier] - 1));
    windows_skipped += window - next_window[carrier];
    if (order_check)
      for (int skipped = next_window[carrier]; skipped < window; skipped++)
        check_drop(carrier, skipped);
    next_window[carrier] = window + 1;

    window_step = window - last_seq_window[carrier];
    seq_step = (int'(seq_id) - last_seq[carrier]) & 255;
    if (seq_strict ? (seq_step != (window_step & 255)) : (seq_step < 1 || seq_step > window_step))
      fail($sformatf("carrier %0d window %0d has SEQ_ID %0d after %0d at window %0d", carrier, window, seq_id, last_seq[carrier], last_seq_window[carrier]));
    last_seq[carrier] = int'(seq_id);
    last_seq_window[carrier] = window;
  endtask

  // stream a ends the windows of both carriers on the same sample, where the engine takes carrier 0 first
  task automatic check_lane_order(int carrier, int window);
    int lane = carrier / 2;
    int line = window_line[2 * stream_of_lane(lane) + carrier % 2][window];
    if (line <= lane_last_line[lane])
      fail($sformatf("carrier %0d window %0d was sent after carrier %0d window %0d, which its lane completes later",
        carrier, window, lane_last_carrier[lane], lane_last_window[lane]));
    lane_last_line[lane] = line;
    lane_last_carrier[lane] = carrier;
    lane_last_window[lane] = window;
  endtask

  task automatic frame_done(input bit aborted);
    int length = rx_bytes.size();
    int carrier;
    int stream;
    int key;
    int window;
    int difference_now;
    int difference_next = -1;
    bytes_t expected_now;
    bytes_t expected_next;
    bit used_next = 0;

    if (abort_required && !aborted)
      fail("the frame in flight at the core reset was not ended with an abort beat");
    abort_required = 0;

    if (length < 26) begin
      if (!aborted)
        fail($sformatf("accepted frame of %0d bytes", length));
      frames_aborted_short++;
      for (int i = 0; i < length && i < 14; i++) begin
        logic [7:0] expected;
        expected = (i < 6) ? cfg_dst_mac[47 - 8 * i -: 8] : (i < 12) ? cfg_src_mac[47 - 8 * (i - 6) -: 8] : (i == 12) ? cfg_ethertype[15:8] : cfg_ethertype[7:0];
        if (rx_bytes[i] != expected)
          fail($sformatf("aborted frame byte %0d is %02h, expected %02h", i, rx_bytes[i], expected));
      end
      return;
    end

    carrier = carrier_of_pc_id({rx_bytes[18], rx_bytes[19]});
    if (carrier < 0)
      fail($sformatf("frame with unknown PC_ID %02h%02h", rx_bytes[18], rx_bytes[19]));
    last_start[carrier] = rx_start_time;
    if (!aborted) begin
      check_tag(carrier, rx_bytes, rx_start_time);
      check_tones(carrier, rx_bytes);
    end
    stream = stream_of_lane(carrier / 2);
    key = window_key(stream, carrier % 2, rx_bytes[23], rx_bytes[24] >> 4, rx_bytes[25] & 8'h0F);
    if (!window_by_key.exists(key) || rx_bytes[25] > 13 || rx_bytes[24][3:0] != 0)
      fail($sformatf("carrier %0d frame for frame %0d subframe %0d symbol %0d (bytes %02h %02h) matches no expected window", carrier, rx_bytes[23], rx_bytes[24] >> 4, rx_bytes[25], rx_bytes[24], rx_bytes[25]));
    window = window_by_key[key];
    check_lane_order(carrier, window);

    if (order_check) begin
      realtime expected_done = expected_completion(carrier, window);
      if (expected_done < order_last - ORDER_SLACK_NS)
        fail($sformatf("carrier %0d window %0d was sent after carrier %0d window %0d, which completed about %0.1f us later",
          carrier, window, order_carrier, order_window, (order_last - expected_done) / 1000.0));
      order_last = expected_done;
      order_carrier = carrier;
      order_window = window;
    end

    expected_now = build_frame(carrier, window, bank_now[carrier][0], bank_now[carrier][1], rx_bytes[20]);
    difference_now = frame_difference(rx_bytes, expected_now, aborted, carrier);
    if (difference_now >= 0 && bank_next_valid[carrier]) begin
      expected_next = build_frame(carrier, window, bank_next[carrier][0], bank_next[carrier][1], rx_bytes[20]);
      difference_next = frame_difference(rx_bytes, expected_next, aborted, carrier);
      used_next = difference_next < 0;
    end
    if (difference_now >= 0 && !used_next) begin
      int offset = difference_now;
      if (difference_next > difference_now) begin
        offset = difference_next;
        expected_now = expected_next;
      end
      fail($sformatf("carrier %0d window %0d (frame %0d subframe %0d symbol %0d, aborted %0d): %0d bytes against %0d expected, first difference at byte %0d (%s) got %02h expected %02h",
        carrier, window, rx_bytes[23], rx_bytes[24] >> 4, rx_bytes[25], aborted, length, expected_now.size(),
        offset, field_name(offset), (offset < length) ? rx_bytes[offset] : 8'h00, (offset < expected_now.size()) ? expected_now[offset] : 8'h00));
    end
    if (carrier == 0 && bank_next_valid[0] && !used_next && commit_clear_time >= 0.0 && rx_start_time > commit_clear_time + CLEAR_SLACK_NS)
      fail($sformatf("COMMIT read clear at %0.3f us, yet carrier 0's message at %0.3f us used the sections it replaced",
        commit_clear_time / 1000.0, rx_start_time / 1000.0));
    if (used_next) begin
      bank_now[carrier] = bank_next[carrier];
      bank_next_valid[carrier] = 0;
      bank_switch_time[carrier] = rx_start_time;
    end

    if (check_model_frames && !aborted) begin
      int offset = model_difference(carrier, window, rx_bytes);
      if (offset >= 0)
        fail($sformatf("carrier %0d window %0d differs from the reference model's message at byte %0d (%s)", carrier, window, offset, field_name(offset)));
    end

    account_window(carrier, window, rx_bytes[20]);
    if (aborted)
      frames_aborted++;
    else begin
      frames_good[carrier]++;
      frames_good_total++;
      last_good_window[carrier] = window;
      if (first_frame_time < 0)
        first_frame_time = rx_start_time;
      if (window < WINDOWS_TIMED) begin
        carrier_window_time[carrier][window] = rx_start_time;
        carrier_window_bytes[carrier][window] = length;
      end
    end
  endtask

  // tests wait on seen_beat, which carries the beat the monitor has just taken
  event seen_beat;
  int seen_index = 0;
  int seen_carrier = -1;
  int seen_window = -1;
  int seen_length = 0;
  bit seen_last = 0;

  // a MAC cannot pause a frame on the wire, so m_axis_tvalid must stay high up to tlast while tready is high
  bit rx_ready_held = 1;
  bit rx_core_reset = 0;
  int gap_exempt_frames = 0;
  int gap_checked_frames = 0;
  realtime last_busy_time = 0.0;
  bit rx_from_idle = 0;
  int idle_full_frames = 0;

  always @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      mac_reset_edges++;
      if (mac_reset_edges >= 3 && m_axis_tvalid)
        fail("m_axis_tvalid high during mac_rst_n");
      rx_bytes.delete();
      rx_beats = 0;
      rx_carrier = -1;
      rx_window = -1;
      rx_stalled = 0;
      idle_since = -1.0;
      last_mac_reset = $realtime;
    end else if (!finished) begin
      mac_reset_edges = 0;
      if (m_axis_tvalid || !m_axis_tready || rx_beats != 0) begin
        if (idle_since >= 0.0 && $realtime - idle_since > IDLE_NS) begin
          idle_start.push_back(idle_since);
          idle_end.push_back($realtime);
        end
        idle_since = -1.0;
      end else if (idle_since < 0.0)
        idle_since = $realtime;
      if (rx_stalled && (!m_axis_tvalid || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} != rx_stalled_beat))
        fail($sformatf("stream beat changed or withdrawn while m_axis_tready was low (tvalid %0d, tdata %016h after %016h)",
          m_axis_tvalid, m_axis_tdata, rx_stalled_beat[73:10]));
      rx_stalled = m_axis_tvalid && !m_axis_tready;
      rx_stalled_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};

      if (rx_beats != 0) begin
        if (!m_axis_tready)
          rx_ready_held = 0;
        if (!core_rst_n || abort_required)
          rx_core_reset = 1;
        if (!m_axis_tvalid && rx_ready_held && !rx_core_reset)
          fail($sformatf("gap in a frame of carrier %0d (frame %0d subframe %0d symbol %0d): m_axis_tvalid low after beat %0d of %0d with m_axis_tready high since the first beat at %0.3f us",
            rx_carrier, (rx_beats >= 4) ? rx_bytes[23] : 0, (rx_beats >= 4) ? rx_bytes[24] >> 4 : 0, (rx_beats >= 4) ? rx_bytes[25] : 0,
            rx_beats, rx_expected_beats, rx_start_time / 1000.0));
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (rx_beats == 0) begin
          rx_start_time = $realtime;
          rx_from_idle = $realtime - last_busy_time > 1000.0;
          rx_ready_held = 1;
          rx_core_reset = !core_rst_n || abort_required;
        end
        rx_beats++;
        if (m_axis_tuser && !m_axis_tlast)
          fail("m_axis_tuser high on a beat that is not the last");
        if (!m_axis_tlast && m_axis_tkeep != 8'hFF)
          fail($sformatf("m_axis_tkeep %02h on a beat that is not the last", m_axis_tkeep));
        if (m_axis_tlast && m_axis_tuser) begin
          if (m_axis_tdata != '0 || m_axis_tkeep != 8'hFF)
            fail($sformatf("abort beat with tdata %016h tkeep %02h", m_axis_tdata, m_axis_tkeep));
        end else begin
          if (m_axis_tlast && !(m_axis_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF}))
            fail($sformatf("m_axis_tkeep %02h on the last beat", m_axis_tkeep));
          for (int b = 0; b < 8; b++)
            if (m_axis_tkeep[b])
              rx_bytes.push_back(m_axis_tdata[8 * b +: 8]);
          if (rx_beats == 3) begin
            rx_carrier = carrier_of_pc_id({rx_bytes[18], rx_bytes[19]});
            rx_expected_beats = (18 + {rx_bytes[16], rx_bytes[17]} + 7) / 8;
          end
          if (rx_beats == 4 && rx_carrier >= 0) begin
            rx_key = window_key(stream_of_lane(rx_carrier / 2), rx_carrier % 2, rx_bytes[23], rx_bytes[24] >> 4, rx_bytes[25] & 8'h0F);
            rx_window = window_by_key.exists(rx_key) ? window_by_key[rx_key] : -1;
          end
        end

        seen_index = rx_beats;
        seen_carrier = rx_carrier;
        seen_window = rx_window;
        seen_length = (rx_beats >= 3) ? rx_expected_beats : 0;
        seen_last = m_axis_tlast;
        -> seen_beat;

        if (m_axis_tlast) begin
          if (rx_ready_held && !rx_core_reset) begin
            gap_checked_frames++;
            if (rx_from_idle && rx_bytes.size() >= 2832)
              idle_full_frames++;
          end else
            gap_exempt_frames++;
          frame_done(m_axis_tuser);
          rx_bytes.delete();
          rx_beats = 0;
          rx_carrier = -1;
          rx_window = -1;
        end
      end
      if (m_axis_tvalid || rx_beats != 0)
        last_busy_time = $realtime;
    end
  end

  // apb master

  // one process drives the bus and checks each answer, so the access code is built once
  localparam int CHECK_NONE = 0;
  localparam int CHECK_DONE = 1;
  localparam int CHECK_REJECTED = 2;
  localparam int CHECK_VALUE = 3;

  int apb_wait_limit = 4000;
  int requests_posted = 0;
  int requests_served = 0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  bit request_aligned;
  int request_check;
  logic [31:0] answer_data;
  bit answer_error;
  bit answer_lost;

  initial forever begin
    int waited;
    wait (requests_posted != requests_served);
    waited = 0;
    answer_lost = 0;
    answer_error = 0;
    answer_data = '0;
    if (!request_aligned)
      @(posedge apb_pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request_write;
    apb_paddr <= request_address;
    apb_pwdata <= request_write ? request_data : 32'h0BAD_F00D;
    apb_pstrb <= request_write ? request_strobe : 4'h0;
    apb_pprot <= 3'(request_address >> 2);
    @(posedge apb_pclk);
    if (!apb_presetn)
      answer_lost = 1;
    else begin
      apb_penable <= 1;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          answer_lost = 1;
          break;
        end
        if (apb_pready)
          break;
        waited++;
        if (waited > apb_wait_limit)
          fail($sformatf("APB %s of %04h not answered in %0d cycles", access_kind(request_write), request_address, waited));
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;

    if (!answer_lost) begin
      answer_data = apb_prdata;
      answer_error = apb_pslverr;
      if ((request_write || answer_error) && answer_data != '0)
        fail($sformatf("apb_prdata %08h on a failed access or write (%s of %04h)", answer_data, access_kind(request_write), request_address));
    end
    if (request_check != CHECK_NONE && answer_lost)
      fail($sformatf("APB access to %04h lost", request_address));
    if ((request_check == CHECK_DONE || request_check == CHECK_VALUE) && answer_error)
      fail($sformatf("APB %s of %04h failed with apb_pslverr", access_kind(request_write), request_address));
    if (request_check == CHECK_REJECTED && !answer_error)
      fail($sformatf("APB %s of %04h with strobes %h completed without apb_pslverr", access_kind(request_write), request_address, request_strobe));
    if (request_check == CHECK_VALUE && answer_data != request_data)
      fail($sformatf("register %04h reads %08h, expected %08h", request_address, answer_data, request_data));
    requests_served++;
  end

  // apb_pslverr only ever rises together with apb_pready
  int apb_edges = 0;

  always @(posedge apb_pclk) begin
    apb_edges <= apb_edges + 1;
    if (apb_edges >= 2 && apb_pslverr && !apb_pready)
      fail("apb_pslverr high without apb_pready");
  end

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // two processes may use the bus, one access at a time
  semaphore apb_lock = new(1);

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit aligned, input int check, output logic [31:0] read_data, output bit error, output bit lost);
    apb_lock.get(1);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_aligned = aligned;
    request_check = check;
    requests_posted++;
    wait (requests_served == requests_posted);
    read_data = answer_data;
    error = answer_error;
    lost = answer_lost;
    apb_lock.put(1);
  endtask

  task automatic apb_request(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit aligned, input int check);
    logic [31:0] read_data;
    bit error;
    bit lost;
    apb_transfer(write, address, data, strobe, aligned, check, read_data, error, lost);
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit aligned, output logic [31:0] read_data, output bit error, output bit lost);
    apb_transfer(write, address, data, strobe, aligned, CHECK_NONE, read_data, error, lost);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_request(1, address, data, 4'hF, 0, CHECK_DONE);
  endtask

  task automatic apb_write_rejected(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    apb_request(1, address, data, strobe, 0, CHECK_REJECTED);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit lost;
    apb_transfer(0, address, '0, 4'h0, 0, CHECK_DONE, data, error, lost);
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected);
    apb_request(0, address, expected, 4'h0, 0, CHECK_VALUE);
  endtask

  task automatic apb_read_rejected(input logic [15:0] address);
    apb_request(0, address, '0, 4'h0, 0, CHECK_REJECTED);
  endtask

  task automatic apb_wait_ready(input string after);
    for (int attempt = 0; attempt < 200; attempt++) begin
      logic [31:0] data;
      bit error;
      bit lost;
      apb_transfer(0, TOP_ID, '0, 4'h0, 0, CHECK_NONE, data, error, lost);
      if (!error && !lost) begin
        if (data != TOP_ID_VALUE)
          fail($sformatf("ID reads %08h after %s", data, after));
        return;
      end
    end
    fail($sformatf("APB accesses still fail long after %s", after));
  endtask

  // reset pulses at minimum length

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1;
  endtask

  task automatic pulse_mac_reset(input int cycles);
    @(posedge mac_clk);
    mac_rst_n <= 0;
    repeat (cycles) @(posedge mac_clk);
    mac_rst_n <= 1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    @(posedge apb_pclk);
    apb_presetn <= 0;
    apb_psel <= 0;
    apb_penable <= 0;
    repeat (cycles) @(posedge apb_pclk);
    apb_presetn <= 1;
  endtask

  // traffic configuration

  bit case_configuration = 0;
  bit full_rate_plan = 0;
  int only_carrier = -1;

  function automatic logic [31:0] planned_section(int carrier, int entry);
    if (full_rate_plan)
      return (entry == 0 && (only_carrier < 0 || carrier == only_carrier)) ? section_value('h101, 0, 100) : 32'h0;
    if (case_configuration) begin
      if (carrier % 2 == 0)
        return entry == 0 ? section_value('h101, 0, 100) : 32'h0;
      return entry == 0 ? section_value('h202, 10, 20) : section_value('h203, 64, 36);
    end
    case (carrier)
      0: return entry == 0 ? section_value('h001, 0, 100) : 32'h0;
      1: return entry == 0 ? section_value('h002, 0, 50) : section_value('h003, 50, 50);
      2: return entry == 0 ? section_value('hABC, 60, 40) : section_value('h123, 0, 60);
      3: return entry == 0 ? section_value('h555, 7, 0) : section_value('hFFF, 0, 100);
      5: return entry == 0 ? section_value('h7FF, 99, 1) : section_value('h7FE, 0, 99);
      6: return entry == 0 ? section_value('h010, 0, 70) : section_value('h011, 40, 60);
      9: return entry == 0 ? section_value('h0F0, 0, 100) : section_value('h0F1, 25, 1);
      default: return entry == 0 ? section_value('h100 + carrier, 0, 100) : 32'h0;
    endcase
  endfunction

  function automatic logic [15:0] planned_pc_id(int carrier);
    return case_configuration ? 16'h0800 + 16'(carrier) : 16'hC000 | 16'(carrier * 'h111);
  endfunction

  // the expected bins were made with these lane gains
  function automatic logic [31:0] case_gain(int lane);
    return (stream_of_lane(lane) == 0) ? 32'd1024 : 32'd4000;
  endfunction

  // after the relock lane 0 runs low enough for exponent 0 and odd mantissas, lane 2 at an even gain above 1024
  function automatic logic [31:0] lane_gain(int lane);
    if (!case_configuration && lane == 0)
      return 32'd800;
    if (!case_configuration && lane == 2)
      return 32'd3000;
    return case_gain(lane);
  endfunction

  // after the relock lane 6 places its windows 8 samples earlier, still inside the prefix, so its bins change by rounding only
  function automatic logic [31:0] lane_backoff(int lane);
    return (!case_configuration && lane == 6) ? 32'd44 : 32'd36;
  endfunction

  // stream a's bins at GAIN 1024 hold Z = Y << (18 - ENGINE_WIDTH) unsaturated, so another gain gives
  // round(Y * GAIN, ENGINE_WIDTH - 8)
  function automatic int lane_bin(int lane, logic [11:0] field);
    int value = int'($signed(field));
    if (lane_gain(lane) == case_gain(lane))
      return value;
    value = ((value >>> (18 - ENGINE_WIDTH)) * int'(lane_gain(lane)) + (1 << (ENGINE_WIDTH - 9))) >>> (ENGINE_WIDTH - 8);
    return (value > 2047) ? 2047 : (value < -2048) ? -2048 : value;
  endfunction

  task automatic configure_traffic();
    logic [47:0] dst_mac = case_configuration ? 48'h02_00_00_00_0A_01 : 48'h02_A0_B1_C2_D3_E4;
    logic [47:0] src_mac = case_configuration ? 48'h02_00_00_00_0B_01 : 48'h06_15_24_33_42_51;
    apb_write(DST_MAC_HI, {16'h0, dst_mac[47:32]});
    apb_write(DST_MAC_LO, dst_mac[31:0]);
    apb_write(SRC_MAC_HI, {16'h0, src_mac[47:32]});
    apb_write(SRC_MAC_LO, src_mac[31:0]);
    cfg_dst_mac = dst_mac;
    cfg_src_mac = src_mac;
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write(eaxc_address(c), {16'h0, planned_pc_id(c)});
      cfg_eaxc[c] = planned_pc_id(c);
      for (int e = 0; e < 2; e++)
        apb_write(section_address(c, e), planned_section(c, e));
    end
    for (int c = 0; c < CARRIERS; c++)
      if (only_carrier < 0 || c == only_carrier) begin
        bank_next[c][0] = planned_section(c, 0);
        bank_next[c][1] = planned_section(c, 1);
        bank_next_valid[c] = 1;
      end
    apb_write(TOP_COMMIT, (only_carrier < 0) ? 32'h0000_FFFF : 32'(1 << only_carrier));
    for (int lane = 0; lane < LANES; lane++) begin
      apb_write(lane_address(lane, LANE_GAIN), lane_gain(lane));
      if (lane_backoff(lane) != 32'd36)
        apb_write(lane_address(lane, LANE_BACKOFF), lane_backoff(lane));
    end
    apb_write(TOP_CTRL, 32'h1);
  endtask

  // links play their stream from its first word

  task automatic start_links();
    links_started = $realtime;
    for (int lane = 0; lane < LANES; lane++)
      cpri_restarts[lane]++;
    cpri_playing = '1;
  endtask

  task automatic restart_links(input bit stopped_clock);
    for (int lane = 0; lane < LANES; lane++)
      if (!(stopped_clock && lane == 3))
        cpri_reset_pulses[lane]++;
    if (stopped_clock) begin
      cpri_clock_on[3] = 0;
      #(3.0 * CPRI_HALF_NS);
      cpri_reset_hold[3] = 1;
      #10.0;
      cpri_reset_hold[3] = 0;
      #(5.0 * CPRI_HALF_NS);
      cpri_clock_on[3] = 1;
    end
    #(40.0 * CPRI_HALF_NS);
    start_links();
  endtask

  task automatic power_on_reset();
    reset_config_model();
    core_rst_n = 0;
    cpri_reset_hold = '1;
    mac_rst_n = 0;
    apb_presetn = 0;
    repeat (6) @(posedge apb_pclk);
    @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge mac_clk);
    mac_rst_n <= 1;
    cpri_reset_hold = '0;
    @(posedge apb_pclk);
    apb_presetn <= 1;
  endtask

  task automatic bring_up();
    power_on_reset();
    apb_wait_ready("power-on reset");
    configure_traffic();
    #(40.0 * CPRI_HALF_NS);
    start_links();
  endtask

  // waiting on the stream

  string waiting_for = "reset";
  realtime streams_end_time = 0;
  bit streams_end_seen = 0;

  // every stream ends a little after its last window, so only a wait far past that fails here
  task automatic check_streams_running(input string what);
    waiting_for = what;
    if (cpri_ended != '1)
      streams_end_seen = 0;
    else if (!streams_end_seen) begin
      streams_end_seen = 1;
      streams_end_time = $realtime;
    end else if ($realtime - streams_end_time > 150_000.0)
      fail($sformatf("the CPRI streams ended long before %s", what));
  endtask

  task automatic wait_frames(input int count, input string what);
    for (int c = 0; c < CARRIERS; c++)
      while (frames_good[c] < count) begin
        @(posedge mac_clk);
        check_streams_running(what);
      end
  endtask

  task automatic wait_more_frames(input int count, input string what);
    int target [CARRIERS];
    for (int c = 0; c < CARRIERS; c++)
      target[c] = frames_good[c] + count;
    for (int c = 0; c < CARRIERS; c++)
      while (frames_good[c] < target[c]) begin
        @(posedge mac_clk);
        check_streams_running(what);
      end
  endtask

  // carrier -1 takes a frame of any carrier, avoid excludes one carrier
  task automatic wait_beat(input int carrier, input int avoid, input int beat, input string what);
    waiting_for = what;
    forever begin
      @(seen_beat);
      if (seen_index == beat && (carrier < 0 || seen_carrier == carrier) && seen_carrier != avoid)
        return;
    end
  endtask

  // found stays 0 once a frame of a later round than window shows up
  task automatic wait_round_beat(input int window, input int avoid, input int beats_left, input bit last, output bit found);
    waiting_for = "a frame of the first round";
    found = 0;
    forever begin
      @(seen_beat);
      if (seen_index >= 4 && seen_window > window)
        return;
      if (seen_index >= 4 && seen_window == window && seen_carrier != avoid)
        if (last ? seen_last : (seen_index == seen_length - beats_left)) begin
          found = 1;
          return;
        end
    end
  endtask

  task automatic wait_all_windows(input string what);
    for (int c = 0; c < CARRIERS; c++)
      while (next_window[c] < windows_of(c)) begin
        @(posedge mac_clk);
        check_streams_running(what);
      end
  endtask

  task automatic wait_quiet();
    int idle = 0;
    while (idle < 2000) begin
      @(posedge mac_clk);
      idle = (m_axis_tvalid || rx_beats != 0) ? 0 : idle + 1;
    end
  endtask

  // register checks

  logic [15:0] unused_addresses [14] = '{16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0080, 16'h00FC, 16'h0180,
                                         16'h01FC, 16'h0280, 16'h0400, 16'h0FFC, 16'h1800, 16'h4000, 16'hFFFC};

  task automatic check_lane_reset_values(input int lane);
    apb_expect(lane_address(lane, LANE_CTRL), 32'h3);
    apb_expect(lane_address(lane, LANE_LOOP), 32'h61);
    apb_expect(lane_address(lane, LANE_DETECT), 32'hA18);
    apb_expect(lane_address(lane, LANE_BACKOFF), 32'd36);
    apb_expect(lane_address(lane, LANE_GAIN), 32'd16);
    apb_expect(lane_address(lane, LANE_LOS_COUNT), 32'h0);
    apb_expect(lane_address(lane, LANE_DISC_COUNT), 32'h0);
    apb_expect(lane_address(lane, LANE_WIN_COUNT), 32'h0);
    apb_expect(lane_address(lane, LANE_DROP_COUNT), 32'h0);
    apb_expect(lane_address(lane, LANE_ID), LANE_ID_VALUE);
  endtask

  task automatic check_top_config_reset();
    apb_expect(TOP_CTRL, 32'h0);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(DST_MAC_LO, 32'h0);
    apb_expect(DST_MAC_HI, 32'h0);
    apb_expect(SRC_MAC_LO, 32'h0);
    apb_expect(SRC_MAC_HI, 32'h0);
    apb_expect(ETHERTYPE, 32'hAEFE);
    for (int c = 0; c < CARRIERS; c++) begin
      apb_expect(eaxc_address(c), 32'(c));
      for (int e = 0; e < 2; e++) begin
        apb_expect(section_address(c, e), 32'h0);
        apb_expect(active_address(c, e), 32'h0);
      end
    end
  endtask

  // lanes in sync, locked and dropping nothing, read while the streams still run
  task automatic check_lanes_running();
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, LANE_STATUS), 32'h3F);
      apb_expect(lane_address(lane, LANE_DROP_COUNT), 32'h0);
      apb_expect(lane_address(lane, LANE_GAIN), lane_gain(lane));
      apb_expect(lane_address(lane, LANE_BACKOFF), lane_backoff(lane));
    end
  endtask

  // traffic events

  logic [31:0] old_entry [2];
  logic [31:0] new_entry [2];
  logic [31:0] update_entry [2];
  bit update_written = 0;

  // shadow writes and a commit land while carrier 0 is being sent
  task automatic commit_in_flight();
    bit pending;
    old_entry[0] = planned_section(0, 0);
    old_entry[1] = planned_section(0, 1);
    new_entry[0] = section_value('h321, 50, 50);
    new_entry[1] = 32'h0;
    wait_beat(0, -1, 40, "the first carrier 0 message");
    apb_write(section_address(0, 0), new_entry[0]);
    apb_write(section_address(0, 1), new_entry[1]);
    apb_expect(active_address(0, 0), old_entry[0]);
    if (bank_next_valid[0])
      bank_now[0] = bank_next[0];
    bank_next[0] = new_entry;
    bank_next_valid[0] = 1;
    apb_write(TOP_COMMIT, 32'h0000_0001);
    read_commit(pending);
    if (!pending)
      fail("COMMIT does not read pending right after carrier 0 was committed");
    apb_write_rejected(section_address(0, 1), section_value('h999, 0, 10), 4'hF);
    apb_write_rejected(section_address(0, 0), section_value('h999, 0, 10), 4'hF);
    fork
      follow_commit();
    join_none
  endtask

  // next update as soon as COMMIT clears
  task automatic follow_commit();
    realtime limit = $realtime + 3.0 * SYMBOL_NS;
    bit pending = 1;
    int beat;
    update_entry[0] = section_value('h456, 0, 10);
    update_entry[1] = section_value('h457, 45, 10);
    while (pending) begin
      if ($realtime > limit)
        fail("COMMIT of carrier 0 never cleared");
      #20.0;
      read_commit(pending);
    end
    apb_write(section_address(0, 0), update_entry[0]);
    apb_write(section_address(0, 1), update_entry[1]);
    beat = (rx_carrier == 0) ? rx_beats : 0;
    update_written = 1;
    $display("sections: the next update was written %0.0f ns after COMMIT read clear, with carrier 0's message at beat %0d of %0d",
      $realtime - commit_clear_time, beat, rx_expected_beats);
  endtask

  // a read that still shows the commit pending after a message with the new sections has left is wrong,
  // and so is a message with the old sections that starts well after a read showed the commit done
  localparam real CLEAR_SLACK_NS = 1000.0;
  int pending_reads = 0;
  realtime commit_clear_time = -1.0;

  task automatic read_commit(output bit pending);
    logic [31:0] data;
    realtime issued = $realtime;
    apb_read(TOP_COMMIT, data);
    pending = data[0];
    if (pending) begin
      pending_reads++;
      if (!bank_next_valid[0] && bank_switch_time[0] < issued)
        fail("COMMIT still reads pending after a message with the new sections was sent");
    end else if (bank_next_valid[0] && commit_clear_time < 0.0)
      commit_clear_time = $realtime;
  endtask

  task automatic commit_switch();
    while (!update_written) begin
      @(posedge mac_clk);
      check_streams_running("the commit of carrier 0");
    end
    apb_expect(active_address(0, 0), new_entry[0]);
    apb_expect(active_address(0, 1), new_entry[1]);
    apb_expect(section_address(0, 0), update_entry[0]);
    apb_expect(section_address(0, 1), update_entry[1]);
    while (bank_next_valid[0]) begin
      @(posedge mac_clk);
      check_streams_running("the first message with the new sections");
    end
    $display("sections: %0d pending reads, new sections from carrier 0 window %0d", pending_reads, last_good_window[0]);
  endtask

  // mac_rst_n at minimum length in mid-frame, then swept across the start and the end of frames of the first round
  task automatic mac_resets(output int cuts);
    logic [31:0] cut_before;
    logic [31:0] cut_after;
    bit pending;
    bit found;
    int steps = 0;
    cuts = 0;
    for (int step = 0; step < 9; step++) begin
      read_commit(pending);
      apb_read(TOP_CUT_COUNT, cut_before);
      if (step == 0) begin
        wait_beat(-1, 0, 120, "a frame at beat 120");
        found = 1;
      end else if (step < 5) begin
        wait_round_beat(0, 0, 0, 1, found);
        repeat (step - 1) @(posedge mac_clk);
      end else
        wait_round_beat(0, 0, step - 5, 0, found);
      if (!found)
        break;
      pulse_mac_reset(4);
      repeat (100) @(posedge mac_clk);
      apb_read(TOP_CUT_COUNT, cut_after);
      if (step == 0 && cut_after != cut_before + 1)
        fail($sformatf("CUT_COUNT moved from %0d to %0d on a reset at beat 120", cut_before, cut_after));
      if (cut_after - cut_before > 1)
        fail($sformatf("CUT_COUNT moved from %0d to %0d on one reset", cut_before, cut_after));
      cuts += cut_after - cut_before;
      steps++;
    end
    if (steps < 6)
      fail($sformatf("only %0d mac_rst_n steps found a frame of the first round", steps));
    $display("mac resets: %0d steps, %0d frames cut", steps, cuts);
  endtask

  // the stream stalls past the bin buffer deadline, so queued symbols are dropped
  task automatic stall(input realtime end_time);
    wait_beat(-1, -1, 50, "a frame to stall");
    @(negedge mac_clk);
    m_axis_tready <= 0;
    tag_pause_from = $realtime;
    tag_pause_to = end_time + TAG_LATENCY_MAX_NS;
    check_lanes_running();
    commit_while_stalled();
    if ($realtime >= end_time)
      fail($sformatf("the stall started at %0.1f us, after its planned end", $realtime / 1000.0));
    #(end_time - $realtime);
    @(negedge mac_clk);
    m_axis_tready <= 1;
  endtask

  // commit while carrier 0's next symbol waits behind the stall
  task automatic commit_while_stalled();
    bit pending;
    if (bank_next_valid[0])
      fail("carrier 0 had not switched to its committed sections before the stall");
    apb_write(TOP_COMMIT, 32'h0000_0001);
    bank_next[0] = update_entry;
    bank_next_valid[0] = 1;
    commit_clear_time = -1.0;
    read_commit(pending);
    if (!pending)
      fail("COMMIT does not read pending while the stream stalls");
    apb_write_rejected(section_address(0, 1), section_value('h999, 1, 1), 4'hF);
    apb_expect(section_address(0, 1), update_entry[1]);
    apb_expect(active_address(0, 1), new_entry[1]);
  endtask

  // COMMIT read until the bits of mask clear: pending_seen[c] is when the last read to find carrier c's bit
  // set was issued, clear_seen[c] when the first to find it clear returned
  realtime pending_seen [CARRIERS] = '{default: -1.0};
  realtime clear_seen [CARRIERS] = '{default: -1.0};

  task automatic poll_commit(input logic [15:0] mask, input realtime limit, input string what);
    logic [15:0] left = mask;
    logic [31:0] data;
    realtime issued;
    for (int c = 0; c < CARRIERS; c++)
      if (mask[c])
        pending_seen[c] = -1.0;
    while (left != 0) begin
      issued = $realtime;
      apb_read(TOP_COMMIT, data);
      if ((data & ~32'(left)) != 0)
        fail($sformatf("COMMIT reads %08h while waiting for %s, with only %04h still pending", data, what, left));
      for (int c = 0; c < CARRIERS; c++)
        if (left[c]) begin
          if (data[c])
            pending_seen[c] = issued;
          else begin
            clear_seen[c] = $realtime;
            left[c] = 0;
          end
        end
      if (left != 0 && $realtime > limit)
        fail($sformatf("COMMIT still reads %08h at %0.1f us, waiting for %s", data, $realtime / 1000.0, what));
      #100.0;
    end
  endtask

  task automatic wait_link(input int lane, input bit up, input realtime limit);
    logic [31:0] status;
    forever begin
      apb_read(lane_address(lane, LANE_STATUS), status);
      if (status[1] == up)
        return;
      if ($realtime > limit)
        fail($sformatf("lane %0d LINK_UP still reads %0d at %0.1f us", lane, status[1], $realtime / 1000.0));
      #500.0;
    end
  endtask

  // a message with the committed sections follows soon after COMMIT reads clear
  task automatic wait_switch(input int carrier);
    while (bank_next_valid[carrier]) begin
      if ($realtime > clear_seen[carrier] + 5000.0)
        fail($sformatf("COMMIT of carrier %0d read clear at %0.3f us, yet no message with its new sections followed",
          carrier, clear_seen[carrier] / 1000.0));
      @(posedge mac_clk);
    end
  endtask

  // a carrier falls silent 131,072 core cycles after its last header beat, which comes before its last message
  localparam int SILENT_CYCLES = 131072;

  function automatic realtime silent_from(int carrier);
    return last_start[carrier] + real'(SILENT_CYCLES) * 2.0 * core_half_ns;
  endfunction

  // a carrier without link switches once silent at the latest, and from then on at once, so the next
  // update is accepted straight away
  task automatic commit_without_link();
    int carrier = 5;
    logic [31:0] first = section_value('h5A5, 3, 4);
    logic [31:0] second [2] = '{section_value('h5A6, 5, 5), section_value('h5A7, 6, 6)};
    logic [31:0] status;
    realtime quiet = $realtime - last_start[carrier];
    realtime committed;
    apb_read(lane_address(carrier / 2, LANE_STATUS), status);
    if (status[1])
      fail($sformatf("lane %0d still has its link after the streams ended (STATUS %08h)", carrier / 2, status));
    if (last_start[carrier] < 0.0)
      fail($sformatf("carrier %0d sent no message before its link went", carrier));

    apb_write(section_address(carrier, 0), first);
    apb_write(TOP_COMMIT, 32'(1 << carrier));
    committed = $realtime;
    poll_commit(16'(1 << carrier), silent_from(carrier) + 5000.0, "carrier 5 without link to fall silent");
    if (clear_seen[carrier] > silent_from(carrier))
      fail($sformatf("carrier %0d's commit first read clear %0.3f us after its last message, against %0.3f us of silence",
        carrier, (clear_seen[carrier] - last_start[carrier]) / 1000.0, (silent_from(carrier) - last_start[carrier]) / 1000.0));
    apb_expect(active_address(carrier, 0), first);
    apb_expect(active_address(carrier, 1), 32'h0);
    apb_expect(section_address(carrier, 0), planned_section(carrier, 0));
    apb_expect(section_address(carrier, 1), planned_section(carrier, 1));

    apb_write(section_address(carrier, 0), second[0]);
    apb_write(section_address(carrier, 1), second[1]);
    apb_write(TOP_COMMIT, 32'(1 << carrier));
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(active_address(carrier, 0), second[0]);
    apb_expect(active_address(carrier, 1), second[1]);
    apb_expect(section_address(carrier, 0), first);
    apb_expect(section_address(carrier, 1), 32'h0);
    $display("commit without link: carrier %0d, last message %0.1f us before the first commit, which read clear after %0.0f ns; the second update switched at once",
      carrier, quiet / 1000.0, clear_seen[carrier] - committed);
  endtask

  // every window of the streams has been sent or lost, so the counters add up
  task automatic check_counts(input int cuts);
    logic [31:0] started;
    logic [31:0] dropped;
    int total = 0;
    int lost_started;
    wait_all_windows("the last windows");
    wait_quiet();
    for (int c = 0; c < CARRIERS; c++)
      total += windows_of(c);
    apb_read(TOP_FRAME_COUNT, started);
    apb_read(TOP_DROP_COUNT, dropped);
    lost_started = int'(started) - frames_good_total - frames_aborted - frames_aborted_short;
    if (lost_started < cuts)
      fail($sformatf("FRAME_COUNT %0d leaves %0d messages lost to mac_rst_n, CUT_COUNT counts %0d", started, lost_started, cuts));
    if (int'(dropped) + int'(started) != total + frames_aborted + frames_aborted_short)
      fail($sformatf("DROP_COUNT %0d and FRAME_COUNT %0d do not account for %0d windows with %0d aborted messages",
        dropped, started, total, frames_aborted + frames_aborted_short));
    if (frames_aborted + frames_aborted_short == 0 || dropped == 0)
      fail($sformatf("the stall gave %0d aborted messages and %0d drops", frames_aborted + frames_aborted_short, dropped));
    apb_expect(TOP_CUT_COUNT, 32'(cuts));
    apb_expect(TOP_COMMIT, 32'h0);
    if (bank_next_valid[0])
      fail("carrier 0 sent no message with the sections committed during the stall");
    for (int lane = 0; lane < LANES; lane++)
      apb_expect(lane_address(lane, LANE_WIN_COUNT), {16'(windows_of(2 * lane + 1)), 16'(windows_of(2 * lane))});
    $display("back-off: largest PRB deviation %0d", largest_deviation);
    $display("events: %0d messages started, %0d cut by mac_rst_n, %0d symbols dropped, %0d aborted", started, cuts, dropped,
      frames_aborted + frames_aborted_short);
  endtask

  // apb_presetn swept across a write and across a lane register read, while no message is sent
  task automatic apb_resets();
    logic [31:0] read_data;
    bit error;
    bit lost;
    int good_before = frames_good_total;
    for (int step = 0; step < 10; step++) begin
      logic [31:0] earlier;
      logic [31:0] written = 32'h5A00_0000 | 32'(step * 'h1111);
      logic [31:0] read_back;
      apb_read(DST_MAC_LO, earlier);
      fork
        if (step % 2 == 0)
          apb_access(1, DST_MAC_LO, written, 4'hF, 0, read_data, error, lost);
        else
          apb_access(0, lane_address(7, LANE_ID), '0, 4'h0, 0, read_data, error, lost);
        begin
          @(posedge apb_pclk);
          repeat (step / 2) @(posedge apb_pclk);
          apb_presetn <= 0;
        end
      join
      repeat (3) @(posedge apb_pclk);
      apb_presetn <= 1;
      apb_access(0, DST_MAC_LO, '0, 4'h0, 1, read_back, error, lost);
      if (error || lost)
        fail($sformatf("first access after apb_presetn at step %0d failed", step));
      if (read_back != earlier && !(step % 2 == 0 && read_back == written))
        fail($sformatf("DST_MAC_LO reads %08h after apb_presetn at step %0d, %08h earlier", read_back, step, earlier));
      apb_expect(lane_address(7, LANE_ID), LANE_ID_VALUE);
    end
    if (frames_good_total != good_before)
      fail("messages were sent during the apb_presetn steps");
    apb_write(DST_MAC_LO, cfg_dst_mac[31:0]);
  endtask

  // core_rst_n swept across a lane register read
  task automatic core_resets();
    logic [31:0] read_data;
    bit error;
    bit lost;
    for (int step = 0; step < 16; step++) begin
      fork
        apb_access(0, lane_address(step % 8, LANE_DETECT), '0, 4'h0, 0, read_data, error, lost);
        begin
          @(posedge apb_pclk);
          repeat (1 + 3 * step) @(posedge core_clk);
          core_rst_n <= 0;
          repeat (8) @(posedge core_clk);
          core_rst_n <= 1;
        end
      join
      if (!error && read_data != 32'hA18)
        fail($sformatf("lane DETECT reads %08h across a core reset at step %0d", read_data, step));
      @(posedge apb_pclk);
      apb_access(0, TOP_ID, '0, 4'h0, 1, read_data, error, lost);
      if (!error && read_data != TOP_ID_VALUE)
        fail($sformatf("ID reads %08h after a core reset at step %0d", read_data, step));
      apb_wait_ready("a core reset step");
      apb_expect(lane_address(step % 8, LANE_GAIN), 32'd16);
    end
    reset_config_model();
  endtask

  // core_rst_n alone at minimum length while a frame is on the stream
  task automatic core_reset_in_frame();
    logic [31:0] read_data;
    bit error;
    bit lost;
    wait_beat(-1, -1, 120, "a frame at beat 120");
    abort_required = 1;
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge apb_pclk);
    apb_access(0, TOP_ID, '0, 4'h0, 1, read_data, error, lost);
    if (!error && read_data != TOP_ID_VALUE)
      fail($sformatf("first access after core reset reads %08h", read_data));
    apb_wait_ready("core reset in mid-frame");
    wait_quiet();
    if (abort_required)
      fail("no abort beat ended the frame cut by the core reset");
    reset_config_model();
    apb_expect(TOP_FRAME_COUNT, 32'h0);
    apb_expect(TOP_DROP_COUNT, 32'h0);
    check_top_config_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] status;
      apb_read(lane_address(lane, LANE_STATUS), status);
      if ((!status[0] && !cpri_ended[lane]) || status[5:2] != 0)
        fail($sformatf("lane %0d STATUS reads %08h after the core reset, expected sync kept and loops cleared", lane, status));
      apb_expect(lane_address(lane, LANE_WIN_COUNT), 32'h0);
      apb_expect(lane_address(lane, LANE_GAIN), 32'd16);
    end

    // the reset handshake of every CPRI FIFO marks its first entry
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] count;
      apb_read(lane_address(lane, LANE_DISC_COUNT), count);
      if (!cpri_ended[lane] && count != 32'h1)
        fail($sformatf("lane %0d DISC_COUNT reads %0d after the core reset, expected the one mark of the FIFO handshake", lane, count));
    end
    if (cpri_ended == '1)
      fail("every stream ended before the core reset, so no lane shows its sync kept");
  endtask

  // core_rst_n with lane 7's CPRI clock stopped on the second cpri7_clk edge after the release. Two edges are
  // too few for REQ to pass the two synchronizer stages and return as ACK, so the FIFO's core side must take
  // no entry until the clock runs again.
  localparam int STOPPED_LANE = 7;
  localparam int STOPPED_STEPS = 6;

  task automatic core_reset_stopped_link();
    logic [31:0] status;
    logic [31:0] count;
    for (int step = 0; step < STOPPED_STEPS; step++) begin
      if (cpri_ended[STOPPED_LANE])
        fail($sformatf("lane %0d's stream ended before core reset %0d with its clock stopped", STOPPED_LANE, step));
      // release at another word of the basic frame and another core phase each step
      do
        @(posedge cpri_clk[STOPPED_LANE]);
      while (g_link[STOPPED_LANE].position % 16 != (5 * step) % 16);
      repeat ((7 * step) % 18) @(posedge core_clk);
      pulse_core_reset(8);
      repeat (2) @(posedge cpri_clk[STOPPED_LANE]);
      cpri_clock_on[STOPPED_LANE] = 0;
      apb_wait_ready("a core reset with a stopped CPRI clock");

      // past the link timeout of 1,024 cycles that a single entry taken would start
      repeat (2000) @(posedge core_clk);
      apb_read(lane_address(STOPPED_LANE, LANE_STATUS), status);
      apb_read(lane_address(STOPPED_LANE, LANE_DISC_COUNT), count);
      if (status[1] || count != 0)
        fail($sformatf("lane %0d reads STATUS %08h and DISC_COUNT %0d with its CPRI clock stopped since the core reset of step %0d, expected no entry",
          STOPPED_LANE, status, count, step));

      cpri_clock_on[STOPPED_LANE] = 1;
      repeat (64) @(posedge cpri_clk[STOPPED_LANE]);
      apb_expect(lane_address(STOPPED_LANE, LANE_STATUS), 32'h3);
      apb_expect(lane_address(STOPPED_LANE, LANE_DISC_COUNT), 32'h1);
    end
    reset_config_model();
    $display("stopped link: %0d core resets with lane %0d's CPRI clock stopped after two edges, no entry taken until it ran again",
      STOPPED_STEPS, STOPPED_LANE);
  endtask

  // every reset together at minimum length
  task automatic all_resets();
    logic [31:0] read_data;
    bit error;
    bit lost;
    for (int lane = 0; lane < LANES; lane++)
      cpri_reset_pulses[lane]++;
    fork
      pulse_core_reset(8);
      pulse_mac_reset(4);
      pulse_apb_reset(4);
    join
    apb_access(0, TOP_ID, '0, 4'h0, 1, read_data, error, lost);
    if (!error && read_data != TOP_ID_VALUE)
      fail($sformatf("first access after every reset reads %08h", read_data));
    apb_wait_ready("every reset");
    reset_config_model();
    check_top_config_reset();
    frames_good_total = 0;
    frames_aborted = 0;
    frames_aborted_short = 0;
    windows_skipped = 0;
    for (int c = 0; c < CARRIERS; c++)
      frames_good[c] = 0;
  endtask

  // runs

  bit tready_random = 0;

  // drive the stream handshake away from the clock edge so that design and monitor see one value
  initial forever begin
    @(negedge mac_clk);
    if (tready_random)
      m_axis_tready <= ($urandom_range(0, 99) >= 8);
  end

  // two clean rounds of every carrier give the figures and the activity for power, the third round and a relock carry the events
  task automatic run_workload();
    real stated_mbps;
    real measured_mbps = 0.0;
    longint bytes_per_round = 0;
    int cuts;

    case_configuration = 1;
    check_model_frames = 1;
    tready_random = 1;
    bring_up();
    wait_frames(1, "the first window of every carrier");
    check_lanes_running();
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, LANE_LOS_COUNT), 32'h0);
      apb_expect(lane_address(lane, LANE_DISC_COUNT), 32'h1);
    end
    wait_frames(2, "the second window of every carrier");
    wait_quiet();
    for (int c = 0; c < CARRIERS; c++)
      if (frames_good[c] != 2)
        fail($sformatf("carrier %0d sent %0d frames by the end of the second round", c, frames_good[c]));
    apb_expect(TOP_FRAME_COUNT, 32'(frames_good_total));
    apb_expect(TOP_DROP_COUNT, 32'h0);
    apb_expect(TOP_CUT_COUNT, 32'h0);
    apb_expect(TOP_COMMIT, 32'h0);
    for (int c = 0; c < CARRIERS; c++)
      for (int e = 0; e < 2; e++)
        apb_expect(active_address(c, e), planned_section(c, e));
    for (int lane = 0; lane < LANES; lane++)
      apb_expect(lane_address(lane, LANE_WIN_COUNT), 32'h0002_0002);

    // rate over one symbol period of each carrier
    for (int c = 0; c < CARRIERS; c++) begin
      measured_mbps += real'(carrier_window_bytes[c][0]) * 8.0e3 / (carrier_window_time[c][1] - carrier_window_time[c][0]);
      bytes_per_round += 26 + sections_size(planned_section(c, 0), planned_section(c, 1));
    end
    stated_mbps = real'(bytes_per_round) * 8.0 * 14000.0 / 1.0e6;
    if (measured_mbps < 0.97 * stated_mbps)
      fail($sformatf("the stream carried %0.0f Mb/s against %0.0f Mb/s at 14 symbols a millisecond", measured_mbps, stated_mbps));

    $display("FIGURE frames %0d", frames_good_total);
    $display("FIGURE stream_mbps %0.0f", measured_mbps);
    $display("FIGURE stated_mbps %0.0f", stated_mbps);
    $display("FIGURE traffic_start_ns %0.0f", first_frame_time);
    $display("FIGURE workload_ns %0.0f", $realtime);
    $display("FIGURE cycles %0d", core_cycles);

    // resets from the third round on
    tready_random = 0;
    m_axis_tready <= 1;
    core_reset_in_frame();
    core_reset_stopped_link();
    apb_resets();
    core_resets();
    all_resets();

    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier_window_time[c][0] == 0.0)
        fail($sformatf("carrier %0d sent no window 0 in the first round", c));
      window_offset[c] = carrier_window_time[c][0] - links_started;
    end

    // relock with the varied sections, then the events of its rounds
    case_configuration = 0;
    check_model_frames = 0;
    configure_traffic();
    restart_links(1);
    order_check = 1;
    commit_in_flight();
    mac_resets(cuts);
    commit_switch();
    seq_strict = 0;

    // the stall ends just after stream a's carrier 1 symbols of the last round complete, while stream b's
    // carrier 1 symbols of the round before still wait, so the oldest symbols are not the lowest carriers
    stall(links_started + window_offset[9] + 2.0 * SYMBOL_NS + 8000.0);
    check_counts(cuts);
    check_review_cases(1);
    commit_without_link();
  endtask

  task automatic check_review_cases(input bit symbol_seven);
    if (tags_checked == 0 || (symbol_seven && !tag_symbols[7]))
      fail($sformatf("%0d messages checked against the CPRI timing, symbols seen %014b", tags_checked, tag_symbols));
    if (tones_checked == 0)
      fail("no message covered the tones of stream a");
    if (gap_checked_frames == 0)
      fail("no frame was sent with m_axis_tready high throughout");
    $display("tags: %0d messages match the CPRI timing, symbols %014b, %0.1f to %0.1f us after their last sample",
      tags_checked, tag_symbols, tag_latency_min / 1000.0, tag_latency_max / 1000.0);
    $display("tones: %0d covered, each the strongest subcarrier of its message", tones_checked);
    $display("gaps: none in %0d frames sent with m_axis_tready high throughout (%0d others)", gap_checked_frames, gap_exempt_frames);
  endtask

  // carrier 0 alone at one section of 100 PRBs, then every carrier, m_axis_tready always high
  task automatic run_full_rate();
    case_configuration = 1;
    full_rate_plan = 1;
    only_carrier = 0;
    seq_strict = 0;
    bring_up();
    while (frames_good[0] == 0) begin
      @(posedge mac_clk);
      check_streams_running("the first carrier 0 message");
    end
    if (frames_good_total != 1 || frames_aborted + frames_aborted_short != 0 || idle_full_frames != 1)
      fail("carrier 0's first message did not leave alone on an idle stream");

    // carriers without a section are switched on by a commit
    only_carrier = -1;
    for (int c = 1; c < CARRIERS; c++) begin
      apb_write(section_address(c, 0), planned_section(c, 0));
      bank_next[c][0] = planned_section(c, 0);
      bank_next[c][1] = 32'h0;
      bank_next_valid[c] = 1;
    end
    apb_write(TOP_COMMIT, 32'h0000_FFFE);
    wait_frames(1, "a message of every carrier");
    while (frames_good[0] < 2) begin
      @(posedge mac_clk);
      check_streams_running("the second carrier 0 message");
    end
    wait_quiet();
    for (int c = 0; c < CARRIERS; c++)
      if (bank_next_valid[c])
        fail($sformatf("carrier %0d sent no message with its committed section", c));
    apb_expect(TOP_DROP_COUNT, 32'h0);
    apb_expect(TOP_COMMIT, 32'h0);
    $display("full rate: carrier 0 alone, then %0d frames of 100 PRBs, %0d of them started on an idle stream",
      frames_good_total - 1, idle_full_frames);
    check_review_cases(0);
  endtask

  // with uplane_tx idle a header beat leads its message by the symbol's bin writes, about 1.2 us
  localparam real SILENCE_SLACK_NS = 3000.0;

  // lanes 0 and 2 alone: carriers 0 and 1 hold a commit until their next take while they send and until they
  // fall silent once lane 0's link stops; lane 2 loses its link before its first symbol, takes two updates
  // at once, and sends with the second when the link returns
  task automatic run_silence();
    logic [31:0] early [2];
    logic [31:0] kept [2];
    logic [31:0] sent [2][2];
    logic [31:0] held [2][2];
    logic [31:0] late [2];
    realtime deadline;

    case_configuration = 1;
    power_on_reset();
    apb_wait_ready("power-on reset");
    configure_traffic();

    // silent since the reset, so every carrier has switched already
    apb_expect(TOP_COMMIT, 32'h0);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int e = 0; e < 2; e++)
        apb_expect(active_address(c, e), planned_section(c, e));
      bank_now[c] = bank_next[c];
      bank_next_valid[c] = 0;
    end

    #(40.0 * CPRI_HALF_NS);
    links_started = $realtime;
    for (int lane = 0; lane <= 2; lane += 2) begin
      cpri_restarts[lane]++;
      cpri_playing[lane] = 1;
    end

    // lane 2 without link
    wait_link(2, 1, links_started + 100_000.0);
    cpri_clock_on[2] = 0;
    wait_link(2, 0, $realtime + 5000.0);
    early = '{section_value('h4A0, 20, 30), section_value('h4A1, 60, 40)};
    kept = '{section_value('h4B0, 0, 45), section_value('h4B1, 50, 10)};
    apb_write(section_address(4, 0), early[0]);
    apb_write(section_address(4, 1), early[1]);
    apb_write(TOP_COMMIT, 32'h0000_0010);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(active_address(4, 0), early[0]);
    apb_expect(active_address(4, 1), early[1]);
    apb_write(section_address(4, 0), kept[0]);
    apb_write(section_address(4, 1), kept[1]);
    apb_write(TOP_COMMIT, 32'h0000_0010);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(active_address(4, 0), kept[0]);
    apb_expect(active_address(4, 1), kept[1]);
    apb_expect(section_address(4, 0), early[0]);
    bank_now[4] = kept;

    // lane 2's link returns 100 us after lane 0's, so the two lanes' messages never meet
    if ($realtime < links_started + 100_000.0)
      #(links_started + 100_000.0 - $realtime);
    cpri_clock_on[2] = 1;
    cpri_reset_pulses[2]++;
    #(40.0 * CPRI_HALF_NS);
    cpri_restarts[2]++;

    // carriers 0 and 1 sending
    wait_beat(1, -1, 4, "carrier 1's first message");
    sent[0] = '{section_value('h0C1, 4, 40), section_value('h0C2, 60, 30)};
    sent[1] = '{section_value('h1C1, 0, 100), 32'h0};
    for (int c = 0; c < 2; c++)
      for (int e = 0; e < 2; e++)
        apb_write(section_address(c, e), sent[c][e]);
    apb_write(TOP_COMMIT, 32'hFFFF_0001);
    apb_expect(TOP_COMMIT, 32'h0000_0001);
    apb_write(TOP_COMMIT, 32'h0000_0002);
    apb_expect(TOP_COMMIT, 32'h0000_0003);
    apb_write(TOP_COMMIT, 32'h0);
    apb_expect(TOP_COMMIT, 32'h0000_0003);
    apb_write_rejected(TOP_COMMIT, 32'h0000_0100, 4'h0);
    apb_expect(TOP_COMMIT, 32'h0000_0003);
    apb_expect(active_address(8, 0), planned_section(8, 0));
    apb_write_rejected(section_address(0, 0), section_value('h999, 1, 1), 4'hF);
    apb_write_rejected(section_address(1, 1), section_value('h999, 1, 1), 4'hF);
    apb_expect(section_address(0, 0), sent[0][0]);
    apb_expect(section_address(1, 1), sent[1][1]);
    apb_expect(active_address(0, 0), planned_section(0, 0));
    apb_expect(active_address(1, 1), planned_section(1, 1));
    apb_write(section_address(3, 0), section_value('h3C1, 1, 1));
    apb_expect(section_address(3, 0), section_value('h3C1, 1, 1));
    for (int c = 0; c < 2; c++) begin
      bank_next[c] = sent[c];
      bank_next_valid[c] = 1;
    end
    deadline = last_start[0] + SYMBOL_NS - 5000.0;
    if ($realtime < deadline)
      #(deadline - $realtime);
    poll_commit(16'h0003, $realtime + SYMBOL_NS, "the second messages of carriers 0 and 1");
    for (int c = 0; c < 2; c++) begin
      if (pending_seen[c] < 0.0)
        fail($sformatf("carrier %0d's commit read clear at %0.3f us, before its next message, while the carrier sends",
          c, clear_seen[c] / 1000.0));
      wait_switch(c);
      if (pending_seen[c] < bank_switch_time[c] - CLEAR_SLACK_NS || clear_seen[c] > bank_switch_time[c] + CLEAR_SLACK_NS)
        fail($sformatf("carrier %0d's commit last read pending at %0.3f us and first read clear at %0.3f us, around its message with the new sections at %0.3f us",
          c, pending_seen[c] / 1000.0, clear_seen[c] / 1000.0, bank_switch_time[c] / 1000.0));
      $display("silence: carrier %0d sending, commit pending until %0.0f ns before its next message and clear %0.0f ns after its start",
        c, bank_switch_time[c] - pending_seen[c], clear_seen[c] - bank_switch_time[c]);
    end

    // lane 0's link stops after both messages
    cpri_clock_on[0] = 0;
    wait_link(0, 0, $realtime + 5000.0);
    held[0] = '{section_value('h0D1, 0, 100), 32'h0};
    held[1] = '{section_value('h1D1, 30, 30), section_value('h1D2, 70, 30)};
    for (int c = 0; c < 2; c++)
      for (int e = 0; e < 2; e++)
        apb_write(section_address(c, e), held[c][e]);
    apb_write(TOP_COMMIT, 32'h0000_0003);
    apb_expect(TOP_COMMIT, 32'h0000_0003);
    $display("silence: lane 0's link stopped; carriers 0 and 1 committed %0.1f and %0.1f us after their last messages",
      ($realtime - last_start[0]) / 1000.0, ($realtime - last_start[1]) / 1000.0);

    // still pending shortly before carrier 0 can fall silent
    deadline = silent_from(0) - 5000.0;
    if ($realtime > deadline)
      fail("lane 0's link went too late to see its commits wait");
    #(deadline - $realtime);
    apb_expect(TOP_COMMIT, 32'h0000_0003);
    apb_write_rejected(section_address(0, 1), section_value('h999, 2, 2), 4'hF);
    apb_write_rejected(section_address(1, 0), section_value('h999, 2, 2), 4'hF);
    apb_expect(section_address(0, 1), held[0][1]);
    apb_expect(section_address(1, 0), held[1][0]);
    apb_expect(active_address(0, 0), sent[0][0]);
    apb_expect(active_address(1, 0), sent[1][0]);

    poll_commit(16'h0003, silent_from(1) + 5000.0, "carriers 0 and 1 to fall silent");
    for (int c = 0; c < 2; c++) begin
      if (pending_seen[c] < silent_from(c) - SILENCE_SLACK_NS || clear_seen[c] > silent_from(c))
        fail($sformatf("carrier %0d's commit last read pending %0.3f us and first read clear %0.3f us after its last message, against %0.3f us of silence",
          c, (pending_seen[c] - last_start[c]) / 1000.0, (clear_seen[c] - last_start[c]) / 1000.0, (silent_from(c) - last_start[c]) / 1000.0));
      $display("silence: carrier %0d without link, commit pending %0.3f us and clear %0.3f us after its last message",
        c, (pending_seen[c] - last_start[c]) / 1000.0, (clear_seen[c] - last_start[c]) / 1000.0);
      for (int e = 0; e < 2; e++) begin
        apb_expect(active_address(c, e), held[c][e]);
        apb_expect(section_address(c, e), sent[c][e]);
      end
      bank_now[c] = held[c];
    end

    // carrier 0 silent: the next update switches at once
    late = '{section_value('h0E1, 10, 10), section_value('h0E2, 40, 20)};
    apb_write(section_address(0, 0), late[0]);
    apb_write(section_address(0, 1), late[1]);
    apb_write(TOP_COMMIT, 32'h0000_0001);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(active_address(0, 0), late[0]);
    apb_expect(active_address(0, 1), late[1]);
    apb_expect(section_address(0, 0), held[0][0]);
    bank_now[0] = late;

    // lane 2's carriers after its link returned
    while (frames_good[4] == 0 || frames_good[5] == 0) begin
      if ($realtime > links_started + 100_000.0 + 600_000.0)
        fail("lane 2 sent no message after its link returned");
      @(posedge mac_clk);
    end
    $display("silence: carriers 4 and 5 sent %0d and %0d messages after lane 2's link returned, carrier 4's with its second update whole",
      frames_good[4], frames_good[5]);
    check_review_cases(0);
  endtask

  task automatic run_apb();
    logic [31:0] read_data;
    logic [31:0] kept;
    bit error;
    bit lost;

    // an access in the first cycle after apb_presetn, every reset held for its minimum length
    #(10.0 * CPRI_HALF_NS);
    cpri_reset_hold = '0;
    repeat (4) @(posedge apb_pclk);
    @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge mac_clk);
    mac_rst_n <= 1;
    repeat (30) @(posedge apb_pclk);
    apb_presetn <= 1;
    apb_access(0, TOP_ID, '0, 4'h0, 1, read_data, error, lost);
    if (error || lost || read_data != TOP_ID_VALUE)
      fail($sformatf("first access after apb_presetn reads %08h with error %0d", read_data, error));

    // reset values
    apb_expect(TOP_ID | 16'h3, TOP_ID_VALUE);
    apb_expect(TOP_DROP_COUNT, 32'h0);
    apb_expect(TOP_CUT_COUNT, 32'h0);
    apb_expect(TOP_FRAME_COUNT, 32'h0);
    check_top_config_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_reset_values(lane);
      apb_expect(lane_address(lane, LANE_STATUS), 32'h0);
    end

    // read-write registers
    apb_write(TOP_CTRL, 32'hFFFF_FFFE);
    apb_expect(TOP_CTRL, 32'h0);
    apb_write(TOP_CTRL, 32'hFFFF_FFFF);
    apb_expect(TOP_CTRL, 32'h1);
    apb_write(TOP_CTRL, 32'h0);
    apb_write(DST_MAC_LO, 32'hA5C3_0F96);
    apb_write(DST_MAC_HI, 32'hFFFF_5AC3);
    apb_write(SRC_MAC_LO, 32'h5A3C_F069);
    apb_write(SRC_MAC_HI, 32'h1234_A53C);
    apb_write(ETHERTYPE, 32'h9876_88B5);
    apb_expect(DST_MAC_LO, 32'hA5C3_0F96);
    apb_expect(DST_MAC_HI, 32'h0000_5AC3);
    apb_expect(SRC_MAC_LO, 32'h5A3C_F069);
    apb_expect(SRC_MAC_HI, 32'h0000_A53C);
    apb_expect(ETHERTYPE, 32'h0000_88B5);
    for (int c = 0; c < CARRIERS; c++)
      apb_write(eaxc_address(c), 32'hABCD_0000 | 32'(16'h8001 + 16'(c * 'h0403)));
    for (int c = 0; c < CARRIERS; c++)
      apb_expect(eaxc_address(c), 32'(16'h8001 + 16'(c * 'h0403)));

    // sections and their range rule
    apb_write(section_address(3, 0), 32'hFEDF_8AB2);
    apb_expect(section_address(3, 0), section_value('hFED, 10, 50));
    apb_write(section_address(4, 0), section_value('h001, 99, 1));
    apb_expect(section_address(4, 0), section_value('h001, 99, 1));
    apb_write(section_address(4, 1), section_value('h002, 0, 0));
    apb_write_rejected(section_address(4, 1), section_value('h003, 100, 0), 4'hF);
    apb_write_rejected(section_address(4, 1), section_value('h003, 99, 2), 4'hF);
    apb_write_rejected(section_address(4, 1), section_value('h003, 0, 101), 4'hF);
    apb_write_rejected(section_address(4, 1), section_value('h003, 127, 127), 4'hF);
    apb_write_rejected(section_address(4, 1), section_value('h003, 51, 50), 4'hF);
    apb_expect(section_address(4, 1), section_value('h002, 0, 0));
    for (int c = 0; c < CARRIERS; c++)
      for (int e = 0; e < 2; e++)
        if (c != 4 && !(c == 3 && e == 0))
          apb_write(section_address(c, e), section_value(c * 37 + e, c * 3 + e, 100 - c * 3 - e));
    for (int c = 0; c < CARRIERS; c++)
      for (int e = 0; e < 2; e++)
        if (c != 4 && !(c == 3 && e == 0))
          apb_expect(section_address(c, e), section_value(c * 37 + e, c * 3 + e, 100 - c * 3 - e));

    // no carrier has had a header beat since the reset, so a commit swaps its banks at once and only
    // the bits written as 1 swap; pending bits and rejected section writes are checked in the silence run
    apb_write(TOP_COMMIT, 32'hFFFF_0005);
    apb_expect(TOP_COMMIT, 32'h0);
    for (int c = 0; c < CARRIERS; c++)
      for (int e = 0; e < 2; e++)
        apb_expect(active_address(c, e), (c == 0 || c == 2) ? section_value(c * 37 + e, c * 3 + e, 100 - c * 3 - e) : 32'h0);
    apb_expect(section_address(0, 0), 32'h0);
    apb_expect(section_address(2, 1), 32'h0);
    apb_write(TOP_COMMIT, 32'h0000_0010);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_write(TOP_COMMIT, 32'h0);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(active_address(0, 0), section_value(0, 0, 100));
    apb_expect(active_address(2, 1), section_value(75, 7, 93));
    apb_expect(active_address(4, 0), section_value('h001, 99, 1));
    apb_expect(section_address(4, 0), 32'h0);

    // second update of a silent carrier, accepted and switched in at once
    apb_write(section_address(0, 0), section_value('h777, 1, 1));
    apb_write(section_address(4, 1), section_value('h778, 2, 2));
    apb_expect(section_address(0, 0), section_value('h777, 1, 1));
    apb_expect(active_address(0, 0), section_value(0, 0, 100));
    apb_write(TOP_COMMIT, 32'h0000_0011);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(active_address(0, 0), section_value('h777, 1, 1));
    apb_expect(active_address(0, 1), 32'h0);
    apb_expect(active_address(4, 1), section_value('h778, 2, 2));
    apb_expect(section_address(0, 0), section_value(0, 0, 100));
    apb_expect(section_address(0, 1), section_value(1, 1, 99));
    apb_expect(section_address(4, 1), section_value('h002, 0, 0));
    apb_write(section_address(1, 0), section_value('h777, 1, 1));
    apb_expect(section_address(1, 0), section_value('h777, 1, 1));
    apb_expect(active_address(1, 0), 32'h0);

    // partial strobes and read-only registers change nothing
    apb_write_rejected(TOP_CTRL, 32'h1, 4'h1);
    apb_write_rejected(TOP_CTRL, 32'h1, 4'h7);
    apb_write_rejected(DST_MAC_LO, 32'h1111_1111, 4'hE);
    apb_write_rejected(ETHERTYPE, 32'h0000_0800, 4'h3);
    apb_write_rejected(section_address(5, 0), section_value('h222, 2, 2), 4'h8);
    apb_write_rejected(lane_address(5, LANE_GAIN), 32'h0000_0123, 4'h1);
    apb_write_rejected(TOP_COMMIT, 32'h0000_0100, 4'h0);
    apb_expect(TOP_CTRL, 32'h0);
    apb_expect(DST_MAC_LO, 32'hA5C3_0F96);
    apb_expect(ETHERTYPE, 32'h0000_88B5);
    apb_expect(section_address(5, 0), section_value(5 * 37, 15, 85));
    apb_expect(lane_address(5, LANE_GAIN), 32'd16);
    apb_expect(TOP_COMMIT, 32'h0);
    apb_expect(active_address(8, 0), 32'h0);
    apb_write_rejected(TOP_ID, 32'h0, 4'hF);
    apb_write_rejected(TOP_DROP_COUNT, 32'h5, 4'hF);
    apb_write_rejected(TOP_CUT_COUNT, 32'h5, 4'hF);
    apb_write_rejected(TOP_FRAME_COUNT, 32'h5, 4'hF);
    apb_write_rejected(active_address(7, 1), section_value('h1, 1, 1), 4'hF);
    apb_expect(TOP_ID, TOP_ID_VALUE);
    apb_expect(TOP_DROP_COUNT, 32'h0);
    apb_expect(TOP_CUT_COUNT, 32'h0);
    apb_expect(TOP_FRAME_COUNT, 32'h0);
    apb_expect(active_address(7, 1), 32'h0);

    // unused addresses
    for (int i = 0; i < 14; i++) begin
      apb_read_rejected(unused_addresses[i]);
      apb_write_rejected(unused_addresses[i], 32'hFFFF_FFFF, 4'hF);
    end

    // lane registers of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      apb_write(lane_address(lane, LANE_CTRL), 32'hFFFF_FFFC | 32'(lane & 3));
      apb_write(lane_address(lane, LANE_LOOP), 32'hFFFF_FF08 | 32'(lane << 4) | 32'(7 - lane));
      apb_write(lane_address(lane, LANE_DETECT), 32'hFFFF_F080 | 32'(lane << 8) | 32'(lane * 13));
      apb_write(lane_address(lane, LANE_BACKOFF), 32'(60 + 2 * lane));
      apb_write(lane_address(lane, LANE_GAIN), 32'hFFFF_F000 | 32'(lane * 300 + 7));
      for (int number = LANE_STATUS; number <= LANE_ID; number++)
        apb_write_rejected(lane_address(lane, number), 32'hFFFF_FFFF, 4'hF);
      apb_read_rejected(lane_address(lane, 11));
      apb_read_rejected(lane_address(lane, 63));
      apb_write_rejected(lane_address(lane, 11), 32'h1, 4'hF);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, LANE_ID), LANE_ID_VALUE);
      apb_expect(lane_address(lane, LANE_CTRL), 32'(lane & 3));
      apb_expect(lane_address(lane, LANE_LOOP), 32'(lane << 4) | 32'(7 - lane));
      apb_expect(lane_address(lane, LANE_DETECT), 32'(lane << 8) | 32'(lane * 13));
      apb_expect(lane_address(lane, LANE_BACKOFF), (60 + 2 * lane > 72) ? 32'd72 : 32'(60 + 2 * lane));
      apb_expect(lane_address(lane, LANE_GAIN), 32'(lane * 300 + 7));
      apb_expect(lane_address(lane, LANE_STATUS), 32'h0);
      apb_expect(lane_address(lane, LANE_WIN_COUNT), 32'h0);
    end
    apb_write(lane_address(2, LANE_BACKOFF), 32'd127);
    apb_expect(lane_address(2, LANE_BACKOFF), 32'd72);
    apb_write(lane_address(2, LANE_BACKOFF), 32'd73);
    apb_expect(lane_address(2, LANE_BACKOFF), 32'd72);
    apb_write(lane_address(2, LANE_BACKOFF), 32'd0);
    apb_expect(lane_address(2, LANE_BACKOFF), 32'd0);

    // core held in reset
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (4) @(posedge apb_pclk);
    apb_access(0, TOP_ID, '0, 4'h0, 0, read_data, error, lost);
    if (!error)
      fail($sformatf("read of ID with the core in reset completed without apb_pslverr, data %08h", read_data));
    apb_access(0, lane_address(6, LANE_ID), '0, 4'h0, 0, read_data, error, lost);
    if (!error)
      fail("lane read with the core in reset completed without apb_pslverr");
    apb_access(1, TOP_CTRL, 32'h1, 4'hF, 0, read_data, error, lost);
    if (!error)
      fail("write of CTRL with the core in reset completed without apb_pslverr");
    @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge apb_pclk);
    apb_access(0, TOP_ID, '0, 4'h0, 1, read_data, error, lost);
    if (!error && read_data != TOP_ID_VALUE)
      fail($sformatf("first access after core reset reads %08h", read_data));
    apb_wait_ready("core reset");

    // the core reset restores every configuration register
    check_top_config_reset();
    for (int lane = 0; lane < LANES; lane++)
      check_lane_reset_values(lane);

    // apb reset in the middle of a write, then an access in its first cycle
    apb_write(DST_MAC_LO, 32'h1357_9BDF);
    fork
      apb_access(1, DST_MAC_LO, 32'h2468_ACE0, 4'hF, 0, read_data, error, lost);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        apb_presetn <= 0;
      end
    join
    repeat (3) @(posedge apb_pclk);
    apb_presetn <= 1;
    apb_access(0, DST_MAC_LO, '0, 4'h0, 1, read_data, error, lost);
    if (error || lost || !(read_data inside {32'h1357_9BDF, 32'h2468_ACE0}))
      fail($sformatf("first access after apb_presetn in a write reads %08h with error %0d", read_data, error));
    apb_expect(TOP_ID, TOP_ID_VALUE);

    // a write with partial strobes from the first cycle after apb_presetn fails at once
    apb_read(DST_MAC_LO, kept);
    @(posedge apb_pclk);
    apb_presetn <= 0;
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn <= 1;
    apb_access(1, DST_MAC_LO, 32'h0F0F_0F0F, 4'h3, 1, read_data, error, lost);
    if (!error || lost)
      fail($sformatf("write with strobes 3 right after apb_presetn completed with error %0d, lost %0d", error, lost));
    apb_expect(DST_MAC_LO, kept);
  endtask

  // main

  initial begin
    automatic real period_ns = 0.904;
    automatic real watchdog_us = 2000.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us waiting for %s", watchdog_us, waiting_for));
      end
    join_none

    load_cases();
    index_model_frames();
    reset_config_model();
    case (test_name)
      "workload": run_workload();
      "apb": run_apb();
      "full_rate": run_full_rate();
      "silence": run_silence();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    pass();
  end

endmodule
