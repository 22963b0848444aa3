module axis_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,

  output logic        fifo_ready,
  input  logic        fifo_valid,
  input  logic [74:0] fifo_data,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic        beat_sof;
  logic        beat_user;
  logic        beat_last;
  logic [7:0]  beat_keep;
  logic [63:0] beat_data;
  logic        in_frame;
  logic        discard;
  logic        abort_pending;
  logic        free;
  logic        take;
  logic        pass;
  logic        abort_now;

  assign {beat_sof, beat_user, beat_last, beat_keep, beat_data} = fifo_data;

  assign free = !m_axis_tvalid || m_axis_tready;
  assign fifo_ready = free && !abort_pending && !hold;
  assign take = fifo_valid && fifo_ready;
  assign pass = take && (!discard || beat_sof);

  // a hold inside a frame sends the abort beat in its own cycle when the output is
  // free, so the stream never runs dry ahead of it
  assign abort_now = abort_pending || (hold && in_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      in_frame <= 1'b0;
      discard <= 1'b1;
      abort_pending <= 1'b0;
    end else begin
      if (free) begin
        if (abort_now) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= 1'b1;
          m_axis_tuser <= 1'b1;
          abort_pending <= 1'b0;
        end else if (pass) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= beat_last;
          m_axis_tuser <= beat_user;
          in_frame <= !beat_last;
          discard <= 1'b0;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end

      // a core side reset closes the open frame and waits for the next start
      if (hold) begin
        discard <= 1'b1;
        if (in_frame) begin
          in_frame <= 1'b0;
          abort_pending <= !free;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free && abort_now) begin
      m_axis_tdata <= '0;
      m_axis_tkeep <= 8'hFF;
    end else if (free && pass) begin
      m_axis_tdata <= beat_data;
      m_axis_tkeep <= beat_keep;
    end
  end

endmodule
