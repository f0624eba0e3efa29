// =============================================================================
// ring_class.sv : ring channels and control of one class
// =============================================================================

module ring_class
  import ring_stop_pkg::*;
#(
  parameter int WIDTH = DAT_WIDTH,
  parameter int DEPTH = DAT_RX_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_rst,

  input  logic [STOP_ID_WIDTH-1:0] stop_id,
  input  logic                     id_valid,
  input  logic                     enable,
  input  logic [7:0]               wait_limit,

  input  logic [WIDTH-1:0]         cw_in,
  input  logic [WIDTH-1:0]         ccw_in,
  output logic [WIDTH-1:0]         cw_out,
  output logic [WIDTH-1:0]         ccw_out,

  output logic                     sink_valid,
  output logic [WIDTH-16:0]        sink_word,
  input  logic                     rx_free,

  input  logic                     head_valid,
  input  logic [WIDTH-16:0]        head_word,
  output logic                     head_pop,

  output logic                     sink_event,
  output logic [1:0]               bounce_events,
  output logic [1:0]               starve_events
);

  logic [1:0]        slot_valid;
  logic [1:0]        slot_marked;
  logic [1:0]        slot_for_me;
  logic [1:0]        slot_starved;
  logic [1:0]        slot_own_mark;
  logic [1:0]        slot_foreign_mark;
  logic [WIDTH-16:0] cw_word;
  logic [WIDTH-16:0] ccw_word;
  logic [1:0]        sink;
  logic [1:0]        bounce;
  logic [1:0]        inject;
  logic [1:0]        mark;
  logic [1:0]        unmark;

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  ring_channel #(
    .WIDTH (WIDTH)
  ) cw (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .stop_id           (stop_id),
    .id_valid          (id_valid),
    .ring_in           (cw_in),
    .ring_out          (cw_out),
    .slot_valid        (slot_valid[0]),
    .slot_marked       (slot_marked[0]),
    .slot_for_me       (slot_for_me[0]),
    .slot_starved      (slot_starved[0]),
    .slot_own_mark     (slot_own_mark[0]),
    .slot_foreign_mark (slot_foreign_mark[0]),
    .slot_word         (cw_word),
    .sink              (sink[0]),
    .bounce            (bounce[0]),
    .inject            (inject[0]),
    .mark              (mark[0]),
    .unmark            (unmark[0]),
    .head_word         (head_word)
  );

  ring_channel #(
    .WIDTH (WIDTH)
  ) ccw (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .stop_id           (stop_id),
    .id_valid          (id_valid),
    .ring_in           (ccw_in),
    .ring_out          (ccw_out),
    .slot_valid        (slot_valid[1]),
    .slot_marked       (slot_marked[1]),
    .slot_for_me       (slot_for_me[1]),
    .slot_starved      (slot_starved[1]),
    .slot_own_mark     (slot_own_mark[1]),
    .slot_foreign_mark (slot_foreign_mark[1]),
    .slot_word         (ccw_word),
    .sink              (sink[1]),
    .bounce            (bounce[1]),
    .inject            (inject[1]),
    .mark              (mark[1]),
    .unmark            (unmark[1]),
    .head_word         (head_word)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  class_ctrl #(
    .DEPTH (DEPTH)
  ) ctrl (
    .clk               (clk),
    .rst               (rst),
    .stop_id           (stop_id),
    .id_valid          (id_valid),
    .enable            (enable),
    .wait_limit        (wait_limit),
    .slot_valid        (slot_valid),
    .slot_marked       (slot_marked),
    .slot_for_me       (slot_for_me),
    .slot_starved      (slot_starved),
    .slot_own_mark     (slot_own_mark),
    .slot_foreign_mark (slot_foreign_mark),
    .sink              (sink),
    .bounce            (bounce),
    .inject            (inject),
    .mark              (mark),
    .unmark            (unmark),
    .rx_free           (rx_free),
    .head_valid        (head_valid),
    .head_dst          (head_word[STOP_ID_WIDTH-1:0]),
    .head_pop          (head_pop),
    .sink_event        (sink_event),
    .bounce_events     (bounce_events),
    .starve_events     (starve_events)
  );

  // ---------------------------------------------------------------------------
  // Sink register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      sink_valid <= 1'b0;
    end else begin
      sink_valid <= |sink;
    end
  end

  always_ff @(posedge clk) begin
    sink_word <= sink[0] ? cw_word : ccw_word;
  end

endmodule
