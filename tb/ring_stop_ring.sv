// =============================================================================
// ring_stop_ring.sv : other 23 stops as delay lines with traffic
// =============================================================================

package ring_stop_ring_pkg;

  import ring_stop_pkg::*;
  import ring_stop_model_pkg::*;

  localparam int LINE_CYCLES = LAP_CYCLES - 2;

  localparam int ACTION_SET    = 0;
  localparam int ACTION_DROP   = 1;
  localparam int ACTION_UNMARK = 2;

  localparam int OWN_MARK_KEEP  = 0;
  localparam int OWN_MARK_LOSE  = 1;
  localparam int OWN_MARK_EMPTY = 2;
  localparam int OWN_MARK_DROP  = 3;

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  class prng;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 7919 + 17)};
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function bit chance(int per_mille);
      if (per_mille <= 0) return 0;
      if (per_mille >= 1000) return 1;
      return below(1000) < per_mille;
    endfunction

    function slot_t bits();
      slot_t r;
      for (int i = 0; i < 5; i++) r[64 * i +: 64] = next();
      return r;
    endfunction
  endclass

  // ===========================================================================
  // Traffic of the other stops, per class and direction
  // ===========================================================================
  typedef struct {
    int        fill_stop;
    int        fill_other;
    int        sink_other;
    int        bounce_low;
    int        bounce_high;
    int        source;
    int        mark;
    int        stale;
    int        foreign_keep;
    int        lose;
    bit [47:0] fill_positions;
    bit [47:0] starve_positions;
    int        starve_source;
    int        own_mark_policy;
    int        own_mark_count;
  } traffic_t;

  typedef struct {
    int    cycle;
    int    cls;
    int    dir;
    int    kind;
    slot_t value;
  } action_t;

  function automatic traffic_t traffic_quiet();
    traffic_t t;
    t.fill_stop        = 0;
    t.fill_other       = 0;
    t.sink_other       = 1000;
    t.bounce_low       = 0;
    t.bounce_high      = 0;
    t.source           = -1;
    t.mark             = 0;
    t.stale            = 0;
    t.foreign_keep     = 0;
    t.lose             = 0;
    t.fill_positions   = '1;
    t.starve_positions = '0;
    t.starve_source    = -1;
    t.own_mark_policy  = OWN_MARK_KEEP;
    t.own_mark_count   = 0;
    return t;
  endfunction

  // frozen channel: the other stops change nothing
  function automatic traffic_t traffic_frozen();
    traffic_t t = traffic_quiet();
    t.sink_other     = 0;
    t.fill_positions = '0;
    return t;
  endfunction

  // ===========================================================================
  // Ring of the other stops
  // ===========================================================================
  class ring_model;
    prng      random;
    int       stop_id;
    slot_t    line [4][2][$];
    traffic_t traffic [4][2];
    action_t  actions[$];
    slot_t    error_masks[$];
    int       serial [4];
    int       sent_to_stop [4];
    int       lost_for_stop [4];

    function new(prng r, int id);
      random  = r;
      stop_id = id;
      for (int c = 0; c < CLASSES; c++) begin
        serial[c]        = 0;
        sent_to_stop[c]  = 0;
        lost_for_stop[c] = 0;
        for (int d = 0; d < 2; d++) begin
          traffic[c][d] = traffic_quiet();
          line[c][d].delete();
          repeat (LINE_CYCLES - 1) line[c][d].push_back('0);
        end
      end
    endfunction

    function int other_stop();
      int s = random.below(STOPS - 1);
      return (s >= stop_id) ? s + 1 : s;
    endfunction

    function slot_t body(int c);
      slot_t s = random.bits();
      s[BODY_LSB +: 16] = 16'(serial[c]);
      serial[c]++;
      return s;
    endfunction

    function slot_t new_flit(int c, int src, int dst, int bounce);
      slot_t s = make_header(body(c), 1'b1, 1'b0, 5'd0, 3'(bounce), 5'(src), 5'(dst));
      if (c == CLASS_DAT) s = dat_encode(s);
      return s & class_mask(c);
    endfunction

    function slot_t flit_for_stop(int c, int src, int bounce);
      slot_t s = new_flit(c, src, stop_id, bounce);
      if (c == CLASS_DAT && error_masks.size() > 0) s ^= error_masks.pop_front();
      return s;
    endfunction

    function tile_t tile_flit(int c, int dst);
      slot_t s = random.bits();
      tile_t t = tile_t'(s);
      t[4:0]  = 5'(dst);
      t[20:5] = 16'(serial[c] | 16'h8000);
      serial[c]++;
      return t & tile_mask(c);
    endfunction

    function void push_action(int cycle, int c, int d, int kind, slot_t value);
      action_t a;
      a.cycle = cycle;
      a.cls   = c;
      a.dir   = d;
      a.kind  = kind;
      a.value = value & class_mask(c);
      actions.push_back(a);
    endfunction

    // flits for the stop still on the ring
    function int count_for_stop(int c);
      int n = 0;
      for (int d = 0; d < 2; d++)
        foreach (line[c][d][i])
          if (slot_valid(line[c][d][i]) && slot_dst(line[c][d][i]) == stop_id) n++;
      return n;
    endfunction

    // -------------------------------------------------------------------------
    // One lap of the other stops for the slot that reaches the stop next cycle
    // -------------------------------------------------------------------------
    function slot_t advance(int c, int d, slot_t out_now, int input_cycle);
      slot_t    s;
      int       position = input_cycle % LAP_CYCLES;
      traffic_t t = traffic[c][d];

      line[c][d].push_back(out_now & class_mask(c));
      s = line[c][d].pop_front();

      // flits for other stops sink there or bounce on
      if (slot_valid(s) && slot_dst(s) != stop_id) begin
        if (random.chance(t.sink_other)) s[HDR_VALID] = 1'b0;
        else if (slot_bounce(s) != 3'd7) s[HDR_BOUNCE +: 3] = slot_bounce(s) + 3'd1;
      end

      // flits for the stop lost in another stop's reset
      if (slot_valid(s) && slot_dst(s) == stop_id && random.chance(t.lose)) begin
        s[1:0] = 2'b00;
        lost_for_stop[c]++;
      end

      // marks of the other stops and of this stop
      if (slot_rsv(s) && slot_rstop(s) != stop_id && !slot_valid(s) && !random.chance(t.foreign_keep))
        s[HDR_RSV] = 1'b0;
      if (slot_rsv(s) && slot_rstop(s) == stop_id && t.own_mark_count > 0) begin
        if (t.own_mark_policy == OWN_MARK_LOSE) s[HDR_RSV] = 1'b0;
        if (t.own_mark_policy == OWN_MARK_EMPTY) s[HDR_VALID] = 1'b0;
        if (t.own_mark_policy == OWN_MARK_DROP) s[1:0] = 2'b00;
        if (t.own_mark_policy != OWN_MARK_KEEP) traffic[c][d].own_mark_count--;
      end

      // sources fill empty, unmarked slots
      if (!slot_valid(s) && !slot_rsv(s) && t.fill_positions[position]) begin
        if (t.starve_positions[position]) begin
          int src = t.starve_source >= 0 ? t.starve_source : other_stop();
          s = flit_for_stop(c, src, BOUNCE_STARVED);
          sent_to_stop[c]++;
        end else if (random.chance(t.fill_stop)) begin
          int src = t.source >= 0 ? t.source : other_stop();
          s = flit_for_stop(c, src, t.bounce_low + random.below(t.bounce_high - t.bounce_low + 1));
          sent_to_stop[c]++;
        end else if (random.chance(t.fill_other)) begin
          int src = other_stop();
          int dst = other_stop();
          s = new_flit(c, src, dst, random.below(8));
        end
      end

      // new foreign marks and stale own marks
      if (slot_valid(s) && !slot_rsv(s) && random.chance(t.mark)) begin
        s[HDR_RSV]           = 1'b1;
        s[HDR_RSV_STOP +: 5] = 5'(other_stop());
      end
      if (!slot_rsv(s) && random.chance(t.stale)) begin
        s[HDR_RSV]           = 1'b1;
        s[HDR_RSV_STOP +: 5] = 5'(stop_id);
      end

      // directed changes
      for (int i = 0; i < actions.size(); i++)
        if (actions[i].cycle == input_cycle && actions[i].cls == c && actions[i].dir == d) begin
          case (actions[i].kind)
            ACTION_SET:    s = actions[i].value;
            ACTION_DROP:   s[1:0] = 2'b00;
            default:       s[HDR_RSV] = 1'b0;
          endcase
          actions.delete(i);
          i--;
        end
      return s & class_mask(c);
    endfunction
  endclass

endpackage
