// =============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  import ring_stop_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam realtime    CLK_HALF         = 0.4545;
  localparam realtime    PCLK_HALF        = 5.0;
  localparam realtime    PCLK_OFFSET      = 2.71;
  localparam realtime    DRIVE_DELAY      = 0.1;
  localparam int         CORE_RESET_CLK   = 64;
  localparam int         APB_RESET_PCLK   = 4;
  localparam int         RESET_ACT_CYCLES = 4;
  localparam int         RUN_CYCLES       = 6000;
  localparam int         APB_TIMEOUT      = 100;
  localparam int         REPORT_LIMIT     = 20;
  localparam logic [4:0] TEST_STOP_ID     = 5'd7;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                      clk       = 1'b0;
  logic                      rst_n     = 1'b0;
  logic                      pclk      = 1'b0;
  logic                      presetn   = 1'b0;
  logic                      scan_en   = 1'b0;
  logic                      test_mode = 1'b0;
  logic [15:0]               scan_in   = '0;
  logic [15:0]               scan_out;

  logic [REQ_WIDTH-1:0]      ring_cw_in_req  = '0;
  logic [SNP_WIDTH-1:0]      ring_cw_in_snp  = '0;
  logic [RSP_WIDTH-1:0]      ring_cw_in_rsp  = '0;
  logic [DAT_WIDTH-1:0]      ring_cw_in_dat  = '0;
  logic [REQ_WIDTH-1:0]      ring_ccw_out_req;
  logic [SNP_WIDTH-1:0]      ring_ccw_out_snp;
  logic [RSP_WIDTH-1:0]      ring_ccw_out_rsp;
  logic [DAT_WIDTH-1:0]      ring_ccw_out_dat;
  logic [REQ_WIDTH-1:0]      ring_ccw_in_req = '0;
  logic [SNP_WIDTH-1:0]      ring_ccw_in_snp = '0;
  logic [RSP_WIDTH-1:0]      ring_ccw_in_rsp = '0;
  logic [DAT_WIDTH-1:0]      ring_ccw_in_dat = '0;
  logic [REQ_WIDTH-1:0]      ring_cw_out_req;
  logic [SNP_WIDTH-1:0]      ring_cw_out_snp;
  logic [RSP_WIDTH-1:0]      ring_cw_out_rsp;
  logic [DAT_WIDTH-1:0]      ring_cw_out_dat;

  logic                      tile_inject_req_valid = 1'b0;
  logic                      tile_inject_req_ready;
  logic [REQ_TILE_WIDTH-1:0] tile_inject_req_flit  = '0;
  logic                      tile_eject_req_valid;
  logic                      tile_eject_req_ready  = 1'b0;
  logic [REQ_TILE_WIDTH-1:0] tile_eject_req_flit;
  logic                      tile_inject_snp_valid = 1'b0;
  logic                      tile_inject_snp_ready;
  logic [SNP_TILE_WIDTH-1:0] tile_inject_snp_flit  = '0;
  logic                      tile_eject_snp_valid;
  logic                      tile_eject_snp_ready  = 1'b0;
  logic [SNP_TILE_WIDTH-1:0] tile_eject_snp_flit;
  logic                      tile_inject_rsp_valid = 1'b0;
  logic                      tile_inject_rsp_ready;
  logic [RSP_TILE_WIDTH-1:0] tile_inject_rsp_flit  = '0;
  logic                      tile_eject_rsp_valid;
  logic                      tile_eject_rsp_ready  = 1'b0;
  logic [RSP_TILE_WIDTH-1:0] tile_eject_rsp_flit;
  logic                      tile_inject_dat_valid = 1'b0;
  logic                      tile_inject_dat_ready;
  logic [DAT_TILE_WIDTH-1:0] tile_inject_dat_flit  = '0;
  logic                      tile_eject_dat_valid;
  logic                      tile_eject_dat_ready  = 1'b0;
  logic [DAT_TILE_WIDTH-1:0] tile_eject_dat_flit;
  logic [3:0]                tile_eject_dat_poison;

  logic                      apb_psel    = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite  = 1'b0;
  logic [11:0]               apb_paddr   = '0;
  logic [31:0]               apb_pwdata  = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  ring_stop u_dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .ring_cw_in_req        (ring_cw_in_req),
    .ring_cw_in_snp        (ring_cw_in_snp),
    .ring_cw_in_rsp        (ring_cw_in_rsp),
    .ring_cw_in_dat        (ring_cw_in_dat),
    .ring_ccw_out_req      (ring_ccw_out_req),
    .ring_ccw_out_snp      (ring_ccw_out_snp),
    .ring_ccw_out_rsp      (ring_ccw_out_rsp),
    .ring_ccw_out_dat      (ring_ccw_out_dat),
    .ring_ccw_in_req       (ring_ccw_in_req),
    .ring_ccw_in_snp       (ring_ccw_in_snp),
    .ring_ccw_in_rsp       (ring_ccw_in_rsp),
    .ring_ccw_in_dat       (ring_ccw_in_dat),
    .ring_cw_out_req       (ring_cw_out_req),
    .ring_cw_out_snp       (ring_cw_out_snp),
    .ring_cw_out_rsp       (ring_cw_out_rsp),
    .ring_cw_out_dat       (ring_cw_out_dat),
    .tile_inject_req_valid (tile_inject_req_valid),
    .tile_inject_req_ready (tile_inject_req_ready),
    .tile_inject_req_flit  (tile_inject_req_flit),
    .tile_eject_req_valid  (tile_eject_req_valid),
    .tile_eject_req_ready  (tile_eject_req_ready),
    .tile_eject_req_flit   (tile_eject_req_flit),
    .tile_inject_snp_valid (tile_inject_snp_valid),
    .tile_inject_snp_ready (tile_inject_snp_ready),
    .tile_inject_snp_flit  (tile_inject_snp_flit),
    .tile_eject_snp_valid  (tile_eject_snp_valid),
    .tile_eject_snp_ready  (tile_eject_snp_ready),
    .tile_eject_snp_flit   (tile_eject_snp_flit),
    .tile_inject_rsp_valid (tile_inject_rsp_valid),
    .tile_inject_rsp_ready (tile_inject_rsp_ready),
    .tile_inject_rsp_flit  (tile_inject_rsp_flit),
    .tile_eject_rsp_valid  (tile_eject_rsp_valid),
    .tile_eject_rsp_ready  (tile_eject_rsp_ready),
    .tile_eject_rsp_flit   (tile_eject_rsp_flit),
    .tile_inject_dat_valid (tile_inject_dat_valid),
    .tile_inject_dat_ready (tile_inject_dat_ready),
    .tile_inject_dat_flit  (tile_inject_dat_flit),
    .tile_eject_dat_valid  (tile_eject_dat_valid),
    .tile_eject_dat_ready  (tile_eject_dat_ready),
    .tile_eject_dat_flit   (tile_eject_dat_flit),
    .tile_eject_dat_poison (tile_eject_dat_poison),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Bad input option
  // ---------------------------------------------------------------------------
  // +leave_x=NAME drives one input to X after the first reset, so that the
  // check can be shown to fail. Names: apb_pwrite, tile_eject_req_ready,
  // tile_inject_snp_valid, ring_cw_in_dat.
  string leave_x = "";
  bit    leave_x_active = 1'b0;

  initial begin
    if ($value$plusargs("leave_x=%s", leave_x)) begin
      if (leave_x != "apb_pwrite" && leave_x != "tile_eject_req_ready" &&
          leave_x != "tile_inject_snp_valid" && leave_x != "ring_cw_in_dat") begin
        $display("XCHECK FAIL unknown +leave_x=%s", leave_x);
        $finish;
      end
      $display("leaving %s unknown after the first reset", leave_x);
    end
  end

  // ---------------------------------------------------------------------------
  // Random stimulus
  // ---------------------------------------------------------------------------
  function automatic logic [DAT_WIDTH-1:0] random_bits();
    logic [DAT_WIDTH-1:0] bits;
    for (int i = 0; i < DAT_WIDTH; i += 32) begin
      bits[i +: 32] = $urandom;
    end
    return bits;
  endfunction

  // Ring slots: a third of the flits are for this stop, some are starved,
  // some slots carry a mark of this stop.
  function automatic logic [DAT_WIDTH-1:0] ring_slot();
    logic [DAT_WIDTH-1:0] slot;
    slot                        = random_bits();
    slot[HDR_VALID]             = ($urandom_range(0, 3) != 0);
    slot[HDR_RSV]               = ($urandom_range(0, 7) == 0);
    slot[HDR_RSV_STOP +: 5]     = ($urandom_range(0, 1) == 0) ? TEST_STOP_ID : 5'($urandom_range(0, 23));
    slot[HDR_BOUNCE +: 3]       = ($urandom_range(0, 3) == 0) ? 3'd7 : 3'($urandom_range(0, 6));
    slot[HDR_SRC +: 5]          = 5'($urandom_range(0, 23));
    slot[HDR_DST +: 5]          = ($urandom_range(0, 2) == 0) ? TEST_STOP_ID : 5'($urandom_range(0, 23));
    return slot;
  endfunction

  // Tile flits: dst in the low five bits, one in eight out of range
  function automatic logic [DAT_WIDTH-1:0] tile_flit();
    logic [DAT_WIDTH-1:0] flit;
    flit      = random_bits();
    flit[4:0] = ($urandom_range(0, 7) == 0) ? 5'($urandom_range(24, 31)) : 5'($urandom_range(0, 23));
    return flit;
  endfunction

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    ring_cw_in_req        = ring_slot();
    ring_cw_in_snp        = ring_slot();
    ring_cw_in_rsp        = ring_slot();
    ring_cw_in_dat        = ring_slot();
    ring_ccw_in_req       = ring_slot();
    ring_ccw_in_snp       = ring_slot();
    ring_ccw_in_rsp       = ring_slot();
    ring_ccw_in_dat       = ring_slot();
    tile_inject_req_valid = $urandom_range(0, 1);
    tile_inject_snp_valid = $urandom_range(0, 1);
    tile_inject_rsp_valid = $urandom_range(0, 1);
    tile_inject_dat_valid = $urandom_range(0, 1);
    tile_inject_req_flit  = tile_flit();
    tile_inject_snp_flit  = tile_flit();
    tile_inject_rsp_flit  = tile_flit();
    tile_inject_dat_flit  = tile_flit();
    tile_eject_req_ready  = ($urandom_range(0, 3) != 0);
    tile_eject_snp_ready  = ($urandom_range(0, 3) != 0);
    tile_eject_rsp_ready  = ($urandom_range(0, 3) != 0);
    tile_eject_dat_ready  = ($urandom_range(0, 3) != 0);
    if (leave_x_active && leave_x == "tile_eject_req_ready") begin
      tile_eject_req_ready = 1'bx;
    end
    if (leave_x_active && leave_x == "tile_inject_snp_valid") begin
      tile_inject_snp_valid = 1'bx;
    end
    if (leave_x_active && leave_x == "ring_cw_in_dat") begin
      ring_cw_in_dat = 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  int  failures      = 0;
  bit  core_checking = 1'b0;
  bit  apb_checking  = 1'b0;
  int  core_cycles   = 0;

  task automatic expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("%0.3f ns: %s is unknown (%b)", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      expect_known("scan_out", scan_out);
      expect_known("ring_cw_out_req valid/rsv", 16'(ring_cw_out_req[1:0]));
      expect_known("ring_cw_out_snp valid/rsv", 16'(ring_cw_out_snp[1:0]));
      expect_known("ring_cw_out_rsp valid/rsv", 16'(ring_cw_out_rsp[1:0]));
      expect_known("ring_cw_out_dat valid/rsv", 16'(ring_cw_out_dat[1:0]));
      expect_known("ring_ccw_out_req valid/rsv", 16'(ring_ccw_out_req[1:0]));
      expect_known("ring_ccw_out_snp valid/rsv", 16'(ring_ccw_out_snp[1:0]));
      expect_known("ring_ccw_out_rsp valid/rsv", 16'(ring_ccw_out_rsp[1:0]));
      expect_known("ring_ccw_out_dat valid/rsv", 16'(ring_ccw_out_dat[1:0]));
      expect_known("tile_inject_req_ready", 16'(tile_inject_req_ready));
      expect_known("tile_inject_snp_ready", 16'(tile_inject_snp_ready));
      expect_known("tile_inject_rsp_ready", 16'(tile_inject_rsp_ready));
      expect_known("tile_inject_dat_ready", 16'(tile_inject_dat_ready));
      expect_known("tile_eject_req_valid", 16'(tile_eject_req_valid));
      expect_known("tile_eject_snp_valid", 16'(tile_eject_snp_valid));
      expect_known("tile_eject_rsp_valid", 16'(tile_eject_rsp_valid));
      expect_known("tile_eject_dat_valid", 16'(tile_eject_dat_valid));
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      expect_known("apb_pready", 16'(apb_pready));
      expect_known("apb_pslverr", 16'(apb_pslverr));
    end
  end

  // Checking starts once the synchronized reset has reached the registers.
  initial begin
    repeat (RESET_ACT_CYCLES) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_ACT_CYCLES) @(posedge pclk);
    apb_checking = 1'b1;
  end

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both resets start at time zero and last their minimum length. Later the
  // core reset and the APB reset are applied alone in mid-traffic.
  bit first_reset_done = 1'b0;

  initial begin
    fork
      begin
        repeat (CORE_RESET_CLK) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_PCLK) @(posedge pclk);
        #(DRIVE_DELAY);
        presetn = 1'b1;
      end
    join
    first_reset_done = 1'b1;
    leave_x_active   = (leave_x != "");
  end

  bit reconfigure = 1'b0;

  initial begin
    wait (core_cycles == 2000);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (CORE_RESET_CLK) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (APB_RESET_PCLK) @(posedge pclk);
    reconfigure = 1'b1;
  end

  initial begin
    wait (core_cycles == 3500);
    wait (apb_psel && apb_penable);
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b0;
    repeat (APB_RESET_PCLK) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  int apb_hangs = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #(DRIVE_DELAY);
    if (!presetn) begin
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = (leave_x_active && leave_x == "apb_pwrite") ? 1'bx : write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waited      = 0;
    forever begin
      @(negedge pclk);
      if (!presetn || apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        apb_hangs++;
        $display("%0.3f ns: APB access to %h never completed", $realtime, address);
        break;
      end
    end
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic configure();
    apb_access(1'b1, 12'h004, 32'(TEST_STOP_ID));
    for (int c = 0; c < CLASSES; c++) begin
      apb_access(1'b1, 12'h010 + 12'(4 * c), 32'd3);
    end
    apb_access(1'b1, 12'h000, 32'd1);
  endtask

  // The bridge refuses accesses until it has seen the core leave reset.
  initial begin
    wait (first_reset_done);
    repeat (APB_RESET_PCLK) @(posedge pclk);
    configure();
    while (core_cycles < RUN_CYCLES) begin
      for (int address = 'h100; address <= 'h144; address += 4) begin
        apb_access(1'b0, 12'(address), 32'd0);
      end
      apb_access(1'b0, 12'h008, 32'd0);
      apb_access(1'b1, 12'h104, 32'd0);
      apb_access(1'b0, 12'h00C, 32'd0);
      if (reconfigure) begin
        reconfigure = 1'b0;
        configure();
      end
    end
    if (failures == 0 && apb_hangs == 0) begin
      $display("XCHECK PASS (%0d core cycles, no unknown control output after reset)", core_cycles);
    end else begin
      $display("XCHECK FAIL (%0d unknown control output samples, %0d hung APB accesses)", failures, apb_hangs);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #(20.0 * RUN_CYCLES);
    $display("XCHECK FAIL watchdog at %0d core cycles", core_cycles);
    $finish;
  end

endmodule
