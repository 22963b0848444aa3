`timescale 1ns/1ps

module fhgw_lane_tb;

  localparam real CPRI_PERIOD = 16.276;
  localparam int HYPERFRAME = 4096;
  localparam int HFN_OFFSET = 1024;
  localparam int BEATS = 1201;
  localparam int WINDOW_WORDS = 4112;
  localparam int DRAIN_CYCLES = 40000;
  localparam int SHOWN_MISMATCHES = 4;

  localparam int MAX_WORDS = 1 << 20;
  localparam int MAX_LINES = 1 << 20;
  localparam int MAX_WINDOWS = 1 << 11;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int MAX_DISRUPTIONS = 64;

  localparam int CTRL = 0;
  localparam int LOOP = 1;
  localparam int DETECT = 2;
  localparam int BACKOFF = 3;
  localparam int GAIN = 4;
  localparam int STATUS = 5;
  localparam int LOS_COUNT = 6;
  localparam int DISC_COUNT = 7;
  localparam int WIN_COUNT = 8;
  localparam int DROP_COUNT = 9;
  localparam int ID = 10;

  // a window that ended this many CPRI words before a disruption must still be sent
  localparam int CPRI_MARGIN = 64;
  localparam int CORE_MARGIN = 1800;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cpri_clk = 1'b0;
  logic        cpri_rst_n = 1'b0;
  logic [31:0] cpri_data = '0;
  logic [3:0]  cpri_k = '0;
  logic        reg_valid = 1'b0;
  logic [7:0]  reg_wdata = '0;
  logic        reg_rvalid;
  logic [7:0]  reg_rdata;
  logic        bin_valid;
  logic        bin_carrier;
  logic        bin_first;
  logic        bin_last;
  logic [11:0] bin_i;
  logic [11:0] bin_q;
  logic [3:0]  scan_core_out;
  logic        scan_cpri_out;

  fhgw_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cpri_clk      (cpri_clk),
    .cpri_rst_n    (cpri_rst_n),
    .cpri_data     (cpri_data),
    .cpri_k        (cpri_k),
    .reg_valid     (reg_valid),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .bin_valid     (bin_valid),
    .bin_carrier   (bin_carrier),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_core_in  (4'b0000),
    .scan_core_out (scan_core_out),
    .scan_cpri_in  (1'b0),
    .scan_cpri_out (scan_cpri_out)
  );

  string test = "";
  string scenario = "";
  bit by_tag = 1'b0;

  // case files
  logic [36:0] stream [MAX_WORDS];
  logic [31:0] expect_line [MAX_LINES];
  logic [31:0] window_end [MAX_WINDOWS];
  logic [63:0] event_list [MAX_EVENTS];
  int unsigned word_cycle [MAX_WORDS];
  int stream_words = 0;
  int window_count = 0;
  int event_count = 0;
  int origin = -1;

  // window table
  int window_carrier [MAX_WINDOWS];
  int following [MAX_WINDOWS];
  bit window_seen [MAX_WINDOWS];
  int first_of_carrier [2] = '{-1, -1};
  int window_by_tag [int];

  // disruptions of the link or the lane, in CPRI words
  int disruption_start [MAX_DISRUPTIONS];
  int disruption_end [MAX_DISRUPTIONS];
  int disruption_margin [MAX_DISRUPTIONS];
  int disruption_count = 0;
  bit disruptions_done = 1'b0;
  int planned_start [MAX_DISRUPTIONS];
  int planned_end [MAX_DISRUPTIONS];
  int planned_count = 0;

  // clocks
  real core_period = 0.904;
  longint unsigned core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.904;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  real cpri_pause_ns = 0.0;
  bit cpri_stopped = 1'b0;
  bit cpri_halted = 1'b0;

  // a pause or the end of the stream stretches the low phase
  initial begin
    #5.3;
    forever begin
      cpri_clk = 1'b1;
      #(CPRI_PERIOD / 2.0);
      cpri_clk = 1'b0;
      #(CPRI_PERIOD / 4.0);
      if (cpri_pause_ns > 0.0) begin
        cpri_stopped = 1'b1;
        #(cpri_pause_ns);
        cpri_pause_ns = 0.0;
        cpri_stopped = 1'b0;
      end
      if (cpri_halted) begin
        cpri_stopped = 1'b1;
        while (cpri_halted)
          @(cpri_halted);
      end
      #(CPRI_PERIOD / 4.0);
    end
  end

  // verdicts
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s", test, reason);
    $finish;
  endfunction

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  function automatic string tag_text(input logic [27:0] line);
    return $sformatf("carrier %0d frame %0d subframe %0d symbol %0d",
                     line[25], line[23:16], line[15:12], line[11:8]);
  endfunction

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit is_k28_5(input logic [36:0] word_value);
    return word_value[35:32] == 4'b0001 && word_value[7:0] == 8'hBC;
  endfunction

  // case loading
  task automatic load_cases();
    string folder;
    string names [4];
    int key;
    int last_of_carrier [2];
    folder = {"tests/cases/lane/", scenario, "/"};
    names = '{"cpri.hex", "events.hex", "expect.hex", "winend.hex"};
    foreach (names[n])
      if (!file_exists({folder, names[n]}))
        fail({"missing case file ", folder, names[n]});

    for (int n = 0; n < MAX_WORDS; n++) begin
      stream[n] = {1'b1, 36'h0};
      word_cycle[n] = 0;
    end
    for (int n = 0; n < MAX_LINES; n++)
      expect_line[n] = '1;
    for (int n = 0; n < MAX_WINDOWS; n++)
      window_end[n] = '1;
    for (int n = 0; n < MAX_EVENTS; n++)
      event_list[n] = '1;

    $readmemh({folder, "cpri.hex"}, stream);
    $readmemh({folder, "expect.hex"}, expect_line);
    $readmemh({folder, "winend.hex"}, window_end);
    $readmemh({folder, "events.hex"}, event_list);

    while (stream_words < MAX_WORDS && !stream[stream_words][36])
      stream_words++;
    if (stream_words == 0 || stream_words == MAX_WORDS)
      fail($sformatf("cpri.hex holds %0d words", stream_words));

    while (event_count < MAX_EVENTS && event_list[event_count] != '1)
      event_count++;
    if (event_count == MAX_EVENTS)
      fail("events.hex has no end marker");
    for (int e = 1; e < event_count; e++)
      if (event_list[e][63:32] < event_list[e - 1][63:32])
        fail($sformatf("events.hex line %0d goes back in word index", e + 1));

    begin
      int lines = 0;
      while (lines < MAX_LINES && expect_line[lines] != 32'h0FFFFFFF)
        lines++;
      if (lines == MAX_LINES || lines % BEATS != 0)
        fail($sformatf("expect.hex holds %0d lines before its end marker, not a whole number of windows", lines));
      window_count = lines / BEATS;
    end
    if (window_count == 0)
      fail("expect.hex holds no window");
    if (window_count > MAX_WINDOWS)
      fail($sformatf("expect.hex holds %0d windows, more than the bench takes", window_count));
    for (int w = 0; w < window_count; w++)
      if (window_end[w] == '1 || window_end[w] >= stream_words)
        fail($sformatf("winend.hex gives no word inside the stream for window %0d", w));

    // window table
    last_of_carrier = '{-1, -1};
    for (int w = 0; w < window_count; w++) begin
      logic [31:0] header;
      header = expect_line[w * BEATS];
      if (header[27:26] != 2'b10)
        fail($sformatf("expect.hex line %0d is not a header beat", w * BEATS + 1));
      window_carrier[w] = int'(header[25]);
      following[w] = -1;
      window_seen[w] = 1'b0;
      if (last_of_carrier[header[25]] < 0)
        first_of_carrier[header[25]] = w;
      else
        following[last_of_carrier[header[25]]] = w;
      last_of_carrier[header[25]] = w;
      key = int'(header[25:0]);
      if (window_by_tag.exists(key))
        fail($sformatf("expect.hex repeats the tag of window %0d (%s)", w, tag_text(header[27:0])));
      window_by_tag[key] = w;
    end
  endtask

  // framing: sync origin and every loss of sync that the stream itself holds
  task automatic scan_stream();
    int frame_origin;
    frame_origin = -1;
    for (int n = 0; n < stream_words; n++) begin
      bit bad;
      if (frame_origin < 0) begin
        if (is_k28_5(stream[n])) begin
          frame_origin = n;
          origin = n;
        end
        continue;
      end
      if ((n - frame_origin) % HYPERFRAME == 0)
        bad = !is_k28_5(stream[n]);
      else
        bad = stream[n][35:32] != 4'b0000;
      if (bad) begin
        int candidate;
        candidate = n;
        while (candidate < stream_words && !is_k28_5(stream[candidate]))
          candidate++;
        if (planned_count > 0 && n <= planned_end[planned_count - 1] + HYPERFRAME)
          planned_end[planned_count - 1] = candidate;
        else begin
          planned_start[planned_count] = n;
          planned_end[planned_count] = candidate;
          planned_count++;
        end
        frame_origin = candidate;
        n = candidate;
      end
    end
    if (origin < 0)
      fail("cpri.hex holds no K28.5 word");
  endtask

  function automatic int hyperframe_number(input int start);
    return int'(stream[start + HFN_OFFSET][7:0]);
  endfunction

  // start of the first hyperframe at or after a word that carries a given HFN, or -1
  function automatic int find_hyperframe(input int from, input int number);
    for (int start = from < 0 ? 0 : from; start + HYPERFRAME <= stream_words; start++)
      if (is_k28_5(stream[start]) && hyperframe_number(start) == number)
        return start;
    return -1;
  endfunction

  // first radio frame boundary after a word: the hyperframe that follows a whole one with HFN 149
  function automatic int next_boundary(input int from);
    int start;
    start = find_hyperframe(from, 149);
    while (start >= 0 && !is_k28_5(stream[start + HYPERFRAME]))
      start = find_hyperframe(start + 1, 149);
    return start < 0 ? -1 : start + HYPERFRAME;
  endfunction

  // stream driver
  event word_driven;
  int word = 0;
  bit stream_on = 1'b0;
  bit stream_ended = 1'b0;
  longint unsigned stream_end_cycle = 0;
  int jump_target = -1;
  int event_next = 0;
  int planned_next = 0;

  initial begin
    while (!stream_on)
      @(stream_on);
    forever begin
      @(negedge cpri_clk);
      if (jump_target >= 0) begin
        word = jump_target;
        event_next = 0;
        while (event_next < event_count && int'(event_list[event_next][63:32]) < word)
          event_next++;
      end
      jump_target = -1;
      while (event_next < event_count && int'(event_list[event_next][63:32]) <= word) begin
        if (event_list[event_next][31:24] == 8'h01)
          start_write(event_list[event_next]);
        if (event_list[event_next][31:24] == 8'h06)
          start_fifo_restart(event_list[event_next]);
        event_next++;
      end
      while (planned_next < planned_count && planned_start[planned_next] <= word) begin
        add_disruption(planned_start[planned_next], CPRI_MARGIN);
        disruption_end[disruption_count - 1] = planned_end[planned_next];
        planned_next++;
        if (planned_next == planned_count)
          disruptions_done = 1'b1;
      end
      if (word >= stream_words) begin
        stream_ended = 1'b1;
        stream_end_cycle = core_cycle;
        cpri_halted = 1'b1;
        break;
      end
      {cpri_k, cpri_data} = stream[word][35:0];
      word_cycle[word] = int'(core_cycle) + 1;
      word++;
      -> word_driven;
    end
  end

  task automatic start_write(input logic [63:0] item);
    fork
      reg_write(int'(item[23:16]), {16'h0000, item[15:0]});
    join_none
  endtask

  task automatic start_fifo_restart(input logic [63:0] item);
    fork
      fifo_restart(int'(item[63:32]), int'(item[2:0]));
    join_none
  endtask

  // word index of the first event of a kind, with its data
  function automatic int find_event(input logic [7:0] kind, output int data);
    for (int e = 0; e < event_count; e++)
      if (event_list[e][31:24] == kind) begin
        data = int'(event_list[e][15:0]);
        return int'(event_list[e][63:32]);
      end
    fail($sformatf("events.hex of %s holds no event of kind %02h", scenario, kind));
    return -1;
  endfunction

  task automatic jump(input int target);
    jump_target = target < 0 ? 0 : target;
    while (jump_target >= 0)
      @(word_driven);
  endtask

  function automatic void add_disruption(input int start, input int margin);
    if (disruption_count == MAX_DISRUPTIONS)
      fail("too many disruptions for the bench");
    disruption_start[disruption_count] = start;
    disruption_end[disruption_count] = 32'h7FFFFFFF;
    disruption_margin[disruption_count] = margin;
    disruption_count++;
    after_count = '{0, 0};
  endfunction

  // resets
  bit core_held = 1'b0;
  bit core_reset_seen = 1'b0;
  longint unsigned reset_assert_cycle = 0;
  longint unsigned reset_release_cycle = 0;

  // called at a falling edge of core_clk; returns at the first falling edge with the reset released
  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    core_held = 1'b1;
    core_reset_seen = 1'b1;
    reset_assert_cycle = core_cycle;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_held = 1'b0;
    reset_release_cycle = core_cycle;
  endtask

  task automatic pulse_cpri_reset(input int cycles);
    cpri_rst_n = 1'b0;
    repeat (cycles) @(posedge cpri_clk);
    @(negedge cpri_clk);
    cpri_rst_n = 1'b1;
  endtask

  // both asserted in the same instant, called at a falling edge of core_clk
  task automatic pulse_both_resets(input int cycles);
    cpri_rst_n = 1'b0;
    pulse_core_reset(cycles);
    cpri_rst_n = 1'b1;
  endtask

  task automatic pulse_both_minimum();
    fork
      pulse_cpri_reset(4);
    join_none
    pulse_core_reset(8);
  endtask

  // register bus
  semaphore bus = new(1);
  bit read_open = 1'b0;

  // core reset after which the CPRI FIFO write side resumes with a given pair of the basic frame at frame_word;
  // the 10 words cover this design's input register, receiver and handshake latencies, and the release falls
  // mid-way through a cpri_clk cycle, at least four core cycles from either edge that would move the handshake
  task automatic fifo_restart(input int frame_word, input int pair_index);
    wait_word(frame_word + 10 + pair_index);
    bus.get(1);
    @(posedge cpri_clk);
    repeat (4) @(negedge core_clk);
    pulse_core_reset(8);
    bus.put(1);
  endtask

  // send tasks start at a falling edge of core_clk and end at one with the bus idle
  task automatic send_write(input int number, input logic [31:0] value);
    reg_valid = 1'b1;
    reg_wdata = {2'b10, number[5:0]};
    for (int b = 0; b < 4; b++) begin
      @(negedge core_clk);
      reg_wdata = value[8 * b +: 8];
    end
    @(negedge core_clk);
    reg_valid = 1'b0;
    reg_wdata = 8'h00;
  endtask

  task automatic send_read(input int number, output logic [31:0] value);
    int delay;
    reg_valid = 1'b1;
    reg_wdata = {2'b00, number[5:0]};
    read_open = 1'b1;
    @(negedge core_clk);
    reg_valid = 1'b0;
    reg_wdata = 8'h00;
    delay = 1;
    while (!reg_rvalid && delay < 9) begin
      @(negedge core_clk);
      delay++;
    end
    if (delay < 2)
      fail($sformatf("read of register %0d answered 1 cycle after its header", number));
    if (delay > 8)
      fail($sformatf("read of register %0d not answered within 8 cycles", number));
    for (int b = 0; b < 4; b++) begin
      if (!reg_rvalid)
        fail($sformatf("read of register %0d: reg_rvalid fell after %0d bytes", number, b));
      value[8 * b +: 8] = reg_rdata;
      @(negedge core_clk);
    end
    if (reg_rvalid)
      fail($sformatf("read of register %0d: reg_rvalid high for more than 4 cycles", number));
    read_open = 1'b0;
  endtask

  task automatic reg_write(input int number, input logic [31:0] value);
    bus.get(1);
    @(negedge core_clk);
    send_write(number, value);
    bus.put(1);
  endtask

  task automatic reg_read(input int number, output logic [31:0] value);
    bus.get(1);
    @(negedge core_clk);
    send_read(number, value);
    bus.put(1);
  endtask

  task automatic expect_reg(input int number, input logic [31:0] expected, input logic [31:0] mask,
                            input string context_text);
    logic [31:0] value;
    reg_read(number, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %0d read %s, expected %s under mask %s (%s)", number, hex32(value),
                     hex32(expected), hex32(mask), context_text));
  endtask

  // bus held by the caller
  task automatic expect_reg_held(input int number, input logic [31:0] expected, input string context_text);
    logic [31:0] value;
    send_read(number, value);
    if (value != expected)
      fail($sformatf("register %0d read %s, expected %s (%s)", number, hex32(value), hex32(expected),
                     context_text));
  endtask

  function automatic logic [31:0] reset_value(input int number);
    case (number)
      CTRL: return 32'h3;
      LOOP: return 32'h61;
      DETECT: return 32'hA18;
      BACKOFF: return 32'd36;
      GAIN: return 32'd16;
      ID: return 32'h4C4E0001;
      default: return 32'h0;
    endcase
  endfunction

  // bin port monitor
  bit monitor_on = 1'b0;
  bit in_window = 1'b0;
  int beat = 0;
  int current = -1;
  int current_carrier = 0;
  int mismatches = 0;
  string first_mismatch = "";
  int next_window = 0;
  int last_window [2] = '{-1, -1};
  int after_count [2] = '{0, 0};
  int resume_needed [2] = '{0, 0};
  int received [2] = '{0, 0};
  int received_total = 0;
  int first_resumed [2] = '{-1, -1};
  int disabled_from [2] = '{-1, -1};
  longint unsigned latency_max = 0;
  bit all_received = 1'b0;
  event window_done;

  always @(negedge core_clk)
    if (monitor_on)
      observe_ports();

  // carrier 0 of the align stream holds tones at subcarriers -595 and +5, which are bins 5 and 604
  localparam int TONE_BIN [2] = '{5, 604};
  int tone_power [2];
  int other_power = 0;
  int other_bin = 0;
  int tones_checked = 0;

  function automatic bit tone_carrier();
    return scenario == "align" && current_carrier == 0;
  endfunction

  function automatic void watch_tones(input int m);
    int power;
    bit tone;
    power = int'($signed(bin_i)) * int'($signed(bin_i)) + int'($signed(bin_q)) * int'($signed(bin_q));
    tone = 1'b0;
    for (int t = 0; t < 2; t++)
      if (m == TONE_BIN[t]) begin
        tone_power[t] = power;
        tone = 1'b1;
      end
    if (!tone && power > other_power) begin
      other_power = power;
      other_bin = m;
    end
  endfunction

  function automatic void check_tones();
    for (int t = 0; t < 2; t++)
      if (4 * tone_power[t] < 9 * other_power)
        fail($sformatf("window %0d (%s): the tone at subcarrier %0s belongs to bin %0d, which holds power %0d, but bin %0d holds %0d",
                       current, tag_text(expect_line[current * BEATS][27:0]), t == 0 ? "-595" : "+5", TONE_BIN[t],
                       tone_power[t], other_bin, other_power));
    tones_checked++;
  endfunction

  function automatic bit in_quiet_time();
    if (!core_reset_seen || core_cycle < reset_assert_cycle + 4)
      return 1'b0;
    return core_held || core_cycle <= reset_release_cycle;
  endfunction

  function automatic bit cut_allowed();
    return core_reset_seen && core_cycle >= reset_assert_cycle &&
           (core_held || core_cycle <= reset_release_cycle + 2);
  endfunction

  function automatic void observe_ports();
    logic [27:0] seen;
    if (failed)
      return;
    if (in_quiet_time()) begin
      if (bin_valid)
        fail("bin_valid high while core_rst_n holds the lane in reset");
      if (reg_rvalid)
        fail("reg_rvalid high while core_rst_n holds the lane in reset");
    end
    if (reg_rvalid && !read_open)
      fail("reg_rvalid high with no read outstanding");

    seen = {bin_first, bin_last, bin_carrier, 1'b0, bin_i, bin_q};
    if (in_window) begin
      if (!bin_valid) begin
        if (cut_allowed()) begin
          in_window = 1'b0;
          return;
        end
        fail($sformatf("bin_valid fell after %0d bins of a window (%s)", beat,
                       current >= 0 ? tag_text(expect_line[current * BEATS][27:0]) : "unknown tag"));
      end
      if (bin_first)
        fail($sformatf("header beat after %0d bins of a window", beat));
      if (int'(bin_carrier) != current_carrier)
        fail($sformatf("bin_carrier changed inside a window after %0d bins", beat));
      beat++;
      if (tone_carrier())
        watch_tones(beat - 1);
      if (bin_last != (beat == BEATS - 1))
        fail($sformatf("bin_last is %0d on bin %0d of a window", bin_last, beat - 1));
      if (failed)
        return;
      if (seen != expect_line[current * BEATS + beat][27:0]) begin
        mismatches++;
        if (mismatches == 1)
          first_mismatch = $sformatf("bin %0d", beat - 1);
        if (mismatches <= SHOWN_MISMATCHES)
          $display("mismatch: window %0d (%s) bin %0d: got i %0d q %0d, model i %0d q %0d", current,
                   tag_text(expect_line[current * BEATS][27:0]), beat - 1, $signed(bin_i), $signed(bin_q),
                   $signed(expect_line[current * BEATS + beat][23:12]),
                   $signed(expect_line[current * BEATS + beat][11:0]));
      end
      if (beat == BEATS - 1)
        window_complete();
      return;
    end

    if (!bin_valid)
      return;
    if (!bin_first)
      fail($sformatf("bin beat without a header (i %0d q %0d last %0d)", $signed(bin_i), $signed(bin_q), bin_last));
    if (bin_last)
      fail("header beat with bin_last high");
    if (bin_q[7:0] != 8'h00)
      fail($sformatf("header beat with bin_q[7:0] = %02h", bin_q[7:0]));
    if (by_tag)
      window_by_header(seen);
    else begin
      if (next_window >= window_count)
        fail($sformatf("window beyond the %0d of the model (%s)", window_count, tag_text(seen)));
      if (seen != expect_line[next_window * BEATS][27:0])
        fail($sformatf("window %0d header: got %s, model %s", next_window, tag_text(seen),
                       tag_text(expect_line[next_window * BEATS][27:0])));
      current = next_window;
    end
    in_window = 1'b1;
    current_carrier = int'(bin_carrier);
    tone_power = '{0, 0};
    other_power = 0;
    beat = 0;
    mismatches = 0;
  endfunction

  function automatic void window_by_header(input logic [27:0] seen);
    int key;
    int w;
    int c;
    key = int'(seen[25:0]);
    if (!window_by_tag.exists(key))
      fail($sformatf("window with a tag the model never sent (%s)", tag_text(seen)));
    w = window_by_tag[key];
    c = window_carrier[w];
    if (window_seen[w])
      fail($sformatf("window %0d sent twice (%s)", w, tag_text(seen)));
    if (disabled_from[c] >= 0 && int'(window_end[w]) > disabled_from[c])
      fail($sformatf("window %0d (%s) of carrier %0d, which is disabled from word %0d", w, tag_text(seen), c,
                     disabled_from[c]));
    for (int d = 0; d < disruption_count; d++)
      if (int'(window_end[w]) >= disruption_start[d] &&
          int'(window_end[w]) - WINDOW_WORDS <= disruption_end[d])
        fail($sformatf("window %0d (%s) ends at word %0d and so spans the disruption at words %0d to %0d",
                       w, tag_text(seen), window_end[w], disruption_start[d], disruption_end[d]));
    if (disruption_count == 0 || int'(window_end[w]) < disruption_start[0]) begin
      int wanted;
      wanted = last_window[c] < 0 ? first_of_carrier[c] : following[last_window[c]];
      if (w != wanted)
        fail($sformatf("window %0d (%s) arrived where the model sends window %0d", w, tag_text(seen), wanted));
    end
    else if (int'(window_end[w]) > disruption_end[disruption_count - 1]) begin
      int wanted;
      wanted = after_count[c] > 0 ? following[last_window[c]] : first_after(c, disruption_end[disruption_count - 1]);
      if (w != wanted)
        fail($sformatf("window %0d (%s) arrived after the disruption where the model sends window %0d", w,
                       tag_text(seen), wanted));
    end
    current = w;
  endfunction

  function automatic int first_after(input int c, input int index);
    for (int w = 0; w < window_count; w++)
      if (window_carrier[w] == c && int'(window_end[w]) > index)
        return w;
    return -1;
  endfunction

  function automatic void window_complete();
    int c;
    int end_word;
    longint unsigned latency;
    in_window = 1'b0;
    if (tone_carrier())
      check_tones();
    if (mismatches > 0) begin
      fail($sformatf("window %0d (%s) differs from the model in %0d of 1200 bins, first at %s", current,
                     tag_text(expect_line[current * BEATS][27:0]), mismatches, first_mismatch));
      return;
    end
    c = window_carrier[current];
    end_word = int'(window_end[current]);
    window_seen[current] = 1'b1;
    last_window[c] = current;
    received[c]++;
    received_total++;
    if (disruption_count > 0 && end_word > disruption_end[disruption_count - 1]) begin
      if (after_count[c] == 0)
        first_resumed[c] = current;
      after_count[c]++;
    end
    latency = 0;
    if (word_cycle[end_word] != 0) begin
      latency = core_cycle + 1 - longint'(word_cycle[end_word]);
      if (latency > latency_max)
        latency_max = latency;
    end
    $display("window %0d %s latency %0d", current, tag_text(expect_line[current * BEATS][27:0]), latency);
    -> window_done;
    if (!by_tag) begin
      next_window++;
      if (next_window == window_count)
        all_received = 1'b1;
    end
    else if (disruptions_done && after_count[0] >= resume_needed[0] && after_count[1] >= resume_needed[1])
      all_received = 1'b1;
  endfunction

  // watchdog
  longint unsigned cycle_limit = 0;

  initial begin
    forever begin
      #(10000.0);
      if (stream_ended && core_cycle > stream_end_cycle + longint'(DRAIN_CYCLES))
        fail(by_tag ?
             $sformatf("stream over with carrier 0 sending %0d of %0d windows and carrier 1 %0d of %0d after the last disruption",
                       after_count[0], resume_needed[0], after_count[1], resume_needed[1]) :
             $sformatf("stream over and window %0d of %0d not received", next_window, window_count));
      if (cycle_limit != 0 && core_cycle > cycle_limit)
        fail($sformatf("watchdog at core cycle %0d, word %0d", core_cycle, word));
    end
  end

  // sequences shared by the runs
  task automatic reset_lane();
    repeat (5) @(posedge cpri_clk);
    @(negedge cpri_clk);
    cpri_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic start_stream(input int extra_words);
    longint unsigned words;
    repeat (40) @(posedge cpri_clk);
    words = 64'(stream_words) + 64'(extra_words) + 64'(2 * HYPERFRAME);
    cycle_limit = core_cycle + words * 19 + 64'(4 * DRAIN_CYCLES);
    stream_on = 1'b1;
  endtask

  task automatic wait_word(input int index);
    while (word < index)
      @(word_driven);
  endtask

  task automatic finish_run();
    @(negedge core_clk);
    #0.1;
    if (scenario == "align") begin
      if (tones_checked == 0)
        fail("no window of carrier 0 to find the tones in");
      $display("tones: bins 5 and 604 the strongest in all %0d windows of carrier 0", tones_checked);
    end
    if (received_total > 0)
      $display("FIGURE bin_latency_cycles %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic logic [31:0] window_counts();
    return {16'(received[1]), 16'(received[0])};
  endfunction

  // in sync with entries arriving, but no frame count before the first radio frame boundary after a word
  task automatic expect_link_without_frame(input int from, input string context_text);
    int boundary;
    boundary = next_boundary(from);
    if (boundary < 0)
      fail($sformatf("no radio frame boundary after word %0d to read STATUS before", from));
    wait_word(boundary - HYPERFRAME / 2);
    expect_reg(STATUS, 32'h3, 32'hFFFF_FFFF, context_text);
    if (word >= boundary)
      fail($sformatf("STATUS read reached the radio frame boundary at word %0d", boundary));
  endtask

  // status bits that hold for the carrier of the last window received
  function automatic logic [31:0] locked_bits(input int c);
    return 32'h3 | (32'h4 << c) | (32'h10 << c);
  endfunction

  // windows that ended well before the first disruption must all have been sent
  task automatic check_before_disruption();
    for (int w = 0; w < window_count; w++)
      if (int'(window_end[w]) + disruption_margin[0] < disruption_start[0] && !window_seen[w])
        fail($sformatf("window %0d (%s) ended before the disruption at word %0d but was never sent", w,
                       tag_text(expect_line[w * BEATS][27:0]), disruption_start[0]));
  endtask

  // resumed windows must start after a radio frame boundary that follows the last disruption
  task automatic check_resume_boundary();
    int boundary;
    boundary = next_boundary(disruption_end[disruption_count - 1] + HYPERFRAME);
    for (int c = 0; c < 2; c++)
      if (resume_needed[c] > 0 && (boundary < 0 || int'(window_end[first_resumed[c]]) - WINDOW_WORDS < boundary))
        fail($sformatf("carrier %0d resumed with window %0d before a radio frame boundary (at word %0d)", c,
                       first_resumed[c], boundary));
  endtask

  task automatic finish_by_tag();
    while (!all_received)
      @(window_done);
    check_before_disruption();
    check_resume_boundary();
  endtask

  // runs
  task automatic run_in_order();
    int c;
    int checkpoint;
    start_stream(0);
    expect_link_without_frame(origin, "last hyperframe before the first radio frame boundary");
    while (received_total == 0)
      @(window_done);
    c = current_carrier;
    expect_reg(STATUS, locked_bits(c), locked_bits(c), "first window sent");

    // counters while the stream still runs, straight after a window so that none is in flight
    checkpoint = window_count > 4 ? window_count - 4 : 1;
    while (received_total < checkpoint)
      @(window_done);
    if (word + 300 > stream_words)
      fail("stream too short to read the counters before it ends");
    expect_reg(WIN_COUNT, window_counts(), 32'hFFFF_FFFF, "windows received");
    expect_reg(LOS_COUNT, 32'h0, 32'hFFFF_FFFF, "no loss of sync");
    expect_reg(DISC_COUNT, 32'h1, 32'hFFFF_FFFF, "only the mark after the first sync");
    if (test == "workload") begin
      expect_reg(STATUS, 32'h3F, 32'hFFFF_FFFF, "both carriers locked with the link up");
      expect_reg(DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "no window dropped");
    end
    while (!all_received)
      @(window_done);
  endtask

  task automatic register_test();
    logic [31:0] value;

    // reset values and unused numbers
    bus.get(1);
    @(negedge core_clk);
    for (int n = 0; n < 64; n++)
      expect_reg_held(n, reset_value(n), "reset value");

    // read-write fields
    send_write(CTRL, 32'hFFFF_FFFF);
    expect_reg_held(CTRL, 32'h3, "CTRL all ones");
    send_write(CTRL, 32'hFFFF_FFFE);
    expect_reg_held(CTRL, 32'h2, "CTRL");
    send_write(CTRL, 32'h0000_0001);
    expect_reg_held(CTRL, 32'h1, "CTRL");
    send_write(LOOP, 32'hFFFF_FFFF);
    expect_reg_held(LOOP, 32'hF7, "LOOP all ones");
    send_write(LOOP, 32'h5A5A_5A5A);
    expect_reg_held(LOOP, 32'h52, "LOOP");
    send_write(LOOP, 32'hA5A5_A5A5);
    expect_reg_held(LOOP, 32'hA5, "LOOP");
    send_write(DETECT, 32'hFFFF_F7FF);
    expect_reg_held(DETECT, 32'h77F, "DETECT");
    send_write(DETECT, 32'hA5A5_A5A5);
    expect_reg_held(DETECT, 32'h525, "DETECT");
    send_write(DETECT, 32'h5A5A_5A5A);
    expect_reg_held(DETECT, 32'hA5A, "DETECT");
    send_write(GAIN, 32'hFFFF_FFFF);
    expect_reg_held(GAIN, 32'hFFF, "GAIN all ones");
    send_write(GAIN, 32'h5A5A_5A5A);
    expect_reg_held(GAIN, 32'hA5A, "GAIN");
    send_write(GAIN, 32'hA5A5_A5A5);
    expect_reg_held(GAIN, 32'h5A5, "GAIN");

    // back-off saturates at 72
    send_write(BACKOFF, 32'hFFFF_FFFF);
    expect_reg_held(BACKOFF, 32'd72, "BACKOFF all ones");
    send_write(BACKOFF, 32'd0);
    expect_reg_held(BACKOFF, 32'd0, "BACKOFF");
    send_write(BACKOFF, 32'd73);
    expect_reg_held(BACKOFF, 32'd72, "BACKOFF above 72");
    send_write(BACKOFF, 32'd72);
    expect_reg_held(BACKOFF, 32'd72, "BACKOFF at 72");
    send_write(BACKOFF, 32'd64);
    expect_reg_held(BACKOFF, 32'd64, "BACKOFF");
    send_write(BACKOFF, 32'd42);
    expect_reg_held(BACKOFF, 32'd42, "BACKOFF");
    send_write(BACKOFF, 32'd127);
    expect_reg_held(BACKOFF, 32'd72, "BACKOFF above 72");
    send_write(BACKOFF, 32'd21);
    expect_reg_held(BACKOFF, 32'd21, "BACKOFF");

    // writes to read-only and unused numbers change nothing
    for (int n = STATUS; n < 64; n++)
      send_write(n, 32'hFFFF_FFFF);
    expect_reg_held(CTRL, 32'h1, "after writes to other numbers");
    expect_reg_held(LOOP, 32'hA5, "after writes to other numbers");
    expect_reg_held(DETECT, 32'hA5A, "after writes to other numbers");
    expect_reg_held(BACKOFF, 32'd21, "after writes to other numbers");
    expect_reg_held(GAIN, 32'h5A5, "after writes to other numbers");
    for (int n = STATUS; n < 64; n++)
      expect_reg_held(n, reset_value(n), "after a write of all ones");

    // transfers back to back
    @(negedge core_clk);
    send_write(GAIN, 32'h0000_0123);
    send_read(GAIN, value);
    if (value != 32'h123)
      fail($sformatf("read straight after a write returned %s, expected 0x00000123", hex32(value)));
    send_write(LOOP, 32'h0000_0034);
    send_write(DETECT, 32'h0000_0C40);
    send_read(LOOP, value);
    if (value != 32'h34)
      fail($sformatf("LOOP read %s after two writes back to back, expected 0x00000034", hex32(value)));
    send_read(DETECT, value);
    if (value != 32'hC40)
      fail($sformatf("DETECT read %s after a read back to back, expected 0x00000C40", hex32(value)));

    // reset values again for the stream
    for (int n = CTRL; n <= GAIN; n++) begin
      @(negedge core_clk);
      send_write(n, reset_value(n));
    end
    for (int n = CTRL; n <= GAIN; n++)
      expect_reg_held(n, reset_value(n), "restored");
    bus.put(1);
  endtask

  task automatic run_los();
    int gap;
    if (planned_count != 1)
      fail($sformatf("the los stream loses sync %0d times, the run expects once", planned_count));
    gap = planned_start[0];
    start_stream(0);
    while (received_total == 0 && word < gap)
      @(word_driven);
    if (word + 128 < gap) begin
      expect_reg(LOS_COUNT, 32'h0, 32'hFFFF_FFFF, "before the loss of sync");
      expect_reg(DISC_COUNT, 32'h1, 32'hFFFF_FFFF, "before the loss of sync, one mark after the first sync");
    end
    else
      fail("no window before the loss of sync");

    // carrier 1 disabled while its first window is in the engine, which must still be sent
    wait_word(gap - 200);
    reg_write(CTRL, 32'h1);
    expect_reg(STATUS, 32'h4, 32'hC, "carrier 1 disabled");
    expect_reg(DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "open window of the disabled carrier");
    wait_word(gap - 64);
    reg_write(CTRL, 32'h3);

    wait_word(gap + 200);
    if (word >= planned_end[0])
      fail("loss of sync too short to read STATUS inside it");
    expect_reg(STATUS, 32'h0, 32'h3F, "during the loss of sync");
    expect_link_without_frame(planned_end[0], "in sync again, before the next radio frame boundary");

    // counters after relock, at the end of the first resumed window while the stream still runs
    wait_word(int'(window_end[first_after(0, planned_end[0])]));
    expect_reg(LOS_COUNT, 32'h1, 32'hFFFF_FFFF, "one loss of sync");
    expect_reg(DISC_COUNT, 32'h3, 32'hFFFF_FFFF, "first mark, link loss and the mark after relock");
    expect_reg(DROP_COUNT, 32'h2, 32'hFFFF_FFFF, "one window dropped by the disable and one at the loss of sync");
    expect_reg(STATUS, 32'h3F, 32'hFFFF_FFFF, "after relock");
    finish_by_tag();
  endtask

  // reset_sync releases on the second cpri_clk edge after cpri_rst_n rises and the lane registers cpri_data,
  // so a K28.5 at the pins on the first edge reaches a receiver still in reset and the hunt starts at the
  // next K28.5, a hyperframe later
  task automatic check_cpri_release(input int edge_number);
    int start;
    start = origin + HYPERFRAME;
    @(negedge cpri_clk);
    cpri_rst_n = 1'b0;
    repeat (4) @(posedge cpri_clk);
    jump(start - 4);
    repeat (5 - edge_number) @(negedge cpri_clk);
    cpri_rst_n = 1'b1;
    wait_word(start + HYPERFRAME + 64);
    expect_reg(STATUS, edge_number == 2 ? 32'h1 : 32'h0, 32'h1,
               $sformatf("CPRI reset released with a K28.5 on cpri_clk edge %0d after it", edge_number));
  endtask

  task automatic run_cpri_reset();
    int at;
    int cycles;
    at = find_event(8'h02, cycles);
    start_stream(3 * HYPERFRAME);
    check_cpri_release(1);
    check_cpri_release(2);

    // the stream again from its start, as after power-up
    @(negedge cpri_clk);
    cpri_rst_n = 1'b0;
    repeat (4) @(posedge cpri_clk);
    @(negedge cpri_clk);
    cpri_rst_n = 1'b1;
    repeat (2) @(posedge cpri_clk);
    jump(0);

    wait_word(at - 8);
    reg_write(LOOP, 32'h35);
    bus.get(1);
    @(negedge core_clk);
    expect_reg_held(LOOP, 32'h35, "before the CPRI reset");
    wait_word(at);
    @(negedge cpri_clk);
    add_disruption(word, CPRI_MARGIN);
    fork
      pulse_cpri_reset(cycles);
    join_none
    @(negedge core_clk);
    expect_reg_held(ID, reset_value(ID), "during the CPRI reset");
    while (!cpri_rst_n)
      @(cpri_rst_n);
    @(negedge core_clk);
    expect_reg_held(LOOP, 32'h35, "first core cycle after the CPRI reset");
    send_write(LOOP, reset_value(LOOP));
    bus.put(1);
    repeat (8) @(posedge cpri_clk);
    expect_reg(STATUS, 32'h0, 32'h1, "receiver out of sync after the CPRI reset");
    disruption_end[disruption_count - 1] = word;
    finish_by_tag();
  endtask

  // swept over the core cycles of one CPRI cycle, 32 words apart, each with the FIFO running again
  task automatic run_core_reset();
    int at;
    int cycles;
    at = find_event(8'h03, cycles);
    start_stream(0);
    for (int phase = 0; phase < 18; phase++) begin
      wait_word(at + 32 * phase);
      if (phase > 0)
        expect_reg(STATUS, 32'h3, 32'h3, $sformatf("link up again before core reset %0d", phase));
      bus.get(1);
      @(negedge core_clk);
      send_write(LOOP, 32'h35);
      @(posedge cpri_clk);
      repeat (phase) @(posedge core_clk);
      @(negedge core_clk);
      add_disruption(word, CORE_MARGIN);
      pulse_core_reset(cycles);
      expect_reg_held(LOOP, reset_value(LOOP), $sformatf("first cycle after core reset %0d", phase));
      bus.put(1);
      disruption_end[disruption_count - 1] = word;
    end
    for (int e = 0; e < event_count; e++)
      if (int'(event_list[e][63:32]) > at && int'(event_list[e][63:32]) <= word && event_list[e][31:24] == 8'h01)
        fail("the core resets overlap a register write of the events");
    if (planned_count == 0 || word >= planned_start[0])
      fail("the core resets reach the end of the first part of the stream");
    finish_by_tag();
  endtask

  // each repeat replays the stream from its first K28.5 so that sample pairs cross the FIFO again when the
  // next one starts; no radio frame boundary is reached here, so no window is placed
  task automatic sweep_both_resets();
    for (int phase = 0; phase < 18; phase++) begin
      wait_word(origin + HYPERFRAME + 64);
      expect_reg(STATUS, 32'h3, 32'h3, $sformatf("link up before both resets %0d", phase));
      bus.get(1);
      @(negedge core_clk);
      send_write(LOOP, 32'h35);
      @(posedge cpri_clk);
      repeat (phase) @(posedge core_clk);
      @(negedge core_clk);
      pulse_both_minimum();
      expect_reg_held(LOOP, reset_value(LOOP), $sformatf("first cycle after both resets %0d, CPRI in reset", phase));
      bus.put(1);
      while (!cpri_rst_n)
        @(cpri_rst_n);
      repeat (8) @(posedge cpri_clk);
      jump(origin - 32);
    end
  endtask

  task automatic run_both_reset();
    int at;
    int cycles;
    at = find_event(8'h05, cycles);
    if (at <= origin + 2 * HYPERFRAME)
      fail("both resets of the events fall before the first radio frame boundary");
    start_stream(18 * (HYPERFRAME + 128));
    sweep_both_resets();

    wait_word(at);
    bus.get(1);
    @(negedge core_clk);
    send_write(LOOP, 32'h35);
    @(negedge core_clk);
    add_disruption(word, CORE_MARGIN);
    pulse_both_resets(cycles);
    expect_reg_held(LOOP, reset_value(LOOP), "first cycle after both resets");
    bus.put(1);
    disruption_end[disruption_count - 1] = word;
    finish_by_tag();
  endtask

  // first a stop alone, then one with a reset pulse of 10 ns while stopped
  task automatic run_clock_stop();
    int at;
    int hundreds;
    real pause;
    at = find_event(8'h04, hundreds);
    pause = 100.0 * real'(hundreds);
    if (pause < 2000.0)
      fail("clock stop of the events too short to reach the link timeout");
    start_stream(0);
    wait_word(at);
    add_disruption(word, CPRI_MARGIN);
    cpri_pause_ns = pause;
    while (!cpri_stopped)
      @(cpri_stopped);
    #(1500.0);
    expect_reg(STATUS, 32'h1, 32'h3F, "CPRI clock stopped for 1.5 us");
    while (cpri_stopped)
      @(cpri_stopped);
    repeat (100) @(posedge cpri_clk);
    expect_reg(STATUS, 32'h3, 32'hF, "CPRI clock running again");
    disruption_end[disruption_count - 1] = word;

    wait_word(word + 400);
    add_disruption(word, CPRI_MARGIN);
    cpri_pause_ns = pause;
    while (!cpri_stopped)
      @(cpri_stopped);
    #(pause / 2.0);
    cpri_rst_n = 1'b0;
    #(10.0);
    cpri_rst_n = 1'b1;
    expect_reg(ID, reset_value(ID), 32'hFFFF_FFFF, "CPRI clock stopped after its reset");
    while (cpri_stopped)
      @(cpri_stopped);
    repeat (8) @(posedge cpri_clk);
    expect_reg(STATUS, 32'h0, 32'h3, "reset taken when the CPRI clock restarted");
    disruption_end[disruption_count - 1] = word;
    if (planned_count == 0 || word >= planned_start[0])
      fail("the clock stops reach the end of the first part of the stream");

    // carrier 1 resumes alone
    reg_write(CTRL, 32'h2);
    disabled_from[0] = word;
    resume_needed[0] = 0;
    while (after_count[1] == 0)
      @(window_done);
    expect_reg(STATUS, 32'h3B, 32'hFFFF_FFFF, "carrier 1 locked again with carrier 0 disabled");
    finish_by_tag();
  endtask

  // a loop that acquired on the burst before the silence gives up within ten symbols of it (eight missed
  // updates), acquires within two spans of that or of the end of the carrier's first symbol, and locks and ends
  // its next window within four more symbols, all counted in samples
  localparam int SILENT_FRAMES = 8 * 2192 / 8;
  localparam int GIVE_UP = 10 * 2208 + 64;
  localparam int FIRST_SYMBOL = 2207;
  localparam int RELOCK = 2 * 2192 + 4 * 2208 + 32;
  localparam int BIN_LIMIT = 30000 + BEATS;

  function automatic bit carrier_silent(input int frame_word, input int c);
    logic [479:0] block;
    for (int w = 1; w < 16; w++)
      block[480 - 32 * w +: 32] = stream[frame_word + w][31:0];
    return c == 0 ? block[479:240] == '0 : block[239:0] == '0;
  endfunction

  // a silence up to the end of the stream gives a signal start of stream_words
  task automatic find_silence(input int c, output int silence, output int signal);
    int run;
    silence = -1;
    signal = -1;
    run = 0;
    for (int frame_word = origin; frame_word + 16 <= stream_words; frame_word += 16) begin
      if (carrier_silent(frame_word, c))
        run++;
      else begin
        if (run >= SILENT_FRAMES) begin
          silence = frame_word - 16 * run;
          signal = frame_word;
        end
        run = 0;
      end
    end
    if (run >= SILENT_FRAMES) begin
      silence = stream_words - 16 * run;
      signal = stream_words;
    end
  endtask

  task automatic run_false_peak();
    int silence;
    int signal;
    int bound;
    find_silence(0, silence, signal);
    if (silence < 0)
      fail("carrier 0 has no silence of eight symbols");
    bound = silence + 2 * GIVE_UP;
    if (bound < signal + 2 * FIRST_SYMBOL)
      bound = signal + 2 * FIRST_SYMBOL;
    bound += 2 * RELOCK;
    $display("carrier 0 silent from word %0d, signal from word %0d, first window ends by word %0d", silence, signal,
             bound);
    start_stream(0);
    fork
      begin
        wait_word(bound);
        repeat (BIN_LIMIT) @(posedge core_clk);
        if (received[0] == 0)
          fail($sformatf("no window of carrier 0 by word %0d and %0d cycles, its signal started at word %0d", bound,
                         BIN_LIMIT, signal));
      end
    join_none

    wait_word(signal - 64);
    expect_reg(STATUS, 32'h13, 32'h17, "carrier 0 unlocked at the end of its silence");
    if (received[0] != 0)
      fail($sformatf("carrier 0 sent a window before its signal started at word %0d", signal));
    while (!all_received)
      @(window_done);
    if (received[0] == 0)
      fail($sformatf("stream over at word %0d, before word %0d, with no window of carrier 0", stream_words, bound));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      fail("no +test= given");
    case (test)
      "workload", "align", "regs", "low_level": begin
        scenario = test;
        by_tag = 1'b0;
      end
      "los": begin
        scenario = "los";
        by_tag = 1'b1;
      end
      "cpri_reset", "core_reset", "both_reset", "clock_stop": begin
        scenario = "reset";
        by_tag = 1'b1;
      end
      "false_peak": begin
        scenario = "false_peak";
        by_tag = 1'b0;
      end
      default:
        fail("unknown test");
    endcase
    load_cases();
    scan_stream();
    if (!by_tag && planned_count > 0)
      fail($sformatf("the %s stream loses sync at word %0d", scenario, planned_start[0]));
    if (by_tag) begin
      if (planned_count == 0)
        fail($sformatf("the %s stream has no loss of sync to relock after", scenario));
      for (int w = 0; w < window_count; w++)
        if (int'(window_end[w]) > planned_end[planned_count - 1])
          resume_needed[window_carrier[w]]++;
      if (resume_needed[0] == 0 || resume_needed[1] == 0)
        fail($sformatf("the %s stream holds no window of each carrier after its last loss of sync", scenario));
    end
    for (int e = 0; e < event_count; e++)
      if (event_list[e][31:24] == 8'h00 || event_list[e][31:24] > 8'h06)
        fail($sformatf("events.hex holds an unknown kind %02h", event_list[e][31:24]));
    $display("%s: %0d words, %0d windows, %0d events", scenario, stream_words, window_count, event_count);

    reset_lane();
    case (test)
      "workload", "align", "low_level":
        run_in_order();
      "regs": begin
        register_test();
        run_in_order();
      end
      "los":
        run_los();
      "cpri_reset":
        run_cpri_reset();
      "core_reset":
        run_core_reset();
      "both_reset":
        run_both_reset();
      "false_peak":
        run_false_peak();
      default:
        run_clock_stop();
    endcase
    finish_run();
  end

endmodule
