// =============================================================================
// ring_stop_pkg.sv : ring stop widths, classes and header fields
// =============================================================================

package ring_stop_pkg;

  // ---------------------------------------------------------------------------
  // Ring geometry
  // ---------------------------------------------------------------------------
  localparam int STOPS          = 24;
  localparam int LAP_CYCLES     = 48;
  localparam int SLOTS          = 96;
  localparam int PHASE_WIDTH    = 6;
  localparam int STOP_ID_WIDTH  = 5;
  localparam int BOUNCE_STARVED = 7;

  // ---------------------------------------------------------------------------
  // Classes
  // ---------------------------------------------------------------------------
  localparam int CLASSES   = 4;
  localparam int CLASS_REQ = 0;
  localparam int CLASS_SNP = 1;
  localparam int CLASS_RSP = 2;
  localparam int CLASS_DAT = 3;

  // channel widths on the ring
  localparam int REQ_WIDTH = 92;
  localparam int SNP_WIDTH = 64;
  localparam int RSP_WIDTH = 40;
  localparam int DAT_WIDTH = 320;

  // ---------------------------------------------------------------------------
  // Ring header, low 20 bits of every channel
  // ---------------------------------------------------------------------------
  localparam int HEADER_WIDTH = 20;
  localparam int HDR_VALID    = 0;
  localparam int HDR_RSV      = 1;
  localparam int HDR_RSV_STOP = 2;
  localparam int HDR_BOUNCE   = 7;
  localparam int HDR_SRC      = 10;
  localparam int HDR_DST      = 15;
  localparam int BODY_LSB     = 20;

  // stored word: src or dst, then the body with check bits
  localparam int REQ_STORED = REQ_WIDTH - 15;
  localparam int SNP_STORED = SNP_WIDTH - 15;
  localparam int RSP_STORED = RSP_WIDTH - 15;
  localparam int DAT_STORED = DAT_WIDTH - 15;

  // ---------------------------------------------------------------------------
  // Data body: tag, four payload words, four check bytes
  // ---------------------------------------------------------------------------
  localparam int DAT_TAG_WIDTH   = 12;
  localparam int DAT_WORDS       = 4;
  localparam int DAT_WORD_WIDTH  = 64;
  localparam int DAT_CHECK_WIDTH = 8;

  // tile flits: dst or src, then the body without check bits
  localparam int REQ_TILE_WIDTH = 77;
  localparam int SNP_TILE_WIDTH = 49;
  localparam int RSP_TILE_WIDTH = 25;
  localparam int DAT_TILE_WIDTH = 273;

  // ---------------------------------------------------------------------------
  // Buffer depths
  // ---------------------------------------------------------------------------
  localparam int REQ_RX_DEPTH = 32;
  localparam int REQ_TX_DEPTH = 32;
  localparam int DAT_RX_DEPTH = 128;
  localparam int DAT_TX_DEPTH = 64;
  localparam int QUEUE_DEPTH  = 24;

endpackage
