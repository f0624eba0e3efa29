// =============================================================================
// class_ctrl.sv : sink, bounce and injection decisions of one class
// =============================================================================

module class_ctrl
  import ring_stop_pkg::*;
#(
  parameter int DEPTH = DAT_RX_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [STOP_ID_WIDTH-1:0] stop_id,
  input  logic                     id_valid,
  input  logic                     enable,
  input  logic [7:0]               wait_limit,

  input  logic [1:0]               slot_valid,
  input  logic [1:0]               slot_marked,
  input  logic [1:0]               slot_for_me,
  input  logic [1:0]               slot_starved,
  input  logic [1:0]               slot_own_mark,
  input  logic [1:0]               slot_foreign_mark,

  output logic [1:0]               sink,
  output logic [1:0]               bounce,
  output logic [1:0]               inject,
  output logic [1:0]               mark,
  output logic [1:0]               unmark,

  input  logic                     rx_free,
  input  logic                     head_valid,
  input  logic [STOP_ID_WIDTH-1:0] head_dst,
  output logic                     head_pop,

  output logic                     sink_event,
  output logic [1:0]               bounce_events,
  output logic [1:0]               starve_events
);

  localparam int FREE_WIDTH = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Slot phase
  // ---------------------------------------------------------------------------
  logic [PHASE_WIDTH-1:0] phase;
  logic [PHASE_WIDTH-1:0] phase_next;

  assign phase_next = (phase == PHASE_WIDTH'(LAP_CYCLES - 1)) ? '0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Room per direction
  // ---------------------------------------------------------------------------
  logic       free_ge1;
  logic       free_ge2;
  logic       hold_valid;
  logic [1:0] held_here;
  logic       room_plain;
  logic [1:0] room_held;
  logic [1:0] candidate;

  assign room_plain = hold_valid ? free_ge2 : free_ge1;
  assign room_held  = held_here & slot_starved & {2{free_ge1}};
  assign candidate  = slot_for_me & ({2{room_plain}} | room_held);

  // ---------------------------------------------------------------------------
  // Direction choice
  // ---------------------------------------------------------------------------
  logic rr;
  logic prefer_cw;
  logic sink_any;

  assign prefer_cw = (slot_starved[0] == slot_starved[1]) ? ~rr : slot_starved[0];
  assign sink[0]   = candidate[0] & (~candidate[1] | prefer_cw);
  assign sink[1]   = candidate[1] & (~candidate[0] | ~prefer_cw);
  assign sink_any  = |sink;
  assign bounce    = slot_for_me & ~sink;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr <= 1'b0;
    end else if (sink_any) begin
      rr <= sink[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Free receive entries
  // ---------------------------------------------------------------------------
  // Flags for the next cycle are formed before the late sink selects them.
  logic [FREE_WIDTH-1:0] free_count;
  logic [FREE_WIDTH-1:0] free_plus;
  logic                  plus_ge1;
  logic                  plus_ge2;
  logic                  plus_ge3;

  assign free_plus = free_count + FREE_WIDTH'(rx_free);
  assign plus_ge1  = free_plus >= FREE_WIDTH'(1);
  assign plus_ge2  = free_plus >= FREE_WIDTH'(2);
  assign plus_ge3  = free_plus >= FREE_WIDTH'(3);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= FREE_WIDTH'(DEPTH);
      free_ge1   <= DEPTH >= 1;
      free_ge2   <= DEPTH >= 2;
    end else begin
      free_count <= free_plus - FREE_WIDTH'(sink_any);
      free_ge1   <= sink_any ? plus_ge2 : plus_ge1;
      free_ge2   <= sink_any ? plus_ge3 : plus_ge2;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold
  // ---------------------------------------------------------------------------
  logic [1:0] starved_bounce;

  assign starved_bounce = bounce & slot_starved;

  slot_hold hold (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .phase_next     (phase_next),
    .starved_bounce (starved_bounce),
    .hold_valid     (hold_valid),
    .held_here      (held_here)
  );

  // ---------------------------------------------------------------------------
  // Head direction
  // ---------------------------------------------------------------------------
  // Clockwise when the clockwise distance is at most half the ring, so a tie
  // and a flit for this stop both go clockwise.
  logic [STOP_ID_WIDTH:0] head_offset;
  logic [STOP_ID_WIDTH:0] head_distance;
  logic                   head_cw;

  assign head_offset   = {1'b0, head_dst} - {1'b0, stop_id};
  assign head_distance = head_offset[STOP_ID_WIDTH] ? head_offset + (STOP_ID_WIDTH + 1)'(STOPS) : head_offset;
  assign head_cw       = head_distance <= (STOP_ID_WIDTH + 1)'(STOPS / 2);

  // ---------------------------------------------------------------------------
  // Injection grant
  // ---------------------------------------------------------------------------
  logic       inject_ok;
  logic [1:0] head_dir;
  logic [1:0] inject_allow;
  logic [1:0] pass_empty;
  logic [1:0] pass_full;

  assign inject_ok    = enable & id_valid & head_valid & ~rst;
  assign head_dir     = {~head_cw, head_cw};
  assign inject_allow = {2{inject_ok}} & head_dir & ~slot_foreign_mark;
  assign pass_empty   = ~slot_valid | sink;
  assign pass_full    = slot_valid & ~sink;
  assign inject       = inject_allow & pass_empty;
  assign head_pop     = |inject;

  // ---------------------------------------------------------------------------
  // Head wait counter
  // ---------------------------------------------------------------------------
  logic [7:0] wait_count;
  logic       wait_over;

  assign wait_over = wait_count > wait_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else if (head_pop) begin
      wait_count <= '0;
    end else if (head_valid & ~&wait_count) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reservations
  // ---------------------------------------------------------------------------
  logic [1:0] reserve_request;

  assign reserve_request = {2{inject_ok & wait_over}} & head_dir;

  slot_reserve reserve (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .phase_next    (phase_next),
    .request       (reserve_request),
    .slot_marked   (slot_marked),
    .slot_own_mark (slot_own_mark),
    .pass_full     (pass_full),
    .inject        (inject),
    .mark          (mark),
    .unmark        (unmark)
  );

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------
  // Bounce and starve events are counts of 0 to 2 per cycle.
  logic [1:0] bounce_count;
  logic [1:0] starve_count;

  assign bounce_count = {&bounce, ^bounce};
  assign starve_count = {&starved_bounce, ^starved_bounce};

  always_ff @(posedge clk) begin
    if (rst) begin
      sink_event    <= 1'b0;
      bounce_events <= '0;
      starve_events <= '0;
    end else begin
      sink_event    <= sink_any;
      bounce_events <= bounce_count;
      starve_events <= starve_count;
    end
  end

endmodule
