module cfg_bridge (
  input  logic             clk,
  input  logic             rst,

  input  logic             request,
  input  logic [15:2]      request_addr,
  input  logic [31:0]      request_wdata,
  input  logic             request_write,
  output logic             acknowledge,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  input  logic             peer_req,
  input  logic             peer_ack,
  input  logic             peer_run,
  output logic             handshake_req,
  output logic             handshake_ack,
  output logic             handshake_run,
  output logic             ready,

  output logic             access_valid,
  output logic             access_write,
  output logic [11:2]      access_addr,
  output logic [31:0]      access_wdata,
  input  logic             access_done,
  input  logic [31:0]      access_rdata,
  input  logic             access_error,

  output logic [7:0]       reg_valid,
  output logic [7:0]       reg_wdata,
  input  logic [7:0]       reg_rvalid,
  input  logic [7:0][7:0]  reg_rdata
);

  localparam logic [5:0] LANE_LAST_RW = 6'd4;
  localparam logic [5:0] LANE_LAST_REG = 6'd10;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOP_WAIT,
    LANE_SEND,
    LANE_WAIT,
    RESPOND,
    RELEASE
  } state_t;

  state_t      state;
  logic        hold;
  logic        request_seen;
  logic        lost;
  logic [15:2] addr;
  logic [31:0] wdata;
  logic        write;
  logic [2:0]  lane;
  logic [2:0]  byte_count;
  logic [31:0] read_shift;
  logic        error_flag;

  reset_handshake u_handshake (
    .clk          (clk),
    .rst          (rst),
    .peer_req     (peer_req),
    .peer_ack     (peer_ack),
    .peer_run     (peer_run),
    .peer_cleared (1'b1),
    .peer_open    (1'b1),
    .req          (handshake_req),
    .ack          (handshake_ack),
    .run          (handshake_run),
    .open         (),
    .hold         (hold),
    .clear        ()
  );

  // ready is high while this side has finished its own handshake and is out of reset,
  // so that the APB side can fail an access at once while the core side is in reset
  logic handshake_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      handshake_started <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (handshake_req) begin
        handshake_started <= 1'b1;
      end
      ready <= handshake_started && !handshake_req;
    end
  end

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // lane response capture
  logic [7:0]      rvalid_q;
  logic [7:0][7:0] rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid_q <= '0;
    end else begin
      rvalid_q <= reg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= reg_rdata;
  end

  // address decode
  logic       to_top;
  logic       to_lane;
  logic [5:0] lane_reg;
  logic       lane_reg_ok;

  assign to_top = addr[15:12] == 4'h0;
  assign to_lane = addr[15:11] == 5'b00010;
  assign lane_reg = addr[7:2];
  assign lane_reg_ok = (lane_reg <= LANE_LAST_RW) || (!write && (lane_reg <= LANE_LAST_REG));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      lost <= 1'b0;
      access_valid <= 1'b0;
      reg_valid <= '0;
    end else begin
      access_valid <= 1'b0;
      reg_valid <= '0;
      if (hold && (state != IDLE)) begin
        lost <= 1'b1;
      end
      case (state)
        IDLE: begin
          lost <= 1'b0;
          if (!hold && request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (to_top) begin
            access_valid <= 1'b1;
            state <= TOP_WAIT;
          end else if (to_lane && lane_reg_ok) begin
            reg_valid <= 8'd1 << lane;
            if (write) begin
              state <= LANE_SEND;
            end else begin
              state <= LANE_WAIT;
            end
          end else begin
            state <= RESPOND;
          end
        end
        TOP_WAIT: begin
          if (access_done) begin
            state <= RESPOND;
          end
        end
        LANE_SEND: begin
          reg_valid <= 8'd1 << lane;
          if (byte_count == 3'd3) begin
            state <= RESPOND;
          end
        end
        LANE_WAIT: begin
          if (rvalid_q[lane] && (byte_count == 3'd3)) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (lost || hold) begin
            state <= IDLE;
          end else begin
            state <= RELEASE;
          end
        end
        default: begin
          if (!request_seen || hold) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held access, captured once the request is seen
  always_ff @(posedge clk) begin
    if ((state == IDLE) && !hold && request_seen) begin
      addr <= request_addr;
      wdata <= request_wdata;
      write <= request_write;
    end
  end

  assign lane = addr[10:8];
  assign access_write = write;
  assign access_addr = addr[11:2];
  assign access_wdata = wdata;

  // byte-serial transfer
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        reg_wdata <= {write, 1'b0, lane_reg};
        byte_count <= '0;
        error_flag <= !(to_top || (to_lane && lane_reg_ok));
      end
      LANE_SEND: begin
        reg_wdata <= wdata[8 * byte_count +: 8];
        byte_count <= byte_count + 3'd1;
      end
      LANE_WAIT: begin
        if (rvalid_q[lane]) begin
          read_shift <= {rdata_q[lane], read_shift[31:8]};
          byte_count <= byte_count + 3'd1;
        end
      end
      TOP_WAIT: begin
        if (access_done) begin
          read_shift <= access_rdata;
          error_flag <= access_error;
        end
      end
      default: ;
    endcase
  end

  // the response has no reset, so a core reset racing an acknowledge leaves the answer
  // that the APB side may already be taking
  always_ff @(posedge clk) begin
    if ((state == RESPOND) && !lost && !hold) begin
      response_rdata <= (write || error_flag) ? 32'd0 : read_shift;
      response_error <= error_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      acknowledge <= 1'b0;
    end else if ((state == RESPOND) && !lost) begin
      acknowledge <= 1'b1;
    end else if ((state == RELEASE) && !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
