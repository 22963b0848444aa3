module lane_double_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function int unit_error_count();

  localparam int CORE_HALF = 452;
  localparam int CPRI_HALF = 8141;
  localparam int HYPERFRAME = 4096;
  localparam int LARGEST_GAP = 40;
  localparam int TRIES_A = 4;
  localparam int TRIES_B = 10;

  localparam int STATUS = 5;
  localparam int LOS_COUNT = 6;
  localparam int DISC_COUNT = 7;
  localparam int CPRI_SYNC = 0;
  localparam int LINK_UP = 1;

  // The lane keeps reading entries already written for a few core cycles
  // after a reset starts: a cpri reset leaves the core side running, and a
  // core reset passes two registers at the pin.
  localparam int CPRI_IN_FLIGHT = 16 * 2 * CORE_HALF;
  localparam int CORE_IN_FLIGHT = 6 * 2 * CORE_HALF;

  // more than the 1,024-cycle link-loss time-out and the register reads
  localparam int OUTAGE_WAIT = 3000;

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

  // clocks stop at the end, so that the run ends with the verdict
  bit running = 1'b1;

  initial begin
    #300;
    while (running)
      #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #2700;
    while (running)
      #(CPRI_HALF) cpri_clk = !cpri_clk;
  end

  integer state;

  function automatic int chance(input int range);
    return ($random(state) & 32'h7FFFFFFF) % range;
  endfunction

  // cpri stream: every pair of a basic frame carries its sequence number in
  // carrier 0's slot and the complement in carrier 1's
  int unsigned  word_index = 0;
  int unsigned  basic_frame = 0;
  logic [479:0] block;

  function automatic int position();
    return word_index % HYPERFRAME;
  endfunction

  always @(negedge cpri_clk) begin
    int word;
    logic [29:0] tag;
    word = position() % 16;
    if (word == 0) begin
      for (int j = 0; j < 8; j++) begin
        tag = 30'(basic_frame * 8 + j);
        block[479 - 30 * j -: 30] = tag;
        block[479 - 30 * (j + 8) -: 30] = ~tag;
      end
      cpri_k = position() == 0 ? 4'b0001 : 4'b0000;
      cpri_data = position() == 0 ? 32'h000000BC : 32'h00000000;
    end else begin
      cpri_k = 4'b0000;
      cpri_data = block[479 - 32 * (word - 1) -: 32];
    end
    if (word == 15)
      basic_frame++;
    word_index++;
  end

  // the write side of the cpri fifo
  int last_written = 0;

  always @(negedge cpri_clk)
    if (dut.u_cpri_fifo.wr_valid === 1'b1)
      last_written = int'(dut.u_cpri_fifo.wr_data[59:30]);

  // the read side: entries written before a reset are old once it has
  // taken hold, and the first entry after it carries the mark
  longint pending_at [$];
  int     pending_limit [$];

  int  guard = 0;
  int  last_read = 0;
  bit  expect_mark = 1'b1;
  bit  reset_since_read = 1'b1;
  int  reads_since_reset = 0;
  int  old_reads = 0;
  int  lost_reads = 0;
  int  mark_errors = 0;
  int  bad_entries = 0;
  string first_problem = "";

  function automatic void note(input string text);
    if (first_problem == "")
      first_problem = text;
  endfunction

  function automatic void schedule_guard(input longint at, input int limit);
    pending_at.push_back(at);
    pending_limit.push_back(limit);
  endfunction

  always @(negedge core_clk) begin
    while (pending_at.size() > 0 && pending_at[0] <= $time) begin
      void'(pending_at.pop_front());
      if (pending_limit[0] > guard)
        guard = pending_limit[0];
      void'(pending_limit.pop_front());
      expect_mark = 1'b1;
      reset_since_read = 1'b1;
      reads_since_reset = 0;
    end
    if (dut.u_cpri_fifo.rd_valid === 1'b1)
      take(dut.u_cpri_fifo.rd_data);
  end

  function automatic void take(input logic [69:0] entry);
    int seq;
    seq = int'(entry[59:30]);
    reads_since_reset++;
    if (entry[29:0] !== ~entry[59:30]) begin
      bad_entries++;
      note($sformatf("entry %h is no written entry", entry));
    end else if (seq <= guard) begin
      old_reads++;
      note($sformatf("entry %0d, written before the reset (entries up to %0d), read at %0t ps", seq, guard, $time));
    end else if (seq <= last_read) begin
      old_reads++;
      note($sformatf("entry %0d read after entry %0d at %0t ps", seq, last_read, $time));
    end else if (seq != last_read + 1 && !reset_since_read) begin
      lost_reads++;
      note($sformatf("entry %0d read after entry %0d with no reset between", seq, last_read));
    end
    if (entry[69] !== expect_mark) begin
      mark_errors++;
      if (expect_mark)
        note($sformatf("entry %0d, the first after the reset, lacks the discontinuity mark", seq));
      else
        note($sformatf("entry %0d carries the discontinuity mark", seq));
    end
    if (seq > last_read)
      last_read = seq;
    expect_mark = 1'b0;
    reset_since_read = 1'b0;
  endfunction

  // register bus, driven at falling edges of core_clk
  bit bus_error = 1'b0;

  task automatic read_register(input int number, output logic [31:0] value);
    int delay;
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_wdata = {2'b00, 6'(number)};
    @(negedge core_clk);
    reg_valid = 1'b0;
    reg_wdata = 8'h00;
    delay = 1;
    while (reg_rvalid !== 1'b1 && delay < 12) begin
      @(negedge core_clk);
      delay++;
    end
    if (reg_rvalid !== 1'b1)
      bus_error = 1'b1;
    for (int b = 0; b < 4; b++) begin
      value[8 * b +: 8] = reg_rdata;
      @(negedge core_clk);
    end
  endtask

  // findings of one try
  int    failing_a = 0;
  int    failing_b = 0;
  int    errors_before;
  int    old_before;
  int    mark_before;
  int    lost_before;
  string problems;

  task automatic start_check();
    first_problem = "";
    problems = "";
    errors_before = unit_error_count();
    old_before = old_reads + bad_entries;
    mark_before = mark_errors;
    lost_before = lost_reads;
  endtask

  function automatic void add_problem(input string text);
    problems = problems == "" ? text : {problems, "; ", text};
  endfunction

  function automatic void expect_value(input string name, input logic [31:0] seen, input int wanted);
    if (seen !== 32'(wanted))
      add_problem($sformatf("%s %0d where %0d", name, seen, wanted));
  endfunction

  task automatic end_check(output string found);
    int fired;
    fired = unit_error_count() - errors_before;
    if (old_reads + bad_entries != old_before)
      add_problem($sformatf("%0d old entries read (%s)", old_reads + bad_entries - old_before, first_problem));
    else if (mark_errors != mark_before || lost_reads != lost_before)
      add_problem(first_problem);
    if (fired > 0)
      add_problem($sformatf("%0d design assertions failed", fired));
    if (bus_error)
      add_problem("a register read had no answer");
    bus_error = 1'b0;
    found = problems;
  endtask

  task automatic wait_for_reads(input int count);
    int cycles;
    cycles = 0;
    while (reads_since_reset < count && cycles < 400000) begin
      @(negedge core_clk);
      cycles++;
    end
  endtask

  // resets at the lane's pins
  task automatic pulse_cpri_reset();
    cpri_rst_n = 1'b0;
    #1;
    schedule_guard($time + CPRI_IN_FLIGHT, last_written);
    repeat (4) @(negedge cpri_clk);
    cpri_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #1;
    schedule_guard($time + CORE_IN_FLIGHT, last_written);
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    #1;
    schedule_guard($time, last_written);
  endtask

  // two cpri resets from sync with traffic, then a new sync
  task automatic case_a(input int gap, output string found);
    logic [31:0] status;
    logic [31:0] disc_before;
    logic [31:0] los_before;
    logic [31:0] value;
    int start;

    read_register(DISC_COUNT, disc_before);
    read_register(LOS_COUNT, los_before);
    start_check();

    // late in a hyperframe, so that the receiver finds sync a hyperframe on
    start = HYPERFRAME - 400 + chance(300);
    while (position() != start)
      @(negedge cpri_clk);
    pulse_cpri_reset();
    repeat (gap) @(negedge cpri_clk);
    pulse_cpri_reset();

    repeat (OUTAGE_WAIT) @(negedge core_clk);
    read_register(STATUS, status);
    expect_value("CPRI_SYNC in the outage", status[CPRI_SYNC], 0);
    expect_value("LINK_UP in the outage", status[LINK_UP], 0);
    read_register(DISC_COUNT, value);
    expect_value("DISC_COUNT in the outage", value - disc_before, 1);

    wait_for_reads(24);
    if (reads_since_reset == 0)
      add_problem("no entry read after the new sync");
    read_register(STATUS, status);
    expect_value("CPRI_SYNC after the new sync", status[CPRI_SYNC], 1);
    expect_value("LINK_UP after the new sync", status[LINK_UP], 1);
    read_register(DISC_COUNT, value);
    expect_value("DISC_COUNT added", value - disc_before, 2);
    read_register(LOS_COUNT, value);
    expect_value("LOS_COUNT added", value - los_before, 1);
    end_check(found);
  endtask

  // two core resets with the link running
  task automatic case_b(input int gap, output string found);
    logic [31:0] status;
    logic [31:0] value;

    start_check();
    repeat (20 + chance(300)) @(negedge core_clk);
    pulse_core_reset();
    repeat (gap) @(negedge core_clk);
    pulse_core_reset();

    wait_for_reads(24);
    if (reads_since_reset == 0)
      add_problem("no entry read after the resets");
    repeat (200) @(negedge core_clk);
    read_register(STATUS, status);
    expect_value("CPRI_SYNC", status[CPRI_SYNC], 1);
    expect_value("LINK_UP", status[LINK_UP], 1);
    read_register(DISC_COUNT, value);
    expect_value("DISC_COUNT", value, 1);
    read_register(LOS_COUNT, value);
    expect_value("LOS_COUNT", value, 0);
    end_check(found);
  endtask

  // every gap tried at several phases, one line for each gap
  task automatic sweep(input bit core_side, output int failing);
    string found;
    string first_found;
    int failed_tries;
    int tries;
    tries = core_side ? TRIES_B : TRIES_A;
    failing = 0;
    for (int gap = 0; gap <= LARGEST_GAP; gap++) begin
      failed_tries = 0;
      first_found = "";
      for (int try_index = 0; try_index < tries; try_index++) begin
        if (core_side)
          case_b(gap, found);
        else
          case_a(gap, found);
        if (found != "") begin
          failed_tries++;
          if (first_found == "")
            first_found = found;
        end
      end
      if (failed_tries == 0)
        $display("case %s, gap %0d: ok in %0d tries", core_side ? "B" : "A", gap, tries);
      else
        $display("case %s, gap %0d: %0d of %0d tries failed, first: %s", core_side ? "B" : "A", gap, failed_tries, tries, first_found);
      if (failed_tries > 0)
        failing++;
    end
  endtask

  initial begin
    string found;
    logic [31:0] value;

    state = 1;
    if ($value$plusargs("seed=%d", state))
      state = state * 7919 + 3;

    // both resets held for their minimum lengths, then a first sync
    repeat (6) @(negedge cpri_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cpri_clk);
    cpri_rst_n = 1'b1;
    start_check();
    wait_for_reads(24);
    read_register(DISC_COUNT, value);
    expect_value("DISC_COUNT", value, 1);
    read_register(STATUS, value);
    expect_value("CPRI_SYNC", value[CPRI_SYNC], 1);
    expect_value("LINK_UP", value[LINK_UP], 1);
    end_check(found);
    $display("first sync: %s", found == "" ? "ok" : found);

    sweep(1'b0, failing_a);
    sweep(1'b1, failing_b);

    $display("case A failed at %0d of %0d gaps, case B at %0d of %0d", failing_a, LARGEST_GAP + 1, failing_b, LARGEST_GAP + 1);
    running = 1'b0;
    if (found == "" && failing_a + failing_b == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule
