// =============================================================================
// apb_bridge.sv : APB3 slave with request handshake to core
// =============================================================================

module apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        test_enable,
  input  logic        core_in_reset,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake to the register block
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   core_in_reset_sync;
  logic   error_reg;
  logic   start;
  logic   refuse;
  logic   finish;
  logic   respond;
  logic   request_clock;
  logic   response_clock;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_core_in_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------
  // penable is not needed, because the request starts in the setup phase and
  // the address and data stay stable until pready ends the transfer.
  always_comb begin
    start  = (state == IDLE) && psel && !core_in_reset_sync && !ack_sync;
    refuse = ((state == IDLE) && psel && core_in_reset_sync) || ((state == BUSY) && core_in_reset_sync);
    finish = (state == BUSY) && ack_sync && !core_in_reset_sync;
  end

  assign respond = refuse || finish;

  // A new request waits in IDLE until the previous acknowledge has fallen,
  // which also covers an APB reset that cut a handshake short.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state     <= IDLE;
      req       <= 1'b0;
      error_reg <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (refuse) begin
            state     <= DONE;
            error_reg <= 1'b1;
          end else if (start) begin
            state <= BUSY;
            req   <= 1'b1;
          end
        end
        BUSY: begin
          if (respond) begin
            state     <= DONE;
            req       <= 1'b0;
            error_reg <= refuse || ack_error;
          end
        end
        default: begin
          state     <= IDLE;
          error_reg <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_write <= pwrite;
    req_addr  <= paddr;
    req_wdata <= pwdata;
  end

  // ---------------------------------------------------------------------------
  // Response capture
  // ---------------------------------------------------------------------------
  // ack_rdata is held by the core while ack is high, so it is sampled only
  // under the synchronized ack.
  clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (finish) begin
      prdata <= ack_rdata;
    end else begin
      prdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign pready  = (state == DONE) && !prst;
  assign pslverr = error_reg && !prst;

endmodule
