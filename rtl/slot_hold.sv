// =============================================================================
// slot_hold.sv : receive-entry hold bound to one ring slot
// =============================================================================

module slot_hold
  import ring_stop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [PHASE_WIDTH-1:0] phase,
  input  logic [PHASE_WIDTH-1:0] phase_next,
  input  logic [1:0]             starved_bounce,
  output logic                   hold_valid,
  output logic [1:0]             held_here
);

  localparam int INDEX_WIDTH = PHASE_WIDTH + 1;
  localparam int GROUP_SLOTS = 16;
  localparam int GROUPS      = SLOTS / GROUP_SLOTS;
  localparam int BIT_WIDTH   = $clog2(GROUP_SLOTS);
  localparam int GROUP_WIDTH = $clog2(GROUPS);

  // ---------------------------------------------------------------------------
  // Priority search helpers
  // ---------------------------------------------------------------------------
  function automatic logic [BIT_WIDTH-1:0] first_bit(input logic [GROUP_SLOTS-1:0] bits);
    first_bit = '0;
    for (int i = GROUP_SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_bit = BIT_WIDTH'(i);
      end
    end
  endfunction

  function automatic logic [GROUP_WIDTH-1:0] first_group(input logic [GROUPS-1:0] groups);
    first_group = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (groups[i]) begin
        first_group = GROUP_WIDTH'(i);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting slots
  // ---------------------------------------------------------------------------
  // Slot index is 2 * phase + direction. Both slots of the current phase are
  // rewritten every cycle, which keeps a bit for one lap at most.
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] waiting_next;

  always_comb begin
    waiting_next                = waiting;
    waiting_next[{phase, 1'b0}] = starved_bounce[0];
    waiting_next[{phase, 1'b1}] = starved_bounce[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold events
  // ---------------------------------------------------------------------------
  logic                   hold_dir;
  logic [PHASE_WIDTH-1:0] hold_phase;
  logic                   hold_end;
  logic                   hold_create;
  logic                   search_busy;
  logic                   pass_found;
  logic [INDEX_WIDTH-1:0] pass_index;

  // The held slot ends its hold unless its starved flit bounced again
  assign hold_end = |(held_here & ~starved_bounce);

  // A pass in flight blocks hold creation as an active hold would
  assign hold_create = ~hold_valid & ~search_busy & |starved_bounce;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~hold_end) | hold_create | pass_found;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_dir   <= 1'b0;
      hold_phase <= '0;
    end else if (pass_found) begin
      hold_dir   <= pass_index[0];
      hold_phase <= pass_index[INDEX_WIDTH-1:1];
    end else if (hold_create) begin
      hold_dir   <= ~starved_bounce[0];
      hold_phase <= phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Held slot flags, one cycle ahead
  // ---------------------------------------------------------------------------
  // A hold created in this cycle is for the current phase and cannot match the
  // next one, and an ending hold never matches the next phase either.
  logic [1:0] keep_match;
  logic [1:0] pass_match;

  assign keep_match[0] = hold_valid & ~hold_dir & (hold_phase == phase_next);
  assign keep_match[1] = hold_valid & hold_dir & (hold_phase == phase_next);
  assign pass_match[0] = pass_found & ~pass_index[0] & (pass_index[INDEX_WIDTH-1:1] == phase_next);
  assign pass_match[1] = pass_found & pass_index[0] & (pass_index[INDEX_WIDTH-1:1] == phase_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_here <= '0;
    end else begin
      held_here <= keep_match | pass_match;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold pass, stage 1
  // ---------------------------------------------------------------------------
  // The search sees the waiting slots as they stood when the hold ended, and
  // the result takes effect two cycles later.
  logic                   search_go;
  logic [INDEX_WIDTH-1:0] search_from;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_go <= 1'b0;
    end else begin
      search_go <= hold_end;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_end) begin
      search_from <= {hold_phase, hold_dir};
    end
  end

  logic [GROUP_WIDTH-1:0]           from_group;
  logic [BIT_WIDTH-1:0]             from_bit;
  logic [GROUP_SLOTS-1:0]           from_bits;
  logic [GROUP_SLOTS-1:0]           above_mask;
  logic [GROUP_SLOTS-1:0]           above_bits;
  logic [GROUPS-1:0]                group_any;
  logic [GROUPS-1:0][BIT_WIDTH-1:0] group_first;

  assign from_group = search_from[INDEX_WIDTH-1:BIT_WIDTH];
  assign from_bit   = search_from[BIT_WIDTH-1:0];
  assign from_bits  = waiting[from_group * GROUP_SLOTS +: GROUP_SLOTS];

  always_comb begin
    for (int i = 0; i < GROUP_SLOTS; i++) begin
      above_mask[i] = BIT_WIDTH'(i) > from_bit;
    end
  end

  assign above_bits = from_bits & above_mask;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |waiting[g * GROUP_SLOTS +: GROUP_SLOTS];
      group_first[g] = first_bit(waiting[g * GROUP_SLOTS +: GROUP_SLOTS]);
    end
  end

  logic                             pass_go;
  logic [GROUPS-1:0]                stage_any;
  logic [GROUPS-1:0][BIT_WIDTH-1:0] stage_first;
  logic                             stage_above_any;
  logic [BIT_WIDTH-1:0]             stage_above_first;
  logic [GROUP_WIDTH-1:0]           stage_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_go <= 1'b0;
    end else begin
      pass_go <= search_go;
    end
  end

  always_ff @(posedge clk) begin
    if (search_go) begin
      stage_any         <= group_any;
      stage_first       <= group_first;
      stage_above_any   <= |above_bits;
      stage_above_first <= first_bit(above_bits);
      stage_group       <= from_group;
    end
  end

  assign search_busy = search_go | pass_go;

  // ---------------------------------------------------------------------------
  // Hold pass, stage 2
  // ---------------------------------------------------------------------------
  // Order: later slots of the start group, later groups, then from group 0,
  // which reaches the earlier slots of the start group last.
  logic [GROUPS-1:0]      later_mask;
  logic [GROUPS-1:0]      later_any;
  logic [GROUP_WIDTH-1:0] later_group;
  logic [GROUP_WIDTH-1:0] wrap_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      later_mask[g] = GROUP_WIDTH'(g) > stage_group;
    end
  end

  assign later_any   = stage_any & later_mask;
  assign later_group = first_group(later_any);
  assign wrap_group  = first_group(stage_any);
  assign pass_found  = pass_go & |stage_any;

  always_comb begin
    if (stage_above_any) begin
      pass_index = {stage_group, stage_above_first};
    end else if (|later_any) begin
      pass_index = {later_group, stage_first[later_group]};
    end else begin
      pass_index = {wrap_group, stage_first[wrap_group]};
    end
  end

endmodule
