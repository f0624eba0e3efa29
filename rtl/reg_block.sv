// =============================================================================
// reg_block.sv : configuration and event counters, core clock
// =============================================================================

module reg_block
  import ring_stop_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  output logic                       core_in_reset,

  // handshake from the APB bridge
  input  logic                       req,
  input  logic                       req_write,
  input  logic [11:0]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       ack,
  output logic [31:0]                ack_rdata,
  output logic                       ack_error,

  // configuration
  output logic [STOP_ID_WIDTH-1:0]   stop_id,
  output logic                       id_valid,
  output logic                       enable,
  output logic [CLASSES-1:0][7:0]    wait_limit,

  // events
  input  logic [CLASSES-1:0]         sink_event,
  input  logic [CLASSES-1:0][1:0]    bounce_events,
  input  logic [CLASSES-1:0][1:0]    starve_events,
  input  logic [CLASSES-1:0]         drop_event,
  input  logic [2:0]                 ecc_corrected,
  input  logic [2:0]                 ecc_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  // Counter k sits at 0x100 + 4k: four per class (sink, bounce, starve, drop),
  // then the two ECC counters at 0x140 and 0x144.
  localparam int                       COUNTERS         = 4 * CLASSES + 2;
  localparam int                       ECC_CORRECTED    = 4 * CLASSES;
  localparam int                       ECC_UNCORRECTED  = 4 * CLASSES + 1;
  localparam logic [5:0]               COUNTER_WORDS    = 6'(COUNTERS);
  localparam logic [STOP_ID_WIDTH-1:0] STOP_ID_LIMIT    = STOP_ID_WIDTH'(STOPS);
  localparam logic [7:0]               WAIT_LIMIT_RESET = 8'h40;
  localparam logic [9:0]               WORD_CTRL        = 10'h000;
  localparam logic [9:0]               WORD_STOP_ID     = 10'h001;
  localparam logic [9:0]               WORD_STATUS      = 10'h002;

  logic                             req_sync;
  logic                             req_seen;
  logic                             access;
  logic [9:0]                       word;
  logic                             hit_ctrl;
  logic                             hit_stop_id;
  logic                             hit_status;
  logic                             hit_wait_limit;
  logic                             hit_counter;
  logic [1:0]                       wait_limit_index;
  logic [4:0]                       counter_index;
  logic                             write_error;
  logic                             ctrl_error;
  logic                             stop_error;
  logic                             read_error;
  logic                             access_error;
  logic [31:0]                      read_data;
  logic                             ctrl_write;
  logic                             stop_id_write;
  logic                             id_locked;
  logic                             response_clock;
  logic                             stop_id_clock;
  logic [COUNTERS-1:0][2:0]         events;
  logic [COUNTERS-1:0][2:0]         increment;
  logic [31:0]                      counter [COUNTERS];

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // req_seen resets high, so a request that was already raised when the core
  // entered reset is never carried out afterwards. The bridge ends that access
  // with an error and lowers req, which rearms the edge detector.
  assign access = req_sync && !req_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b1;
      ack      <= 1'b0;
    end else begin
      req_seen <= req_sync;
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // The bridge synchronizes this flop rather than rst itself, because rst
  // carries the test_mode gate and a synchronizer input must come from a flop.
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  // req_addr and req_wdata are held by the bridge while req is high, so every
  // path from them is qualified by access.
  assign word             = req_addr[11:2];
  assign hit_ctrl         = (word == WORD_CTRL);
  assign hit_stop_id      = (word == WORD_STOP_ID);
  assign hit_status       = (word == WORD_STATUS);
  assign hit_wait_limit   = (word[9:2] == 8'h01);
  assign wait_limit_index = word[1:0];
  assign hit_counter      = (word[9:6] == 4'h1) && (word[5:0] < COUNTER_WORDS);
  assign counter_index    = word[4:0];

  // errors
  assign read_error   = !(hit_ctrl || hit_stop_id || hit_status || hit_wait_limit || hit_counter);
  assign ctrl_error   = hit_ctrl && req_wdata[0] && !id_valid;
  assign stop_error   = hit_stop_id && (id_locked || (req_wdata[STOP_ID_WIDTH-1:0] >= STOP_ID_LIMIT));
  assign write_error  = read_error || hit_status || ctrl_error || stop_error;
  assign access_error = req_write ? write_error : read_error;

  assign ctrl_write    = access && req_write && hit_ctrl && !write_error;
  assign stop_id_write = access && req_write && hit_stop_id && !write_error;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    if (hit_ctrl) begin
      read_data[0] = enable;
    end
    if (hit_stop_id) begin
      read_data[STOP_ID_WIDTH-1:0] = stop_id;
    end
    if (hit_status) begin
      read_data[1:0] = {id_locked, id_valid};
    end
    if (hit_wait_limit) begin
      read_data[7:0] = wait_limit[wait_limit_index];
    end
    if (hit_counter) begin
      read_data = counter[counter_index];
    end
  end

  // Data and error stay stable while ack is high, because the bank is loaded
  // only in the access cycle.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    ack_rdata <= read_data;
    ack_error <= access_error;
  end

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      enable    <= 1'b0;
      id_locked <= 1'b0;
      id_valid  <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= req_wdata[0];
      end
      if (ctrl_write && req_wdata[0]) begin
        id_locked <= 1'b1;
      end
      if (stop_id_write) begin
        id_valid <= 1'b1;
      end
    end
  end

  clock_gate u_stop_id_gate (
    .clk         (clk),
    .enable      (rst || stop_id_write),
    .test_enable (test_enable),
    .gated_clk   (stop_id_clock)
  );

  always_ff @(posedge stop_id_clock) begin
    if (rst) begin
      stop_id <= '0;
    end else begin
      stop_id <= req_wdata[STOP_ID_WIDTH-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Wait limits
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < CLASSES; c++) begin : g_wait_limit
    logic       load;
    logic       limit_clock;
    logic [7:0] limit;

    assign load = access && req_write && hit_wait_limit && (wait_limit_index == 2'(c));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || load),
      .test_enable (test_enable),
      .gated_clk   (limit_clock)
    );

    always_ff @(posedge limit_clock) begin
      if (rst) begin
        limit <= WAIT_LIMIT_RESET;
      end else begin
        limit <= req_wdata[7:0];
      end
    end

    assign wait_limit[c] = limit;
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  // Events are registered before the adders to keep the counters off the
  // class decision paths. A count therefore lands one cycle after its event.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      events[4*c]     = {2'b00, sink_event[c]};
      events[4*c + 1] = {1'b0, bounce_events[c]};
      events[4*c + 2] = {1'b0, starve_events[c]};
      events[4*c + 3] = {2'b00, drop_event[c]};
    end
    events[ECC_CORRECTED]   = ecc_corrected;
    events[ECC_UNCORRECTED] = ecc_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= events;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A write in the same cycle as an increment clears the counter and drops the
  // increment.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic        count_clock;
    logic [31:0] count;

    assign clear = access && req_write && hit_counter && (counter_index == 5'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || clear || (increment[k] != 3'd0)),
      .test_enable (test_enable),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (rst || clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[k]);
      end
    end

    assign counter[k] = count;
  end

endmodule
