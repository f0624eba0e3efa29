// =============================================================================
// sram_2p.sv : wide two-port memory from register file macros
// =============================================================================

module sram_2p #(
  parameter int WIDTH = 305,
  parameter int DEPTH = 128
) (
  input  logic                     clk,

  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // ---------------------------------------------------------------------------
  // Macro geometry
  // ---------------------------------------------------------------------------
  // 128 and 64 entries use five 64-bit macros, 32 entries two 46-bit macros.
  localparam int MACRO_WIDTH  = (DEPTH == 32) ? 46 : 64;
  localparam int MACROS       = (DEPTH == 32) ? 2 : 5;
  localparam int PADDED_WIDTH = MACROS * MACRO_WIDTH;

  logic [PADDED_WIDTH-1:0] padded_write_data;
  logic [PADDED_WIDTH-1:0] padded_read_data;

  // unused upper bits are written as zero and never read
  assign padded_write_data = PADDED_WIDTH'(write_data);
  assign read_data         = padded_read_data[WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  // Every branch is named g_bank, which keeps the instance paths
  // (g_bank.u_macro_<n>, n = slice from the low bits up) the same for every
  // size, because the floorplan finds the macros by name.
  if (DEPTH == 128 && WIDTH <= PADDED_WIDTH) begin : g_bank
    fakeregfile_128x64 u_macro_0 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[0 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[0 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_128x64 u_macro_1 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[1 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[1 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_128x64 u_macro_2 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[2 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[2 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_128x64 u_macro_3 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[3 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[3 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_128x64 u_macro_4 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[4 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[4 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );
  end else if (DEPTH == 64 && WIDTH <= PADDED_WIDTH) begin : g_bank
    fakeregfile_64x64 u_macro_0 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[0 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[0 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_64x64 u_macro_1 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[1 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[1 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_64x64 u_macro_2 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[2 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[2 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_64x64 u_macro_3 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[3 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[3 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_64x64 u_macro_4 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[4 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[4 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );
  end else if (DEPTH == 32 && WIDTH <= PADDED_WIDTH) begin : g_bank
    fakeregfile_32x46 u_macro_0 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[0 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[0 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );

    fakeregfile_32x46 u_macro_1 (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (padded_read_data[1 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write_data[1 * MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask_in  ({MACRO_WIDTH{1'b1}})
    );
  end else begin : g_bank
    $error("sram_2p: no macro arrangement for %0d x %0d", DEPTH, WIDTH);
  end

endmodule
