module lane_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        bus_valid,
  input  logic [7:0]  bus_data,
  output logic        resp_valid,
  output logic [7:0]  resp_data,
  output logic [1:0]  carrier_enable,
  output logic [2:0]  kp,
  output logic [3:0]  ki,
  output logic [6:0]  thr,
  output logic [3:0]  qshift,
  output logic [6:0]  backoff,
  output logic [11:0] gain,
  input  logic        cpri_sync,
  input  logic        link_up,
  input  logic [1:0]  locked,
  input  logic [1:0]  frame_valid,
  input  logic        disc_event,
  input  logic [1:0]  window_event,
  input  logic [1:0]  drop_event
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WRITE = 2'd1,
    READ  = 2'd2,
    REPLY = 2'd3
  } state_t;

  state_t      state;
  logic [6:0]  number;
  logic [1:0]  byte_count;
  logic [31:0] shift_data;
  logic [31:0] write_data;
  logic [31:0] read_data;

  logic        sync_seen;
  logic [15:0] los_count;
  logic [15:0] disc_count;
  logic [15:0] window_count_0;
  logic [15:0] window_count_1;
  logic [15:0] drop_count;

  assign write_data = {bus_data, shift_data[31:8]};

  // byte-serial bus
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      number <= 7'd0;
      byte_count <= 2'd0;
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_valid) begin
            number <= bus_data[6:0];
            byte_count <= 2'd0;
            if (bus_data[7]) begin
              state <= WRITE;
            end else begin
              state <= READ;
            end
          end
        end
        WRITE: begin
          if (bus_valid) begin
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              state <= IDLE;
            end
          end
        end
        READ: begin
          state <= REPLY;
        end
        default: begin
          resp_valid <= 1'b1;
          byte_count <= byte_count + 1'b1;
          if (byte_count == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE && bus_valid) begin
      shift_data <= write_data;
    end else if (state == READ) begin
      shift_data <= read_data;
    end else if (state == REPLY) begin
      shift_data <= {8'd0, shift_data[31:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPLY) begin
      resp_data <= shift_data[7:0];
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_enable <= 2'b11;
      kp <= 3'd1;
      ki <= 4'd6;
      thr <= 7'h18;
      qshift <= 4'hA;
      backoff <= 7'd36;
      gain <= 12'd16;
    end else if (state == WRITE && bus_valid && byte_count == 2'd3) begin
      case (number)
        7'd0: carrier_enable <= write_data[1:0];
        7'd1: begin
          kp <= write_data[2:0];
          ki <= write_data[7:4];
        end
        7'd2: begin
          thr <= write_data[6:0];
          qshift <= write_data[11:8];
        end
        7'd3: backoff <= write_data[6:0] > 7'd72 ? 7'd72 : write_data[6:0];
        7'd4: gain <= write_data[11:0];
        default: ;
      endcase
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_seen <= 1'b0;
      los_count <= 16'd0;
      disc_count <= 16'd0;
      window_count_0 <= 16'd0;
      window_count_1 <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      sync_seen <= cpri_sync;
      if (sync_seen && !cpri_sync) begin
        los_count <= los_count + 1'b1;
      end
      if (disc_event) begin
        disc_count <= disc_count + 1'b1;
      end
      if (window_event[0]) begin
        window_count_0 <= window_count_0 + 1'b1;
      end
      if (window_event[1]) begin
        window_count_1 <= window_count_1 + 1'b1;
      end
      drop_count <= drop_count + 16'(drop_event[0]) + 16'(drop_event[1]);
    end
  end

  always_comb begin
    case (number)
      7'd0: read_data = {30'd0, carrier_enable};
      7'd1: read_data = {24'd0, ki, 1'b0, kp};
      7'd2: read_data = {20'd0, qshift, 1'b0, thr};
      7'd3: read_data = {25'd0, backoff};
      7'd4: read_data = {20'd0, gain};
      7'd5: read_data = {26'd0, frame_valid, locked, link_up, cpri_sync};
      7'd6: read_data = {16'd0, los_count};
      7'd7: read_data = {16'd0, disc_count};
      7'd8: read_data = {window_count_1, window_count_0};
      7'd9: read_data = {16'd0, drop_count};
      7'd10: read_data = 32'h4C4E0001;
      default: read_data = 32'd0;
    endcase
  end

endmodule
