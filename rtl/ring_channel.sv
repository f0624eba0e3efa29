// =============================================================================
// ring_channel.sv : one ring direction, entry and exit registers
// =============================================================================

module ring_channel
  import ring_stop_pkg::*;
#(
  parameter int WIDTH = DAT_WIDTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_rst,
  input  logic [STOP_ID_WIDTH-1:0] stop_id,
  input  logic                     id_valid,

  input  logic [WIDTH-1:0]         ring_in,
  output logic [WIDTH-1:0]         ring_out,

  output logic                     slot_valid,
  output logic                     slot_marked,
  output logic                     slot_for_me,
  output logic                     slot_starved,
  output logic                     slot_own_mark,
  output logic                     slot_foreign_mark,
  output logic [WIDTH-16:0]        slot_word,

  input  logic                     sink,
  input  logic                     bounce,
  input  logic                     inject,
  input  logic                     mark,
  input  logic                     unmark,
  input  logic [WIDTH-16:0]        head_word
);

  // ---------------------------------------------------------------------------
  // Input decode
  // ---------------------------------------------------------------------------
  logic in_valid;
  logic in_marked;
  logic in_for_me;
  logic in_starved;
  logic in_own_mark;
  logic in_foreign_mark;

  assign in_valid        = ring_in[HDR_VALID];
  assign in_marked       = ring_in[HDR_RSV];
  assign in_for_me       = in_valid & id_valid & (ring_in[HDR_DST +: STOP_ID_WIDTH] == stop_id);
  assign in_starved      = ring_in[HDR_BOUNCE +: 3] == 3'(BOUNCE_STARVED);
  assign in_own_mark     = in_marked & id_valid & (ring_in[HDR_RSV_STOP +: STOP_ID_WIDTH] == stop_id);
  assign in_foreign_mark = in_marked & ~in_own_mark;

  // ---------------------------------------------------------------------------
  // Entry register
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:HDR_RSV_STOP] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid        <= 1'b0;
      slot_marked       <= 1'b0;
      slot_for_me       <= 1'b0;
      slot_starved      <= 1'b0;
      slot_own_mark     <= 1'b0;
      slot_foreign_mark <= 1'b0;
    end else begin
      slot_valid        <= in_valid;
      slot_marked       <= in_marked;
      slot_for_me       <= in_for_me;
      slot_starved      <= in_starved;
      slot_own_mark     <= in_own_mark;
      slot_foreign_mark <= in_foreign_mark;
    end
  end

  always_ff @(posedge clk) begin
    entry <= ring_in[WIDTH-1:HDR_RSV_STOP];
  end

  assign slot_word = {entry[WIDTH-1:BODY_LSB], entry[HDR_SRC +: STOP_ID_WIDTH]};

  // ---------------------------------------------------------------------------
  // Exit multiplexer
  // ---------------------------------------------------------------------------
  logic [2:0]                  bounce_up;
  logic [2:0]                  pass_bounce;
  logic [STOP_ID_WIDTH-1:0]    pass_rsv_stop;
  logic                        exit_valid_next;
  logic                        exit_marked_next;
  logic [WIDTH-1:HDR_RSV_STOP] exit_next;

  assign bounce_up        = slot_starved ? 3'(BOUNCE_STARVED) : entry[HDR_BOUNCE +: 3] + 3'd1;
  assign pass_bounce      = bounce ? bounce_up : entry[HDR_BOUNCE +: 3];
  assign pass_rsv_stop    = mark ? stop_id : entry[HDR_RSV_STOP +: STOP_ID_WIDTH];
  assign exit_valid_next  = inject | (slot_valid & ~sink);
  assign exit_marked_next = ~inject & (mark | (slot_marked & ~unmark));

  // An injected flit takes dst and body from the head, src is this stop
  always_comb begin
    if (inject) begin
      exit_next = {head_word, stop_id, 3'd0, {STOP_ID_WIDTH{1'b0}}};
    end else begin
      exit_next = {entry[WIDTH-1:HDR_SRC], pass_bounce, pass_rsv_stop};
    end
  end

  // ---------------------------------------------------------------------------
  // Exit register
  // ---------------------------------------------------------------------------
  logic                        exit_valid;
  logic                        exit_marked;
  logic [WIDTH-1:HDR_RSV_STOP] exit_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      exit_valid  <= 1'b0;
      exit_marked <= 1'b0;
    end else begin
      exit_valid  <= exit_valid_next;
      exit_marked <= exit_marked_next;
    end
  end

  always_ff @(posedge clk) begin
    exit_data <= exit_next;
  end

  // Empty, unmarked slots leave the stop while it is in reset
  assign ring_out = {exit_data, exit_marked & ~port_rst, exit_valid & ~port_rst};

endmodule
