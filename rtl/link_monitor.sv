module link_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        entry_valid,
  input  logic [69:0] entry,
  output logic        restart,
  output logic        sample_valid,
  output logic [59:0] sample_pair,
  output logic        frame_valid,
  output logic [18:0] frame_idx,
  output logic [7:0]  frame_fid,
  output logic        link_up
);

  logic       mark_next;
  logic [9:0] idle_cycles;
  logic       timeout;
  logic       entry_taken;

  assign timeout = link_up && !entry_valid && idle_cycles == 10'd1023;

  // link supervision
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b0;
      mark_next <= 1'b0;
      idle_cycles <= 10'd0;
    end else if (entry_valid) begin
      link_up <= 1'b1;
      mark_next <= 1'b0;
      idle_cycles <= 10'd0;
    end else if (timeout) begin
      link_up <= 1'b0;
      mark_next <= 1'b1;
    end else if (link_up) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // a marked entry restarts both carriers one cycle before its sample, which is
  // taken from the fifo output register while it still holds the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
      entry_taken <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      restart <= timeout || (entry_valid && (entry[69] || mark_next));
      entry_taken <= entry_valid;
      sample_valid <= entry_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_taken) begin
      sample_pair <= entry[59:0];
    end
  end

  // frame count of the sample in sample_pair, held until the next entry
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
      frame_idx <= 19'd0;
      frame_fid <= 8'd0;
    end else if (timeout) begin
      frame_valid <= 1'b0;
    end else if (entry_taken) begin
      if (entry[68]) begin
        frame_valid <= 1'b1;
        frame_idx <= 19'd0;
        frame_fid <= entry[67:60];
      end else if (restart) begin
        frame_valid <= 1'b0;
      end else if (frame_idx == 19'd307199) begin
        frame_idx <= 19'd0;
        frame_fid <= frame_fid + 1'b1;
      end else begin
        frame_idx <= frame_idx + 1'b1;
      end
    end
  end

endmodule
