module apb_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  input  logic        peer_req,
  input  logic        peer_ack,
  input  logic        peer_run,
  output logic        handshake_req,
  output logic        handshake_ack,
  output logic        handshake_run,
  input  logic        peer_ready
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   hold;
  logic   acknowledge_seen;
  logic   peer_ready_seen;
  logic   strobe_bad;
  logic   refuse;
  logic   handshake_started;
  logic   running;
  logic   access;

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

  sync_bit #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .d   ({acknowledge, peer_ready}),
    .q   ({acknowledge_seen, peer_ready_seen})
  );

  // an access waits until the own handshake has raised and lowered REQ and three more
  // cycles have passed, because the core side's ready level can arrive a cycle after its
  // acknowledge. after that it fails at once while the core side is in reset or holds the
  // crossing. it also fails when the own handshake is still open 31 cycles after the
  // reset, which means that the core side is in reset as well.
  logic [1:0] run_cycles;
  logic [4:0] wait_cycles;
  logic       settled;
  logic       stalled;

  always_ff @(posedge clk) begin
    if (rst) begin
      handshake_started <= 1'b0;
      run_cycles <= '0;
      wait_cycles <= '0;
    end else begin
      if (handshake_req) begin
        handshake_started <= 1'b1;
      end
      if (running && !settled) begin
        run_cycles <= run_cycles + 2'd1;
      end
      if (!running && !stalled) begin
        wait_cycles <= wait_cycles + 5'd1;
      end
    end
  end

  assign running = handshake_started && !handshake_req;
  assign settled = run_cycles == 2'd3;
  assign stalled = wait_cycles == 5'd31;
  assign access = apb_psel && apb_penable;
  assign strobe_bad = apb_pwrite && (apb_pstrb != 4'hF);
  assign refuse = strobe_bad || (settled && (hold || !peer_ready_seen)) || (!running && stalled);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        IDLE: begin
          if (access && refuse) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end else if (access && settled && !acknowledge_seen) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (hold || !peer_ready_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end else if (acknowledge_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= (request_write || response_error) ? 32'd0 : response_rdata;
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request and acknowledge are four-phase levels rather than toggles, because a reset
  // only ever lowers a level and so never looks like an answer from the other side
  logic launch;

  assign launch = (state == IDLE) && access && settled && !refuse && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (launch) begin
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if ((state == BUSY) && (acknowledge_seen || !peer_ready_seen)) begin
      request <= 1'b0;
    end
  end

endmodule
