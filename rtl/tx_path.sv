// =============================================================================
// tx_path.sv : inject port, drop filter, encoder and inject queue
// =============================================================================

module tx_path
  import ring_stop_pkg::*;
#(
  parameter int WIDTH    = DAT_WIDTH,
  parameter int DEPTH    = DAT_TX_DEPTH,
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

  // tile to stop
  input  logic                    tile_inject_valid,
  output logic                    tile_inject_ready,
  input  logic [TILE_WIDTH-1:0]   tile_inject_flit,

  // queue head to the class control
  output logic                    head_valid,
  output logic [STORED_WIDTH-1:0] head_word,
  input  logic                    head_pop,

  // flit dropped for an unknown destination
  output logic                    drop_event
);

  logic                    inject_ready;
  logic                    skid_valid;
  logic                    skid_ready;
  logic [TILE_WIDTH-1:0]   skid_flit;
  logic                    drop;
  logic                    write_valid;
  logic                    write_ready;
  logic [STORED_WIDTH-1:0] write_word;

  // ---------------------------------------------------------------------------
  // Inject buffer
  // ---------------------------------------------------------------------------
  skid_buffer #(
    .WIDTH (TILE_WIDTH)
  ) u_inject (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (tile_inject_valid),
    .in_ready    (inject_ready),
    .in_data     (tile_inject_flit),
    .out_valid   (skid_valid),
    .out_ready   (skid_ready),
    .out_data    (skid_flit)
  );

  // ready falls in the first cycle of a core reset
  assign tile_inject_ready = inject_ready & ~port_rst;

  // ---------------------------------------------------------------------------
  // Drop filter
  // ---------------------------------------------------------------------------
  assign drop        = skid_flit[STOP_ID_WIDTH-1:0] >= STOP_ID_WIDTH'(STOPS);
  assign write_valid = skid_valid & ~drop;
  assign skid_ready  = drop | write_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= skid_valid & drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Encoder
  // ---------------------------------------------------------------------------
  assign write_word[TILE_WIDTH-1:0] = skid_flit;

  if (USE_ECC) begin : g_ecc
    localparam int HEADER_BITS = TILE_WIDTH - DAT_WORDS * DAT_WORD_WIDTH;

    for (genvar k = 0; k < DAT_WORDS; k++) begin : g_word
      secded_encode u_encode (
        .data  (skid_flit[HEADER_BITS + k * DAT_WORD_WIDTH +: DAT_WORD_WIDTH]),
        .check (write_word[TILE_WIDTH + k * DAT_CHECK_WIDTH +: DAT_CHECK_WIDTH])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Inject queue
  // ---------------------------------------------------------------------------
  if (USE_SRAM) begin : g_sram
    sram_tx_queue #(
      .WIDTH      (STORED_WIDTH),
      .DEPTH      (DEPTH),
      .HEAD_WIDTH (STOP_ID_WIDTH)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .write_valid (write_valid),
      .write_ready (write_ready),
      .write_data  (write_word),
      .head_valid  (head_valid),
      .head_word   (head_word),
      .head_pop    (head_pop)
    );
  end else begin : g_flop
    flop_fifo #(
      .WIDTH      (STORED_WIDTH),
      .DEPTH      (DEPTH),
      .HEAD_WIDTH (STOP_ID_WIDTH)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .write_valid (write_valid),
      .write_ready (write_ready),
      .write_data  (write_word),
      .read_valid  (head_valid),
      .read_ready  (head_pop),
      .read_data   (head_word)
    );
  end

endmodule
