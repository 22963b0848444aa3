module abort_crossing #(
  parameter int MAC_PERIOD = 2560
) (
  input logic core_clk
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_RESETS = 300;
  localparam int MAC_RESETS = 100;
  localparam int SHOWN = 4;

  logic        mac_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        mac_rst = 1'b1;
  logic        egress_hold;
  logic        egress_full;
  logic        egress_write = 1'b0;
  logic [74:0] egress_data = '0;
  logic        mac_hold;
  logic        mac_ready;
  logic        mac_valid;
  logic [74:0] mac_data;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  initial begin
    #1333;
    forever #(MAC_PERIOD / 2) mac_clk = !mac_clk;
  end

  egress_fifo u_egress_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_hold  (egress_hold),
    .wr_en    (egress_write),
    .wr_data  (egress_data),
    .wr_full  (egress_full),
    .rd_clk   (mac_clk),
    .rd_rst   (mac_rst),
    .rd_hold  (mac_hold),
    .rd_ready (mac_ready),
    .rd_valid (mac_valid),
    .rd_data  (mac_data)
  );

  axis_tx u_axis_tx (
    .clk           (mac_clk),
    .rst           (mac_rst),
    .hold          (mac_hold),
    .fifo_ready    (mac_ready),
    .fifo_valid    (mac_valid),
    .fifo_data     (mac_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  integer state;
  bit     done = 1'b0;
  int     failures = 0;
  int     resets = 0;
  string  lines [$];

  function automatic int chance(input int range);
    return ($random(state) & 32'h7FFFFFFF) % range;
  endfunction

  task automatic print_report();
    foreach (lines[i])
      $display("%s", lines[i]);
  endtask

  function automatic logic [7:0] last_keep(input int id);
    return 8'((16'd1 << (id % 8 + 1)) - 1);
  endfunction

  // writer in the place of uplane_tx, cut when held
  //
  // Each beat's data holds the epoch of holds, the frame, its length and the
  // beat's index. Frames are at least 24 beats long, so that a frame cut a
  // few beats in has more beats to come than the FIFO and axis_tx hold.
  bit writing = 1'b0;
  bit in_message = 1'b0;
  int epoch = 0;
  int frame_id = 0;
  int frame_length = 0;
  int beat = 0;
  int idle = 0;
  bit held_before = 1'b0;

  always @(posedge core_clk) begin
    if (egress_write && egress_full === 1'b0 && egress_hold === 1'b0) begin
      beat++;
      if (beat == frame_length) begin
        in_message = 1'b0;
        idle = chance(4);
      end
    end
    if (egress_hold === 1'b1) begin
      if (!held_before)
        epoch++;
      in_message = 1'b0;
    end
    held_before = egress_hold === 1'b1;
  end

  always @(negedge core_clk) begin
    if (!in_message && writing && egress_hold === 1'b0) begin
      if (idle > 0) begin
        idle--;
      end else begin
        in_message = 1'b1;
        frame_id++;
        frame_length = 24 + chance(9);
        beat = 0;
      end
    end
    egress_write = in_message;
    egress_data[74] = beat == 0;
    egress_data[73] = 1'b0;
    egress_data[72] = beat == frame_length - 1;
    egress_data[71:64] = beat == frame_length - 1 ? last_keep(frame_id) : 8'hFF;
    egress_data[63:0] = {16'(epoch), 16'(frame_id), 8'(frame_length), 24'(beat)};
  end

  // the MAC: checks every beat and every cycle of a frame
  bit random_ready = 1'b0;
  bit in_frame = 1'b0;
  bit cut_pending = 1'b0;
  bit rst_before = 1'b0;
  int required_epoch = 0;
  int last_id = 0;
  int current_id = 0;
  int current_length = 0;
  int next_beat = 0;
  int frames_done = 0;
  int aborts = 0;
  int gaps = 0;
  int abort_errors = 0;
  int old_frames = 0;
  int order_errors = 0;
  string first_problem = "";

  function automatic void note(input string text);
    if (first_problem == "")
      first_problem = text;
  endfunction

  always @(negedge mac_clk)
    m_axis_tready = !random_ready || chance(4) != 0;

  always @(posedge mac_clk) begin
    if (mac_rst) begin
      if (rst_before && m_axis_tvalid !== 1'b0) begin
        order_errors++;
        note($sformatf("m_axis_tvalid high in a mac reset at %0t ps", $time));
      end
      in_frame = 1'b0;
      cut_pending = 1'b0;
    end else begin
      if (in_frame && m_axis_tready && m_axis_tvalid !== 1'b1) begin
        gaps++;
        note($sformatf("m_axis_tvalid low with m_axis_tready high inside frame %0d after beat %0d at %0t ps",
                       current_id, next_beat - 1, $time));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        observe_beat();
    end
    rst_before = mac_rst;
  end

  function automatic void observe_beat();
    int beat_epoch;
    int beat_id;
    int beat_length;
    int beat_index;
    if (m_axis_tuser) begin
      if (m_axis_tdata !== '0 || m_axis_tkeep !== 8'hFF || m_axis_tlast !== 1'b1) begin
        abort_errors++;
        note($sformatf("abort beat with tdata %h, tkeep %h, tlast %b", m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      end
      if (!in_frame || !cut_pending) begin
        abort_errors++;
        note($sformatf("abort beat at %0t ps ends no frame that a core reset cut", $time));
      end
      aborts++;
      in_frame = 1'b0;
      cut_pending = 1'b0;
      return;
    end
    beat_epoch = m_axis_tdata[63:48];
    beat_id = m_axis_tdata[47:32];
    beat_length = m_axis_tdata[31:24];
    beat_index = m_axis_tdata[23:0];
    if (!in_frame) begin
      if (beat_index != 0) begin
        old_frames++;
        note($sformatf("frame %0d starts at its beat %0d", beat_id, beat_index));
      end else if (beat_epoch < required_epoch) begin
        old_frames++;
        note($sformatf("frame %0d, written before the reset, reaches the MAC at %0t ps", beat_id, $time));
      end else if (beat_id <= last_id) begin
        order_errors++;
        note($sformatf("frame %0d after frame %0d", beat_id, last_id));
      end
      in_frame = 1'b1;
      current_id = beat_id;
      current_length = beat_length;
      next_beat = beat_index;
      if (beat_id > last_id)
        last_id = beat_id;
    end else if (beat_id != current_id || beat_index != next_beat) begin
      order_errors++;
      note($sformatf("beat %0d of frame %0d where beat %0d of frame %0d belongs", beat_index, beat_id, next_beat, current_id));
      if (cut_pending) begin
        abort_errors++;
        note($sformatf("frame %0d, cut by a core reset, ends without an abort beat", current_id));
        cut_pending = 1'b0;
      end
      current_id = beat_id;
      current_length = beat_length;
      next_beat = beat_index;
    end
    if (m_axis_tlast !== (beat_index == beat_length - 1) ||
        m_axis_tkeep !== (m_axis_tlast ? last_keep(beat_id) : 8'hFF)) begin
      order_errors++;
      note($sformatf("beat %0d of frame %0d with tlast %b and tkeep %h", beat_index, beat_id, m_axis_tlast, m_axis_tkeep));
    end
    next_beat++;
    if (m_axis_tlast) begin
      if (cut_pending) begin
        abort_errors++;
        note($sformatf("frame %0d, cut by a core reset, ends whole without an abort beat", current_id));
      end
      in_frame = 1'b0;
      cut_pending = 1'b0;
      frames_done++;
    end
  endfunction

  function automatic int next_epoch();
    return held_before ? epoch : epoch + 1;
  endfunction

  // an episode: frames, a reset a few beats into one, then a whole frame
  int tries;
  int gap_count;
  int abort_count;
  int old_count;
  int order_count;
  int stall_count;
  int shown;
  string kind;

  task automatic start_kind(input string name);
    kind = name;
    tries = 0;
    gap_count = 0;
    abort_count = 0;
    old_count = 0;
    order_count = 0;
    stall_count = 0;
    shown = 0;
  endtask

  task automatic end_kind();
    lines.push_back($sformatf("mac_clk %0d ps, %s: %0d resets, %0d with m_axis_tvalid low inside a frame, %0d without a right abort beat, %0d with old frames, %0d out of order, %0d with no whole frame after",
                              MAC_PERIOD, kind, tries, gap_count, abort_count, old_count, order_count, stall_count));
    resets += tries;
  endtask

  task automatic episode(input bit mac_side);
    int gaps_before;
    int aborts_before;
    int old_before;
    int order_before;
    int done_before;
    int beats_in;
    int waited;
    bit failed;

    first_problem = "";
    gaps_before = gaps;
    aborts_before = abort_errors;
    old_before = old_frames;
    order_before = order_errors;
    random_ready = mac_side && chance(2) == 0;
    writing = 1'b1;

    beats_in = 1 + chance(4);
    repeat (4 + chance(20)) @(posedge mac_clk);
    waited = 0;
    while (!(in_frame && next_beat == beats_in) && waited < 2000) begin
      @(posedge mac_clk);
      waited++;
    end
    if (!in_frame) begin
      tries++;
      stall_count++;
      failures++;
      lines.push_back($sformatf("  mac_clk %0d ps, %s: no frame to reset in", MAC_PERIOD, kind));
      return;
    end
    if (mac_side) begin
      @(negedge mac_clk);
      required_epoch = next_epoch();
      mac_rst = 1'b1;
      repeat (4) @(negedge mac_clk);
      mac_rst = 1'b0;
    end else begin
      repeat (chance(8)) @(negedge core_clk);
      @(negedge core_clk);
      required_epoch = next_epoch();
      cut_pending = in_frame;
      core_rst = 1'b1;
      repeat (8) @(negedge core_clk);
      core_rst = 1'b0;
    end

    done_before = frames_done;
    waited = 0;
    while (frames_done == done_before && waited < 400) begin
      @(posedge mac_clk);
      waited++;
    end
    repeat (chance(30)) @(posedge mac_clk);

    tries++;
    failed = 1'b0;
    if (gaps != gaps_before) begin
      gap_count++;
      failed = 1'b1;
    end
    if (abort_errors != aborts_before) begin
      abort_count++;
      failed = 1'b1;
    end
    if (old_frames != old_before) begin
      old_count++;
      failed = 1'b1;
    end
    if (order_errors != order_before) begin
      order_count++;
      failed = 1'b1;
    end
    if (frames_done == done_before) begin
      stall_count++;
      failed = 1'b1;
      note("no whole frame after the reset");
    end
    if (failed)
      failures++;
    if (failed && shown < SHOWN) begin
      shown++;
      lines.push_back($sformatf("  mac_clk %0d ps, %s: %s", MAC_PERIOD, kind, first_problem));
    end
  endtask

  initial begin
    state = MAC_PERIOD;
    if ($value$plusargs("seed=%d", state))
      state = state * 7919 + MAC_PERIOD;

    // both sides held for their minimum lengths
    repeat (10) @(negedge mac_clk);
    mac_rst = 1'b0;
    @(negedge core_clk);
    core_rst = 1'b0;
    repeat (20) @(negedge mac_clk);

    start_kind("core reset inside a frame, m_axis_tready high");
    for (int i = 0; i < CORE_RESETS; i++)
      episode(1'b0);
    end_kind();
    start_kind("mac reset inside a frame");
    for (int i = 0; i < MAC_RESETS; i++)
      episode(1'b1);
    end_kind();
    done = 1'b1;
  end

endmodule

module abort_beat_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic core_clk = 1'b0;

  initial begin
    #500;
    forever #452 core_clk = !core_clk;
  end

  abort_crossing #(.MAC_PERIOD(2560)) u_spec (.core_clk(core_clk));
  abort_crossing #(.MAC_PERIOD(6400)) u_slow (.core_clk(core_clk));

  initial begin
    int failures;
    int resets;
    wait (u_spec.done && u_slow.done);
    u_spec.print_report();
    u_slow.print_report();
    failures = u_spec.failures + u_slow.failures;
    resets = u_spec.resets + u_slow.resets;
    $display("failing resets: %0d of %0d", failures, resets);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
