// =============================================================================
// ring_stop.sv : ring stop top level
// =============================================================================

module ring_stop
  import ring_stop_pkg::*;
(
  // clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out,

  // ring, clockwise in and counterclockwise out on the west edge
  input  logic [REQ_WIDTH-1:0]       ring_cw_in_req,
  input  logic [SNP_WIDTH-1:0]       ring_cw_in_snp,
  input  logic [RSP_WIDTH-1:0]       ring_cw_in_rsp,
  input  logic [DAT_WIDTH-1:0]       ring_cw_in_dat,
  output logic [REQ_WIDTH-1:0]       ring_ccw_out_req,
  output logic [SNP_WIDTH-1:0]       ring_ccw_out_snp,
  output logic [RSP_WIDTH-1:0]       ring_ccw_out_rsp,
  output logic [DAT_WIDTH-1:0]       ring_ccw_out_dat,

  // ring, counterclockwise in and clockwise out on the east edge
  input  logic [REQ_WIDTH-1:0]       ring_ccw_in_req,
  input  logic [SNP_WIDTH-1:0]       ring_ccw_in_snp,
  input  logic [RSP_WIDTH-1:0]       ring_ccw_in_rsp,
  input  logic [DAT_WIDTH-1:0]       ring_ccw_in_dat,
  output logic [REQ_WIDTH-1:0]       ring_cw_out_req,
  output logic [SNP_WIDTH-1:0]       ring_cw_out_snp,
  output logic [RSP_WIDTH-1:0]       ring_cw_out_rsp,
  output logic [DAT_WIDTH-1:0]       ring_cw_out_dat,

  // tile, request class
  input  logic                       tile_inject_req_valid,
  output logic                       tile_inject_req_ready,
  input  logic [REQ_TILE_WIDTH-1:0]  tile_inject_req_flit,
  output logic                       tile_eject_req_valid,
  input  logic                       tile_eject_req_ready,
  output logic [REQ_TILE_WIDTH-1:0]  tile_eject_req_flit,

  // tile, snoop class
  input  logic                       tile_inject_snp_valid,
  output logic                       tile_inject_snp_ready,
  input  logic [SNP_TILE_WIDTH-1:0]  tile_inject_snp_flit,
  output logic                       tile_eject_snp_valid,
  input  logic                       tile_eject_snp_ready,
  output logic [SNP_TILE_WIDTH-1:0]  tile_eject_snp_flit,

  // tile, response class
  input  logic                       tile_inject_rsp_valid,
  output logic                       tile_inject_rsp_ready,
  input  logic [RSP_TILE_WIDTH-1:0]  tile_inject_rsp_flit,
  output logic                       tile_eject_rsp_valid,
  input  logic                       tile_eject_rsp_ready,
  output logic [RSP_TILE_WIDTH-1:0]  tile_eject_rsp_flit,

  // tile, data class
  input  logic                       tile_inject_dat_valid,
  output logic                       tile_inject_dat_ready,
  input  logic [DAT_TILE_WIDTH-1:0]  tile_inject_dat_flit,
  output logic                       tile_eject_dat_valid,
  input  logic                       tile_eject_dat_ready,
  output logic [DAT_TILE_WIDTH-1:0]  tile_eject_dat_flit,
  output logic [DAT_WORDS-1:0]       tile_eject_dat_poison,

  // APB3
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr
);

  logic                             rst;
  logic                             rst_next;
  logic                             port_rst;
  logic                             prst;
  logic                             core_in_reset;
  logic [STOP_ID_WIDTH-1:0]         stop_id;
  logic                             id_valid;
  logic                             enable;
  logic [CLASSES-1:0][7:0]          wait_limit;
  logic [CLASSES-1:0]               sink_event;
  logic [CLASSES-1:0][1:0]          bounce_events;
  logic [CLASSES-1:0][1:0]          starve_events;
  logic [CLASSES-1:0]               drop_event;
  logic [2:0]                       ecc_corrected;
  logic [2:0]                       ecc_uncorrectable;
  logic                             reg_req;
  logic                             reg_write;
  logic [11:0]                      reg_addr;
  logic [31:0]                      reg_wdata;
  logic                             reg_ack;
  logic [31:0]                      reg_rdata;
  logic                             reg_error;

  logic                             req_sink_valid;
  logic [REQ_WIDTH-16:0]            req_sink_word;
  logic                             req_rx_free;
  logic                             req_head_valid;
  logic [REQ_WIDTH-16:0]            req_head_word;
  logic                             req_head_pop;

  logic                             snp_sink_valid;
  logic [SNP_WIDTH-16:0]            snp_sink_word;
  logic                             snp_rx_free;
  logic                             snp_head_valid;
  logic [SNP_WIDTH-16:0]            snp_head_word;
  logic                             snp_head_pop;

  logic                             rsp_sink_valid;
  logic [RSP_WIDTH-16:0]            rsp_sink_word;
  logic                             rsp_rx_free;
  logic                             rsp_head_valid;
  logic [RSP_WIDTH-16:0]            rsp_head_word;
  logic                             rsp_head_pop;

  logic                             dat_sink_valid;
  logic [DAT_WIDTH-16:0]            dat_sink_word;
  logic                             dat_rx_free;
  logic                             dat_head_valid;
  logic [DAT_WIDTH-16:0]            dat_head_word;
  logic                             dat_head_pop;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_next  (rst_next)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (prst),
    .rst_next  ()
  );

  // Port gating has its own copy of the core reset, so the valid and ready
  // outputs see a light net rather than the tree that resets every register.
  always_ff @(posedge clk) begin
    port_rst <= rst_next;
  end

  // ---------------------------------------------------------------------------
  // Request class
  // ---------------------------------------------------------------------------
  ring_class #(
    .WIDTH (REQ_WIDTH),
    .DEPTH (REQ_RX_DEPTH)
  ) u_req (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .stop_id       (stop_id),
    .id_valid      (id_valid),
    .enable        (enable),
    .wait_limit    (wait_limit[CLASS_REQ]),
    .cw_in         (ring_cw_in_req),
    .ccw_in        (ring_ccw_in_req),
    .cw_out        (ring_cw_out_req),
    .ccw_out       (ring_ccw_out_req),
    .sink_valid    (req_sink_valid),
    .sink_word     (req_sink_word),
    .rx_free       (req_rx_free),
    .head_valid    (req_head_valid),
    .head_word     (req_head_word),
    .head_pop      (req_head_pop),
    .sink_event    (sink_event[CLASS_REQ]),
    .bounce_events (bounce_events[CLASS_REQ]),
    .starve_events (starve_events[CLASS_REQ])
  );

  rx_path #(
    .WIDTH    (REQ_WIDTH),
    .DEPTH    (REQ_RX_DEPTH),
    .USE_SRAM (1'b1),
    .USE_ECC  (1'b0)
  ) u_req_rx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .sink_valid        (req_sink_valid),
    .sink_word         (req_sink_word),
    .rx_free           (req_rx_free),
    .tile_eject_valid  (tile_eject_req_valid),
    .tile_eject_ready  (tile_eject_req_ready),
    .tile_eject_flit   (tile_eject_req_flit),
    .tile_eject_poison (),
    .ecc_corrected     (),
    .ecc_uncorrectable ()
  );

  tx_path #(
    .WIDTH    (REQ_WIDTH),
    .DEPTH    (REQ_TX_DEPTH),
    .USE_SRAM (1'b1),
    .USE_ECC  (1'b0)
  ) u_req_tx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .tile_inject_valid (tile_inject_req_valid),
    .tile_inject_ready (tile_inject_req_ready),
    .tile_inject_flit  (tile_inject_req_flit),
    .head_valid        (req_head_valid),
    .head_word         (req_head_word),
    .head_pop          (req_head_pop),
    .drop_event        (drop_event[CLASS_REQ])
  );

  // ---------------------------------------------------------------------------
  // Snoop class
  // ---------------------------------------------------------------------------
  ring_class #(
    .WIDTH (SNP_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_snp (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .stop_id       (stop_id),
    .id_valid      (id_valid),
    .enable        (enable),
    .wait_limit    (wait_limit[CLASS_SNP]),
    .cw_in         (ring_cw_in_snp),
    .ccw_in        (ring_ccw_in_snp),
    .cw_out        (ring_cw_out_snp),
    .ccw_out       (ring_ccw_out_snp),
    .sink_valid    (snp_sink_valid),
    .sink_word     (snp_sink_word),
    .rx_free       (snp_rx_free),
    .head_valid    (snp_head_valid),
    .head_word     (snp_head_word),
    .head_pop      (snp_head_pop),
    .sink_event    (sink_event[CLASS_SNP]),
    .bounce_events (bounce_events[CLASS_SNP]),
    .starve_events (starve_events[CLASS_SNP])
  );

  rx_path #(
    .WIDTH    (SNP_WIDTH),
    .DEPTH    (QUEUE_DEPTH),
    .USE_SRAM (1'b0),
    .USE_ECC  (1'b0)
  ) u_snp_rx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .sink_valid        (snp_sink_valid),
    .sink_word         (snp_sink_word),
    .rx_free           (snp_rx_free),
    .tile_eject_valid  (tile_eject_snp_valid),
    .tile_eject_ready  (tile_eject_snp_ready),
    .tile_eject_flit   (tile_eject_snp_flit),
    .tile_eject_poison (),
    .ecc_corrected     (),
    .ecc_uncorrectable ()
  );

  tx_path #(
    .WIDTH    (SNP_WIDTH),
    .DEPTH    (QUEUE_DEPTH),
    .USE_SRAM (1'b0),
    .USE_ECC  (1'b0)
  ) u_snp_tx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .tile_inject_valid (tile_inject_snp_valid),
    .tile_inject_ready (tile_inject_snp_ready),
    .tile_inject_flit  (tile_inject_snp_flit),
    .head_valid        (snp_head_valid),
    .head_word         (snp_head_word),
    .head_pop          (snp_head_pop),
    .drop_event        (drop_event[CLASS_SNP])
  );

  // ---------------------------------------------------------------------------
  // Response class
  // ---------------------------------------------------------------------------
  ring_class #(
    .WIDTH (RSP_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_rsp (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .stop_id       (stop_id),
    .id_valid      (id_valid),
    .enable        (enable),
    .wait_limit    (wait_limit[CLASS_RSP]),
    .cw_in         (ring_cw_in_rsp),
    .ccw_in        (ring_ccw_in_rsp),
    .cw_out        (ring_cw_out_rsp),
    .ccw_out       (ring_ccw_out_rsp),
    .sink_valid    (rsp_sink_valid),
    .sink_word     (rsp_sink_word),
    .rx_free       (rsp_rx_free),
    .head_valid    (rsp_head_valid),
    .head_word     (rsp_head_word),
    .head_pop      (rsp_head_pop),
    .sink_event    (sink_event[CLASS_RSP]),
    .bounce_events (bounce_events[CLASS_RSP]),
    .starve_events (starve_events[CLASS_RSP])
  );

  rx_path #(
    .WIDTH    (RSP_WIDTH),
    .DEPTH    (QUEUE_DEPTH),
    .USE_SRAM (1'b0),
    .USE_ECC  (1'b0)
  ) u_rsp_rx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .sink_valid        (rsp_sink_valid),
    .sink_word         (rsp_sink_word),
    .rx_free           (rsp_rx_free),
    .tile_eject_valid  (tile_eject_rsp_valid),
    .tile_eject_ready  (tile_eject_rsp_ready),
    .tile_eject_flit   (tile_eject_rsp_flit),
    .tile_eject_poison (),
    .ecc_corrected     (),
    .ecc_uncorrectable ()
  );

  tx_path #(
    .WIDTH    (RSP_WIDTH),
    .DEPTH    (QUEUE_DEPTH),
    .USE_SRAM (1'b0),
    .USE_ECC  (1'b0)
  ) u_rsp_tx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .tile_inject_valid (tile_inject_rsp_valid),
    .tile_inject_ready (tile_inject_rsp_ready),
    .tile_inject_flit  (tile_inject_rsp_flit),
    .head_valid        (rsp_head_valid),
    .head_word         (rsp_head_word),
    .head_pop          (rsp_head_pop),
    .drop_event        (drop_event[CLASS_RSP])
  );

  // ---------------------------------------------------------------------------
  // Data class
  // ---------------------------------------------------------------------------
  ring_class #(
    .WIDTH (DAT_WIDTH),
    .DEPTH (DAT_RX_DEPTH)
  ) u_dat (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .stop_id       (stop_id),
    .id_valid      (id_valid),
    .enable        (enable),
    .wait_limit    (wait_limit[CLASS_DAT]),
    .cw_in         (ring_cw_in_dat),
    .ccw_in        (ring_ccw_in_dat),
    .cw_out        (ring_cw_out_dat),
    .ccw_out       (ring_ccw_out_dat),
    .sink_valid    (dat_sink_valid),
    .sink_word     (dat_sink_word),
    .rx_free       (dat_rx_free),
    .head_valid    (dat_head_valid),
    .head_word     (dat_head_word),
    .head_pop      (dat_head_pop),
    .sink_event    (sink_event[CLASS_DAT]),
    .bounce_events (bounce_events[CLASS_DAT]),
    .starve_events (starve_events[CLASS_DAT])
  );

  rx_path #(
    .WIDTH    (DAT_WIDTH),
    .DEPTH    (DAT_RX_DEPTH),
    .USE_SRAM (1'b1),
    .USE_ECC  (1'b1)
  ) u_dat_rx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .sink_valid        (dat_sink_valid),
    .sink_word         (dat_sink_word),
    .rx_free           (dat_rx_free),
    .tile_eject_valid  (tile_eject_dat_valid),
    .tile_eject_ready  (tile_eject_dat_ready),
    .tile_eject_flit   (tile_eject_dat_flit),
    .tile_eject_poison (tile_eject_dat_poison),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  tx_path #(
    .WIDTH    (DAT_WIDTH),
    .DEPTH    (DAT_TX_DEPTH),
    .USE_SRAM (1'b1),
    .USE_ECC  (1'b1)
  ) u_dat_tx (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (scan_en),
    .tile_inject_valid (tile_inject_dat_valid),
    .tile_inject_ready (tile_inject_dat_ready),
    .tile_inject_flit  (tile_inject_dat_flit),
    .head_valid        (dat_head_valid),
    .head_word         (dat_head_word),
    .head_pop          (dat_head_pop),
    .drop_event        (drop_event[CLASS_DAT])
  );

  // ---------------------------------------------------------------------------
  // Configuration and counters
  // ---------------------------------------------------------------------------
  apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .prst          (prst),
    .test_enable   (scan_en),
    .core_in_reset (core_in_reset),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .req           (reg_req),
    .req_write     (reg_write),
    .req_addr      (reg_addr),
    .req_wdata     (reg_wdata),
    .ack           (reg_ack),
    .ack_rdata     (reg_rdata),
    .ack_error     (reg_error)
  );

  reg_block u_regs (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (scan_en),
    .core_in_reset     (core_in_reset),
    .req               (reg_req),
    .req_write         (reg_write),
    .req_addr          (reg_addr),
    .req_wdata         (reg_wdata),
    .ack               (reg_ack),
    .ack_rdata         (reg_rdata),
    .ack_error         (reg_error),
    .stop_id           (stop_id),
    .id_valid          (id_valid),
    .enable            (enable),
    .wait_limit        (wait_limit),
    .sink_event        (sink_event),
    .bounce_events     (bounce_events),
    .starve_events     (starve_events),
    .drop_event        (drop_event),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The flow inserts the chains and connects scan_in and scan_out.
  assign scan_out = '0;

endmodule
