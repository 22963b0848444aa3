module cpri_crossing (
  input logic core_clk
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CPRI_HALF = 8141;
  localparam int CORE_PERIOD = 904;
  localparam int SINGLE_RESETS = 200;
  localparam int GAP_TRIES = 3;
  localparam int SHOWN = 6;

  // A cpri reset does not stop the core side at once, so entries already
  // written may still be read in the first core cycles of the reset.
  localparam int CPRI_IN_FLIGHT = 16 * CORE_PERIOD;
  localparam int CORE_IN_FLIGHT = CORE_PERIOD;

  logic        cpri_clk = 1'b0;
  logic        cpri_rst = 1'b1;
  logic        core_rst = 1'b1;
  logic        wr_valid = 1'b0;
  logic [69:0] wr_data = '0;
  logic        rd_valid;
  logic [69:0] rd_data;

  initial begin
    #3001;
    forever #(CPRI_HALF) cpri_clk = !cpri_clk;
  end

  cpri_fifo u_fifo (
    .cpri_clk (cpri_clk),
    .cpri_rst (cpri_rst),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .core_clk (core_clk),
    .core_rst (core_rst),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  integer state;
  bit     done = 1'b0;
  int     failures = 0;
  int     resets = 0;
  int     old_resets = 0;
  string  lines [$];

  function automatic int chance(input int range);
    return ($random(state) & 32'h7FFFFFFF) % range;
  endfunction

  task automatic print_report();
    foreach (lines[i])
      $display("%s", lines[i]);
  endtask

  // writer: the entry's sample fields carry its sequence number
  bit writing = 1'b0;
  int next_seq = 1;

  always @(negedge cpri_clk) begin
    wr_valid = writing && chance(2) == 0;
    if (wr_valid) begin
      wr_data = {1'b0, 1'b0, 8'd0, 30'(next_seq), ~30'(next_seq)};
      next_seq++;
    end
  end

  // pending changes of the guard, applied by the reader at their time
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

  always @(posedge core_clk) begin
    while (pending_at.size() > 0 && pending_at[0] <= $time) begin
      void'(pending_at.pop_front());
      if (pending_limit[0] > guard)
        guard = pending_limit[0];
      void'(pending_limit.pop_front());
      expect_mark = 1'b1;
      reset_since_read = 1'b1;
      reads_since_reset = 0;
    end
    if (rd_valid === 1'b1)
      take(rd_data);
  end

  function automatic void take(input logic [69:0] entry);
    int seq;
    seq = entry[59:30];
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

  // resets, each started at a falling edge of its clock
  task automatic pulse_cpri(input int cycles);
    cpri_rst = 1'b1;
    #1;
    schedule_guard($time + CPRI_IN_FLIGHT, next_seq - 1);
    repeat (cycles) @(negedge cpri_clk);
    cpri_rst = 1'b0;
    #1;
    schedule_guard($time, next_seq - 1);
  endtask

  task automatic pulse_core(input int cycles);
    core_rst = 1'b1;
    #1;
    schedule_guard($time + CORE_IN_FLIGHT, next_seq - 1);
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
    #1;
    schedule_guard($time, next_seq - 1);
  endtask

  // tallies of one kind of episode
  int tries;
  int old_count;
  int mark_count;
  int lost_count;
  int stall_count;
  int shown;
  string kind;
  string noun;

  task automatic start_kind(input string name, input string counted);
    kind = name;
    noun = counted;
    tries = 0;
    old_count = 0;
    mark_count = 0;
    lost_count = 0;
    stall_count = 0;
    shown = 0;
  endtask

  task automatic end_kind();
    lines.push_back($sformatf("cpri_fifo, %s: %0d %s, %0d read old entries, %0d with a wrong mark, %0d lost entries, %0d read nothing after",
                              kind, tries, noun, old_count, mark_count, lost_count, stall_count));
    resets += tries;
    old_resets += old_count;
  endtask

  // one episode: traffic, the resets, then traffic until the reads resume
  task automatic episode(input bit cpri_side, input bit stop_writes, input int gap);
    int old_before;
    int mark_before;
    int lost_before;
    bit failed;
    string label;

    first_problem = "";
    label = kind;
    if (gap >= 0)
      label = $sformatf("%s, gap %0d", kind, gap);
    old_before = old_reads + bad_entries;
    mark_before = mark_errors;
    lost_before = lost_reads;
    writing = 1'b1;
    repeat (20 + chance(60)) @(negedge cpri_clk);
    if (stop_writes) begin
      writing = 1'b0;
      repeat (4 + chance(20)) @(negedge cpri_clk);
    end

    if (cpri_side) begin
      @(negedge cpri_clk);
      pulse_cpri(4);
      if (gap >= 0) begin
        repeat (gap) @(negedge cpri_clk);
        pulse_cpri(4);
      end
    end else begin
      repeat (chance(40)) @(negedge core_clk);
      pulse_core(8);
      if (gap >= 0) begin
        repeat (gap) @(negedge core_clk);
        pulse_core(8);
      end
    end

    repeat (chance(30)) @(negedge cpri_clk);
    writing = 1'b1;
    repeat (100) @(negedge cpri_clk);
    writing = 1'b0;
    repeat (10) @(negedge cpri_clk);

    tries++;
    failed = 1'b0;
    if (old_reads + bad_entries != old_before) begin
      old_count++;
      failed = 1'b1;
    end
    if (mark_errors != mark_before) begin
      mark_count++;
      failed = 1'b1;
    end
    if (lost_reads != lost_before) begin
      lost_count++;
      failed = 1'b1;
    end
    if (reads_since_reset == 0) begin
      stall_count++;
      failed = 1'b1;
      note("no entry read after the reset");
    end
    if (failed)
      failures++;
    if (failed && shown < SHOWN) begin
      shown++;
      lines.push_back($sformatf("  %s: %s", label, first_problem));
    end
  endtask

  initial begin
    state = 1;
    if ($value$plusargs("seed=%d", state))
      state = state * 7919 + 1;

    // both sides held for their minimum lengths
    repeat (6) @(negedge cpri_clk);
    core_rst = 1'b0;
    @(negedge cpri_clk);
    cpri_rst = 1'b0;
    repeat (40) @(negedge cpri_clk);

    for (int stop = 1; stop >= 0; stop--) begin
      start_kind(stop ? "cpri reset alone, writes stopped" : "cpri reset alone, writes running", "resets");
      for (int i = 0; i < SINGLE_RESETS; i++)
        episode(1'b1, stop[0], -1);
      end_kind();
      start_kind(stop ? "core reset alone, writes stopped" : "core reset alone, writes running", "resets");
      for (int i = 0; i < SINGLE_RESETS; i++)
        episode(1'b0, stop[0], -1);
      end_kind();
    end

    for (int stop = 1; stop >= 0; stop--) begin
      start_kind(stop ? "two cpri resets, writes stopped" : "two cpri resets, writes running", "pairs of resets");
      for (int gap = 0; gap <= 40; gap++)
        for (int i = 0; i < GAP_TRIES; i++)
          episode(1'b1, stop[0], gap);
      end_kind();
      start_kind(stop ? "two core resets, writes stopped" : "two core resets, writes running", "pairs of resets");
      for (int gap = 0; gap <= 40; gap++)
        for (int i = 0; i < GAP_TRIES; i++)
          episode(1'b0, stop[0], gap);
      end_kind();
    end
    done = 1'b1;
  end

endmodule

module egress_crossing #(
  parameter int MAC_PERIOD = 2560
) (
  input logic core_clk
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SINGLE_RESETS = 200;
  localparam int GAP_TRIES = 3;
  localparam int SHOWN = 6;

  logic        mac_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        mac_rst = 1'b1;
  logic        wr_hold;
  logic        wr_en = 1'b0;
  logic [74:0] wr_data = '0;
  logic        wr_full;
  logic        rd_hold;
  logic        rd_ready = 1'b0;
  logic        rd_valid;
  logic [74:0] rd_data;

  initial begin
    #1777;
    forever #(MAC_PERIOD / 2) mac_clk = !mac_clk;
  end

  egress_fifo u_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_hold  (wr_hold),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (mac_clk),
    .rd_rst   (mac_rst),
    .rd_hold  (rd_hold),
    .rd_ready (rd_ready),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  integer state;
  bit     done = 1'b0;
  int     failures = 0;
  int     resets = 0;
  int     old_resets = 0;
  string  lines [$];

  function automatic int chance(input int range);
    return ($random(state) & 32'h7FFFFFFF) % range;
  endfunction

  task automatic print_report();
    foreach (lines[i])
      $display("%s", lines[i]);
  endtask

  // writer: an entry keeps its sequence number until the port takes it
  bit writing = 1'b0;
  int next_seq = 1;
  bit held_before = 1'b0;
  int hold_limit = 0;

  always @(negedge core_clk) begin
    wr_en = writing && chance(4) != 0;
    wr_data = {11'd0, ~32'(next_seq), 32'(next_seq)};
  end

  always @(posedge core_clk) begin
    if (wr_en && wr_full === 1'b0 && wr_hold === 1'b0)
      next_seq++;
    if (wr_hold === 1'b1 && !held_before)
      hold_limit = next_seq - 1;
    held_before = wr_hold === 1'b1;
  end

  // reader: entries written before the write side was held are old once
  // the read side has been held as well
  bit read_random = 1'b1;
  int guard = 0;
  int last_read = 0;
  bit hold_since_read = 1'b0;
  int reads_since_reset = 0;
  int old_reads = 0;
  int lost_reads = 0;
  int bad_entries = 0;
  string first_problem = "";

  function automatic void note(input string text);
    if (first_problem == "")
      first_problem = text;
  endfunction

  always @(negedge mac_clk)
    rd_ready = rd_hold === 1'b0 && (!read_random || chance(4) != 0);

  always @(posedge mac_clk) begin
    if (rd_valid === 1'b1 && rd_ready && rd_hold === 1'b0)
      take(rd_data);
    if (rd_hold === 1'b1) begin
      if (hold_limit > guard)
        guard = hold_limit;
      hold_since_read = 1'b1;
      reads_since_reset = 0;
    end
  end

  function automatic void take(input logic [74:0] entry);
    int seq;
    seq = entry[31:0];
    reads_since_reset++;
    if (entry[63:32] !== ~entry[31:0]) begin
      bad_entries++;
      note($sformatf("entry %h is no written entry", entry));
    end else if (seq <= guard) begin
      old_reads++;
      note($sformatf("entry %0d, written before the reset (entries up to %0d), read at %0t ps", seq, guard, $time));
    end else if (seq <= last_read) begin
      old_reads++;
      note($sformatf("entry %0d read after entry %0d at %0t ps", seq, last_read, $time));
    end else if (seq != last_read + 1 && !hold_since_read) begin
      lost_reads++;
      note($sformatf("entry %0d read after entry %0d with no reset between", seq, last_read));
    end
    if (seq > last_read)
      last_read = seq;
    hold_since_read = 1'b0;
  endfunction

  // resets, each started at a falling edge of its clock
  task automatic pulse_core(input int cycles);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic pulse_mac(input int cycles);
    mac_rst = 1'b1;
    repeat (cycles) @(negedge mac_clk);
    mac_rst = 1'b0;
  endtask

  int tries;
  int old_count;
  int lost_count;
  int stall_count;
  int shown;
  string kind;
  string noun;

  task automatic start_kind(input string name, input string counted);
    kind = name;
    noun = counted;
    tries = 0;
    old_count = 0;
    lost_count = 0;
    stall_count = 0;
    shown = 0;
  endtask

  task automatic end_kind();
    lines.push_back($sformatf("egress_fifo at mac_clk %0d ps, %s: %0d %s, %0d read old entries, %0d lost entries, %0d read nothing after",
                              MAC_PERIOD, kind, tries, noun, old_count, lost_count, stall_count));
    resets += tries;
    old_resets += old_count;
  endtask

  task automatic episode(input bit mac_side, input bit stop_writes, input int gap);
    int old_before;
    int lost_before;
    bit failed;
    string label;

    first_problem = "";
    label = kind;
    if (gap >= 0)
      label = $sformatf("%s, gap %0d", kind, gap);
    old_before = old_reads + bad_entries;
    lost_before = lost_reads;
    read_random = chance(2) == 0;
    writing = 1'b1;
    repeat (20 + chance(60)) @(negedge mac_clk);
    if (stop_writes) begin
      writing = 1'b0;
      repeat (4 + chance(40)) @(negedge core_clk);
    end

    if (mac_side) begin
      repeat (chance(8)) @(negedge core_clk);
      @(negedge mac_clk);
      pulse_mac(4);
      if (gap >= 0) begin
        repeat (gap) @(negedge mac_clk);
        pulse_mac(4);
      end
    end else begin
      repeat (chance(40)) @(negedge core_clk);
      pulse_core(8);
      if (gap >= 0) begin
        repeat (gap) @(negedge core_clk);
        pulse_core(8);
      end
    end

    repeat (chance(100)) @(negedge core_clk);
    writing = 1'b1;
    repeat (60) @(negedge mac_clk);
    writing = 1'b0;
    repeat (30) @(negedge mac_clk);

    tries++;
    failed = 1'b0;
    if (old_reads + bad_entries != old_before) begin
      old_count++;
      failed = 1'b1;
    end
    if (lost_reads != lost_before) begin
      lost_count++;
      failed = 1'b1;
    end
    if (reads_since_reset == 0) begin
      stall_count++;
      failed = 1'b1;
      note("no entry read after the reset");
    end
    if (failed)
      failures++;
    if (failed && shown < SHOWN) begin
      shown++;
      lines.push_back($sformatf("  %s: %s", label, first_problem));
    end
  endtask

  initial begin
    state = MAC_PERIOD;
    if ($value$plusargs("seed=%d", state))
      state = state * 104729 + MAC_PERIOD;

    // both sides held for their minimum lengths
    repeat (10) @(negedge mac_clk);
    mac_rst = 1'b0;
    @(negedge core_clk);
    core_rst = 1'b0;
    repeat (40) @(negedge mac_clk);

    for (int stop = 1; stop >= 0; stop--) begin
      start_kind(stop ? "core reset alone, writes stopped" : "core reset alone, writes running", "resets");
      for (int i = 0; i < SINGLE_RESETS; i++)
        episode(1'b0, stop[0], -1);
      end_kind();
      start_kind(stop ? "mac reset alone, writes stopped" : "mac reset alone, writes running", "resets");
      for (int i = 0; i < SINGLE_RESETS; i++)
        episode(1'b1, stop[0], -1);
      end_kind();
    end

    for (int stop = 1; stop >= 0; stop--) begin
      start_kind(stop ? "two core resets, writes stopped" : "two core resets, writes running", "pairs of resets");
      for (int gap = 0; gap <= 40; gap++)
        for (int i = 0; i < GAP_TRIES; i++)
          episode(1'b0, stop[0], gap);
      end_kind();
      start_kind(stop ? "two mac resets, writes stopped" : "two mac resets, writes running", "pairs of resets");
      for (int gap = 0; gap <= 40; gap++)
        for (int i = 0; i < GAP_TRIES; i++)
          episode(1'b1, stop[0], gap);
      end_kind();
    end
    done = 1'b1;
  end

endmodule

module fifo_crossing_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic core_clk = 1'b0;

  initial begin
    #500;
    forever #452 core_clk = !core_clk;
  end

  cpri_crossing u_cpri (.core_clk(core_clk));
  egress_crossing #(.MAC_PERIOD(2560)) u_egress_spec (.core_clk(core_clk));
  egress_crossing #(.MAC_PERIOD(6400)) u_egress_slow (.core_clk(core_clk));

  initial begin
    int resets;
    int old_resets;
    int failures;
    wait (u_cpri.done && u_egress_spec.done && u_egress_slow.done);
    u_cpri.print_report();
    u_egress_spec.print_report();
    u_egress_slow.print_report();
    resets = u_cpri.resets + u_egress_spec.resets + u_egress_slow.resets;
    old_resets = u_cpri.old_resets + u_egress_spec.old_resets + u_egress_slow.old_resets;
    failures = u_cpri.failures + u_egress_spec.failures + u_egress_slow.failures;
    $display("resets that read old entries: %0d of %0d", old_resets, resets);
    $display("failing resets: %0d of %0d", failures, resets);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
