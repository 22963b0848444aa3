module bin_writer (
  input  logic             clk,
  input  logic             rst,

  input  logic             bin_valid,
  input  logic             bin_carrier,
  input  logic             bin_first,
  input  logic             bin_last,
  input  logic [11:0]      bin_i,
  input  logic [11:0]      bin_q,

  output logic [1:0]       symbol_header,
  output logic [1:0]       symbol_done,
  output logic [1:0][15:0] symbol_tag,

  input  logic             read_request,
  input  logic [7:0]       read_row,
  output logic             read_grant,
  output logic [239:0]     read_data
);

  localparam int STAGES = 3;
  localparam logic [7:0] CARRIER_ROWS = 8'd120;

  // register stages along the route from the lane
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][26:0] stage_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= {stage_beat[STAGES-2:0], {bin_carrier, bin_first, bin_last, bin_i, bin_q}};
  end

  logic        beat_valid;
  logic        beat_carrier;
  logic        beat_first;
  logic        beat_last;
  logic [11:0] beat_i;
  logic [11:0] beat_q;

  assign beat_valid = stage_valid[STAGES-1];
  assign {beat_carrier, beat_first, beat_last, beat_i, beat_q} = stage_beat[STAGES-1];

  // packing ten bins a row
  logic         carrier;
  logic [3:0]   position;
  logic [7:0]   row;
  logic [239:0] row_data;
  logic         write_enable;
  logic [7:0]   write_row;
  logic         write_last;
  logic         write_carrier;
  logic         row_full;

  assign row_full = (position == 4'd9) || beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      symbol_header <= '0;
      symbol_done <= '0;
    end else begin
      write_enable <= beat_valid && !beat_first && row_full;
      symbol_header <= (beat_valid && beat_first) ? (2'b01 << beat_carrier) : 2'b00;
      symbol_done <= (write_enable && write_last) ? (2'b01 << write_carrier) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (beat_first) begin
        carrier <= beat_carrier;
        position <= '0;
        row <= beat_carrier ? CARRIER_ROWS : 8'd0;
        symbol_tag[beat_carrier] <= {beat_i, beat_q[11:8]};
      end else begin
        if (row_full) begin
          position <= '0;
          row <= row + 8'd1;
          write_row <= row;
          write_last <= beat_last;
          write_carrier <= carrier;
        end else begin
          position <= position + 4'd1;
        end
      end
    end
  end

  // the row shifts in every cycle with no enable, because the bins of a window arrive on
  // consecutive cycles and a finished row is written in the cycle after its last bin
  always_ff @(posedge clk) begin
    row_data <= {beat_i, beat_q, row_data[239:24]};
  end

  // bin buffer, where a bin write wins and the read waits a cycle
  logic [255:0] ram_rdata;

  assign read_grant = read_request && !write_enable;
  assign read_data = ram_rdata[239:0];

  sram_256x256 u_ram (
    .clk   (clk),
    .ce    (write_enable || read_request),
    .we    (write_enable),
    .addr  (write_enable ? write_row : read_row),
    .wdata ({16'd0, row_data}),
    .rdata (ram_rdata)
  );

endmodule
