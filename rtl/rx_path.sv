// =============================================================================
// rx_path.sv : receive queue, decoder and eject port of one class
// =============================================================================

module rx_path
  import ring_stop_pkg::*;
#(
  parameter int WIDTH    = DAT_WIDTH,
  parameter int DEPTH    = DAT_RX_DEPTH,
  parameter bit USE_SRAM = 1'b1,
  parameter bit USE_ECC  = 1'b1,
  localparam int STORED_WIDTH = WIDTH - BODY_LSB + STOP_ID_WIDTH,
  localparam int CHECK_WIDTH  = USE_ECC ? DAT_WORDS * DAT_CHECK_WIDTH : 0,
  localparam int TILE_WIDTH   = STORED_WIDTH - CHECK_WIDTH
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,
  input  logic                    test_enable,

  // from the class sink register
  input  logic                    sink_valid,
  input  logic [STORED_WIDTH-1:0] sink_word,
  output logic                    rx_free,

  // stop to tile
  output logic                    tile_eject_valid,
  input  logic                    tile_eject_ready,
  output logic [TILE_WIDTH-1:0]   tile_eject_flit,
  output logic [DAT_WORDS-1:0]    tile_eject_poison,

  // error events, words per cycle
  output logic [2:0]              ecc_corrected,
  output logic [2:0]              ecc_uncorrectable
);

  localparam int EJECT_WIDTH = USE_ECC ? TILE_WIDTH + DAT_WORDS : TILE_WIDTH;

  logic                    read_valid;
  logic                    read_ready;
  logic [STORED_WIDTH-1:0] read_data;
  logic                    stage_valid;
  logic [EJECT_WIDTH-1:0]  stage_data;
  logic                    eject_in_ready;
  logic                    eject_valid;
  logic [EJECT_WIDTH-1:0]  eject_data;
  logic                    eject_fire;

  // ---------------------------------------------------------------------------
  // Receive queue
  // ---------------------------------------------------------------------------
  if (USE_SRAM) begin : g_sram
    sram_rx_queue #(
      .WIDTH (STORED_WIDTH),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .write_valid (sink_valid),
      .write_data  (sink_word),
      .read_valid  (read_valid),
      .read_ready  (read_ready),
      .read_data   (read_data)
    );
  end else begin : g_flop
    logic unused_write_ready;

    flop_fifo #(
      .WIDTH (STORED_WIDTH),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .write_valid (sink_valid),
      .write_ready (unused_write_ready),
      .write_data  (sink_word),
      .read_valid  (read_valid),
      .read_ready  (read_ready),
      .read_data   (read_data)
    );
  end

  // ---------------------------------------------------------------------------
  // Decode stage
  // ---------------------------------------------------------------------------
  if (USE_ECC) begin : g_ecc
    localparam int HEADER_BITS = TILE_WIDTH - DAT_WORDS * DAT_WORD_WIDTH;

    logic                    stage_valid_q;
    logic                    stage_load;
    logic                    stage_clock;
    logic [HEADER_BITS-1:0]  header_q;
    logic [TILE_WIDTH-1:0]   corrected_flit;
    logic [DAT_WORDS-1:0]    corrected;
    logic [DAT_WORDS-1:0]    uncorrectable;
    logic                    stage_fire;
    logic [2:0]              corrected_count;
    logic [2:0]              uncorrectable_count;
    logic [2:0]              corrected_q;
    logic [2:0]              uncorrectable_q;

    // the stage advances when it is empty or its flit enters the eject buffer
    assign read_ready = ~stage_valid_q | eject_in_ready;
    assign stage_load = read_valid & read_ready;
    assign stage_fire = stage_valid_q & eject_in_ready;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid_q <= 1'b0;
      end else begin
        stage_valid_q <= stage_load | (stage_valid_q & ~eject_in_ready);
      end
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (test_enable),
      .gated_clk   (stage_clock)
    );

    // src and tag
    always_ff @(posedge stage_clock) begin
      header_q <= read_data[HEADER_BITS-1:0];
    end

    assign corrected_flit[HEADER_BITS-1:0] = header_q;

    for (genvar k = 0; k < DAT_WORDS; k++) begin : g_word
      secded_decode u_decode (
        .clk           (stage_clock),
        .data_in       (read_data[HEADER_BITS + k * DAT_WORD_WIDTH +: DAT_WORD_WIDTH]),
        .check_in      (read_data[TILE_WIDTH + k * DAT_CHECK_WIDTH +: DAT_CHECK_WIDTH]),
        .data_out      (corrected_flit[HEADER_BITS + k * DAT_WORD_WIDTH +: DAT_WORD_WIDTH]),
        .corrected     (corrected[k]),
        .uncorrectable (uncorrectable[k])
      );
    end

    assign stage_valid = stage_valid_q;
    assign stage_data  = {uncorrectable, corrected_flit};

    // error counts
    always_comb begin
      corrected_count     = '0;
      uncorrectable_count = '0;
      for (int k = 0; k < DAT_WORDS; k++) begin
        corrected_count     = corrected_count + 3'(corrected[k]);
        uncorrectable_count = uncorrectable_count + 3'(uncorrectable[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        corrected_q     <= '0;
        uncorrectable_q <= '0;
      end else begin
        corrected_q     <= stage_fire ? corrected_count : '0;
        uncorrectable_q <= stage_fire ? uncorrectable_count : '0;
      end
    end

    assign ecc_corrected     = corrected_q;
    assign ecc_uncorrectable = uncorrectable_q;
  end else begin : g_plain
    assign read_ready        = eject_in_ready;
    assign stage_valid       = read_valid;
    assign stage_data        = read_data;
    assign ecc_corrected     = '0;
    assign ecc_uncorrectable = '0;
  end

  // ---------------------------------------------------------------------------
  // Eject buffer
  // ---------------------------------------------------------------------------
  skid_buffer #(
    .WIDTH (EJECT_WIDTH)
  ) u_eject (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (stage_valid),
    .in_ready    (eject_in_ready),
    .in_data     (stage_data),
    .out_valid   (eject_valid),
    .out_ready   (tile_eject_ready),
    .out_data    (eject_data)
  );

  // valid falls in the first cycle of a core reset
  assign tile_eject_valid = eject_valid & ~port_rst;
  assign tile_eject_flit  = eject_data[TILE_WIDTH-1:0];
  assign eject_fire       = tile_eject_valid & tile_eject_ready;

  if (USE_ECC) begin : g_poison
    assign tile_eject_poison = eject_data[TILE_WIDTH +: DAT_WORDS];
  end else begin : g_no_poison
    assign tile_eject_poison = '0;
  end

  // ---------------------------------------------------------------------------
  // Entry release
  // ---------------------------------------------------------------------------
  // One pulse per flit taken by the tile, one cycle after the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_free <= 1'b0;
    end else begin
      rx_free <= eject_fire;
    end
  end

endmodule
