// =============================================================================
// ring_stop_model.sv : reference model of the ring stop classes
// =============================================================================

package ring_stop_model_pkg;

  import ring_stop_pkg::*;

  // ---------------------------------------------------------------------------
  // Types and limits
  // ---------------------------------------------------------------------------
  typedef logic [DAT_WIDTH-1:0]      slot_t;
  typedef logic [DAT_TILE_WIDTH-1:0] tile_t;

  localparam int DIR_CW  = 0;
  localparam int DIR_CCW = 1;

  // Latency bounds. The head may be valid one cycle after the tile handshake
  // and must be by HEAD_MAX_LATENCY.
  localparam int HEAD_MIN_LATENCY  = 1;
  localparam int HEAD_MAX_LATENCY  = 20;
  localparam int FREE_LATENCY      = 4;
  localparam int EJECT_LATENCY     = 5;
  localparam int HOLD_LIMIT        = 256;

  typedef struct packed {
    logic            id_valid;
    logic [4:0]      id;
    logic            enable;
    logic            id_locked;
    logic [3:0][7:0] wait_limit;
  } cfg_t;

  typedef struct packed {
    logic       valid;
    logic       dir;
    logic [5:0] phase;
    int         match_from;
    logic       pending;
    logic [6:0] pass_index;
    int         pass_cycle;
  } hold_t;

  typedef struct {
    tile_t      flit;
    logic [3:0] poison;
    int         corrected;
    int         uncorrectable;
    int         sink_cycle;
  } eject_t;

  typedef struct {
    tile_t flit;
    int    accept_cycle;
  } inject_t;

  typedef struct {
    int accept_cycle;
    int ahead_count;
    int ready_cycle;
  } drop_t;

  typedef struct {
    int cycle;
    int src;
    int serial;
    int dir;
    bit starved;
  } sink_record_t;

  // ---------------------------------------------------------------------------
  // Class geometry
  // ---------------------------------------------------------------------------
  function automatic int class_width(int c);
    case (c)
      CLASS_REQ: return REQ_WIDTH;
      CLASS_SNP: return SNP_WIDTH;
      CLASS_RSP: return RSP_WIDTH;
      default:   return DAT_WIDTH;
    endcase
  endfunction

  function automatic int class_depth(int c);
    case (c)
      CLASS_REQ: return REQ_RX_DEPTH;
      CLASS_DAT: return DAT_RX_DEPTH;
      default:   return QUEUE_DEPTH;
    endcase
  endfunction

  // body bits carried to and from the tile (data without check bytes)
  function automatic int class_plain_body(int c);
    if (c == CLASS_DAT) return DAT_TAG_WIDTH + DAT_WORDS * DAT_WORD_WIDTH;
    return class_width(c) - HEADER_WIDTH;
  endfunction

  function automatic int class_tile_width(int c);
    return class_plain_body(c) + STOP_ID_WIDTH;
  endfunction

  function automatic slot_t class_mask(int c);
    slot_t one = 1;
    return (one << class_width(c)) - one;
  endfunction

  function automatic tile_t tile_mask(int c);
    tile_t one = 1;
    return (one << class_tile_width(c)) - one;
  endfunction

  function automatic string class_name(int c);
    case (c)
      CLASS_REQ: return "req";
      CLASS_SNP: return "snp";
      CLASS_RSP: return "rsp";
      default:   return "dat";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------
  function automatic logic       slot_valid(slot_t s);  return s[HDR_VALID];              endfunction
  function automatic logic       slot_rsv(slot_t s);    return s[HDR_RSV];                endfunction
  function automatic logic [4:0] slot_rstop(slot_t s);  return s[HDR_RSV_STOP +: 5];      endfunction
  function automatic logic [2:0] slot_bounce(slot_t s); return s[HDR_BOUNCE +: 3];        endfunction
  function automatic logic [4:0] slot_src(slot_t s);    return s[HDR_SRC +: 5];           endfunction
  function automatic logic [4:0] slot_dst(slot_t s);    return s[HDR_DST +: 5];           endfunction

  function automatic slot_t make_header(slot_t s, logic valid, logic rsv, logic [4:0] rstop,
                                        logic [2:0] bounce, logic [4:0] src, logic [4:0] dst);
    slot_t r = s;
    r[HDR_VALID]          = valid;
    r[HDR_RSV]            = rsv;
    r[HDR_RSV_STOP +: 5]  = rstop;
    r[HDR_BOUNCE +: 3]    = bounce;
    r[HDR_SRC +: 5]       = src;
    r[HDR_DST +: 5]       = dst;
    return r;
  endfunction

  function automatic int ring_distance(int from, int to);
    return ((to - from) % STOPS + STOPS) % STOPS;
  endfunction

  // shorter way round, clockwise on a tie and for the own stop
  function automatic int head_direction(logic [4:0] dst, logic [4:0] id);
    return (ring_distance(id, dst) <= ring_distance(dst, id)) ? DIR_CW : DIR_CCW;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED (72,64), Hsiao columns
  // ---------------------------------------------------------------------------
  logic [7:0] ecc_column [64];

  function automatic void ecc_setup();
    int n = 0;
    for (int v = 0; v < 256 && n < 56; v++)
      if ($countones(v) == 3) begin
        ecc_column[n] = 8'(v);
        n++;
      end
    for (int v = 0; v < 256 && n < 64; v++)
      if ($countones(v) == 5) begin
        ecc_column[n] = 8'(v);
        n++;
      end
  endfunction

  function automatic logic [7:0] ecc_check(logic [63:0] data);
    logic [7:0] check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i]) check ^= ecc_column[i];
    return check;
  endfunction

  // status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_decode(logic [63:0] data, logic [7:0] check, output logic [63:0] fixed);
    logic [7:0] syndrome = check ^ ecc_check(data);
    fixed = data;
    if (syndrome == 0) return 0;
    for (int i = 0; i < 64; i++)
      if (syndrome == ecc_column[i]) begin
        fixed[i] = ~data[i];
        return 1;
      end
    if ($countones(syndrome) == 1) return 1;
    return 2;
  endfunction

  // data body check bytes from the four words
  function automatic slot_t dat_encode(slot_t s);
    slot_t r = s;
    for (int w = 0; w < DAT_WORDS; w++)
      r[288 + 8 * w +: 8] = ecc_check(s[32 + 64 * w +: 64]);
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Tile and ring flit conversion
  // ---------------------------------------------------------------------------
  function automatic slot_t ring_from_tile(int c, tile_t t, logic [4:0] id);
    slot_t r = '0;
    int    body = class_plain_body(c);
    for (int i = 0; i < body; i++)
      r[BODY_LSB + i] = t[STOP_ID_WIDTH + i];
    r = make_header(r, 1'b1, 1'b0, 5'd0, 3'd0, id, t[4:0]);
    if (c == CLASS_DAT) r = dat_encode(r);
    return r & class_mask(c);
  endfunction

  function automatic eject_t tile_from_ring(int c, slot_t s);
    eject_t e;
    int     body = class_plain_body(c);
    e.flit          = '0;
    e.poison        = '0;
    e.corrected     = 0;
    e.uncorrectable = 0;
    e.sink_cycle    = 0;
    e.flit[4:0]     = slot_src(s);
    for (int i = 0; i < body; i++)
      e.flit[STOP_ID_WIDTH + i] = s[BODY_LSB + i];
    if (c == CLASS_DAT)
      for (int w = 0; w < DAT_WORDS; w++) begin
        logic [63:0] fixed;
        int          status = ecc_decode(s[32 + 64 * w +: 64], s[288 + 8 * w +: 8], fixed);
        e.flit[17 + 64 * w +: 64] = fixed;
        if (status == 1) e.corrected++;
        if (status == 2) begin
          e.uncorrectable++;
          e.poison[w] = 1'b1;
        end
      end
    return e;
  endfunction

  function automatic cfg_t cfg_reset();
    cfg_t c;
    c.id_valid   = 1'b0;
    c.id         = '0;
    c.enable     = 1'b0;
    c.id_locked  = 1'b0;
    c.wait_limit = {4{8'h40}};
    return c;
  endfunction

  // ===========================================================================
  // Configuration tracker
  // ===========================================================================
  // A write that crosses into the core lands at an unknown cycle, so both the
  // old and the new values stay legal until the access ends or a read decides.
  class cfg_tracker;
    cfg_t variants[$];
    bit   open;

    function new();
      reset();
    endfunction

    function void reset();
      variants.delete();
      variants.push_back(cfg_reset());
      open = 0;
    endfunction

    function void add(cfg_t c);
      foreach (variants[i])
        if (variants[i] == c) return;
      variants.push_back(c);
    endfunction

    function void keep(bit [7:0] selected);
      cfg_t kept[$];
      foreach (variants[i])
        if (selected[i]) kept.push_back(variants[i]);
      variants = kept;
    endfunction

    function bit certain();
      return variants.size() == 1 && !open;
    endfunction

    function cfg_t first();
      return variants[0];
    endfunction
  endclass

  // ===========================================================================
  // One class of the stop: sink, bounce, hold, injection, reservation
  // ===========================================================================
  class class_model;
    int    cls;
    int    depth;
    slot_t mask;
    string name;

    // decision state seen through the outputs
    bit        rr;
    int        sinks;
    int        handshakes;
    int        handshake_history [8];
    bit [95:0] waiting;
    bit [95:0] waiting_history [8];
    hold_t     holds[$];
    bit        rsv_out   [2];
    int        rsv_phase [2];
    int        wait_low;
    int        wait_high;

    // queues behind the tile ports
    eject_t  eject_queue[$];
    inject_t inject_queue[$];
    drop_t   drop_queue[$];
    int      injected;
    int      accepted;
    int      last_eject_cycle;
    bit      eject_valid_last;
    tile_t   eject_flit_last;
    logic [3:0] eject_poison_last;

    // event counts, cleared only by a core reset
    int sink_count;
    int bounce_count;
    int starve_count;
    int drop_accepted;
    int drop_released;
    int ecc_corrected_sunk;
    int ecc_uncorrectable_sunk;
    int ecc_corrected_ejected;
    int ecc_uncorrectable_ejected;

    // statistics
    int inject_count;
    int eject_count;
    int starved_sinks;
    int max_hold_candidates;
    int reservations;
    int reservation_injects;
    int stale_clears;
    int collisions;
    int same_slot;
    int foreign_skips;
    int reservation_kept;
    int reservation_cleared;
    sink_record_t sink_log[$];

    string error;

    function new(int c);
      cls   = c;
      depth = class_depth(c);
      mask  = class_mask(c);
      name  = class_name(c);
      sink_count   = 0;
      bounce_count = 0;
      starve_count = 0;
      drop_accepted = 0;
      drop_released = 0;
      ecc_corrected_sunk        = 0;
      ecc_uncorrectable_sunk    = 0;
      ecc_corrected_ejected     = 0;
      ecc_uncorrectable_ejected = 0;
      inject_count  = 0;
      eject_count   = 0;
      starved_sinks = 0;
      max_hold_candidates = 0;
      reservations  = 0;
      reservation_injects = 0;
      stale_clears  = 0;
      collisions    = 0;
      same_slot     = 0;
      foreign_skips = 0;
      reservation_kept    = 0;
      reservation_cleared = 0;
      reset(0);
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------
    function void reset(int cycle);
      hold_t none;
      rr         = 0;
      sinks      = 0;
      handshakes = 0;
      foreach (handshake_history[i]) handshake_history[i] = 0;
      waiting = '0;
      foreach (waiting_history[i]) waiting_history[i] = '0;
      none = '0;
      holds.delete();
      holds.push_back(none);
      rsv_out[0]   = 0;
      rsv_out[1]   = 0;
      rsv_phase[0] = 0;
      rsv_phase[1] = 0;
      wait_low     = 0;
      wait_high    = 0;
      eject_queue.delete();
      inject_queue.delete();
      drop_queue.delete();
      injected = 0;
      accepted = 0;
      last_eject_cycle  = cycle;
      eject_valid_last  = 0;
      eject_flit_last   = '0;
      eject_poison_last = '0;
      sink_count   = 0;
      bounce_count = 0;
      starve_count = 0;
      drop_accepted = 0;
      drop_released = 0;
      ecc_corrected_sunk        = 0;
      ecc_uncorrectable_sunk    = 0;
      ecc_corrected_ejected     = 0;
      ecc_uncorrectable_ejected = 0;
      error = "";
    endfunction

    // -------------------------------------------------------------------------
    // Hold candidates
    // -------------------------------------------------------------------------
    // A passed hold may take effect up to three cycles after the release and
    // may skip the slots next in the decision stage, so the model keeps every
    // hold the rules allow and drops those that an observed outcome rules out.
    function void add_hold(ref hold_t list[$], input hold_t h);
      foreach (list[i])
        if (list[i] == h) return;
      list.push_back(h);
    endfunction

    function int search_waiting(bit [95:0] snapshot, int from, bit skip, int phase_now, int phase_next);
      for (int k = 1; k < SLOTS; k++) begin
        int index = (from + k) % SLOTS;
        int slot_phase = index >> 1;
        if (!snapshot[index]) continue;
        if (skip && (slot_phase == phase_now || slot_phase == phase_next)) continue;
        return index;
      end
      return -1;
    endfunction

    // pending hold passes may take effect in this cycle
    function void expand_holds(int j, int phase);
      hold_t next[$];
      int    phase_next = (phase + 1) % LAP_CYCLES;
      foreach (holds[i]) begin
        hold_t h = holds[i];
        int    elapsed;
        if (!h.pending) begin
          add_hold(next, h);
          continue;
        end
        elapsed = j - h.pass_cycle;
        if (elapsed < 3) add_hold(next, h);
        for (int x = h.pass_cycle - 1; x <= j - 1; x++)
          for (int skip = 0; skip < 2; skip++) begin
            hold_t n      = h;
            int    target = search_waiting(waiting_history[x & 7], h.pass_index, skip[0], phase, phase_next);
            n.pending    = 0;
            n.match_from = 0;
            if (target < 0) begin
              add_hold(next, n);
            end else begin
              int target_phase = target >> 1;
              n.valid = 1;
              n.dir   = target[0];
              n.phase = 6'(target_phase);
              add_hold(next, n);
              if (!skip && (target_phase == phase || target_phase == phase_next)) begin
                n.match_from = j + 2;
                add_hold(next, n);
              end
            end
          end
      end
      holds = next;
    endfunction

    // sink outcomes a hold candidate allows: bit 0 none, bit 1 cw, bit 2 ccw
    function bit [2:0] outcomes(hold_t h, int j, int phase, bit for_me[2], bit starved[2],
                                int free_low, int free_high);
      bit [2:0] allowed = '0;
      bit       match [2];
      bit       release_now;
      int       held_low;
      int       held_high;
      for (int d = 0; d < 2; d++)
        match[d] = h.valid && j >= h.match_from && h.dir == d && h.phase == phase;
      release_now = (match[0] && !(for_me[0] && starved[0])) || (match[1] && !(for_me[1] && starved[1]));
      held_high = h.valid ? 1 : 0;
      held_low  = (h.valid && !release_now) ? 1 : 0;
      for (int held = held_low; held <= held_high; held++)
        for (int free = (free_low < 0 ? 0 : free_low); free <= free_high; free++) begin
          bit room_plain = free > held;
          bit candidate [2];
          for (int d = 0; d < 2; d++)
            candidate[d] = for_me[d] && (room_plain || (match[d] && starved[d] && free >= 1));
          if (candidate[0] && candidate[1]) begin
            int winner = (starved[0] != starved[1]) ? (starved[0] ? 0 : 1) : int'(rr);
            allowed[1 + winner] = 1;
          end else if (candidate[0]) allowed[1] = 1;
          else if (candidate[1])     allowed[2] = 1;
          else                       allowed[0] = 1;
        end
      return allowed;
    endfunction

    function void advance_hold(hold_t h, int j, int phase, int outcome, bit for_me[2], bit starved[2],
                               ref hold_t list[$]);
      bit match [2];
      bit starved_bounce [2];
      for (int d = 0; d < 2; d++) begin
        match[d]          = h.valid && j >= h.match_from && h.dir == d && h.phase == phase;
        starved_bounce[d] = for_me[d] && starved[d] && outcome != d + 1;
      end

      // consumed or released at the held slot
      for (int d = 0; d < 2; d++)
        if (match[d]) begin
          if (outcome == d + 1 || !(for_me[d] && starved[d])) begin
            hold_t n     = h;
            n.valid      = 0;
            n.pending    = 1;
            n.pass_index = 7'(2 * phase + d);
            n.pass_cycle = j;
            n.match_from = 0;
            add_hold(list, n);
          end else begin
            add_hold(list, h);
          end
          return;
        end

      // creation by a starved bounce, clockwise first
      if (!h.valid && (starved_bounce[0] || starved_bounce[1])) begin
        hold_t n     = h;
        n.valid      = 1;
        n.dir        = starved_bounce[0] ? 1'b0 : 1'b1;
        n.phase      = 6'(phase);
        n.match_from = 0;
        if (!h.pending) begin
          add_hold(list, n);
        end else begin
          add_hold(list, n);
          add_hold(list, h);
          n.pending = 0;
          add_hold(list, n);
        end
        return;
      end
      add_hold(list, h);
    endfunction

    // -------------------------------------------------------------------------
    // Tile ports
    // -------------------------------------------------------------------------
    function void accept(int cycle, tile_t flit);
      if (flit[4:0] >= STOPS) begin
        drop_t d;
        d.accept_cycle = cycle;
        d.ahead_count       = accepted;
        d.ready_cycle  = -1;
        drop_queue.push_back(d);
        drop_accepted++;
      end else begin
        inject_t e;
        e.flit         = flit & tile_mask(cls);
        e.accept_cycle = cycle;
        inject_queue.push_back(e);
        accepted++;
      end
    endfunction

    function int handshakes_at(int cycle);
      return handshake_history[cycle & 7];
    endfunction

    // drops leave the filter once every earlier flit is on its way
    function void update_drops(int cycle);
      foreach (drop_queue[i]) begin
        if (drop_queue[i].ready_cycle < 0 && injected >= drop_queue[i].ahead_count)
          drop_queue[i].ready_cycle = (drop_queue[i].accept_cycle > cycle ? drop_queue[i].accept_cycle : cycle)
                                      + HEAD_MAX_LATENCY;
      end
      while (drop_queue.size() > 0 && drop_queue[0].ready_cycle >= 0 && drop_queue[0].ready_cycle <= cycle) begin
        void'(drop_queue.pop_front());
        drop_released++;
      end
    endfunction

    function bit eject(int cycle, bit valid, bit ready, tile_t flit, logic [3:0] poison);
      bit handshake = valid && ready;
      flit = flit & tile_mask(cls);
      if (cls != CLASS_DAT) poison = '0;

      // valid holds with stable data until taken
      if (eject_valid_last && (!valid || flit != eject_flit_last || poison != eject_poison_last)) begin
        error = $sformatf("%s eject: valid or flit changed ahead_count the handshake (valid %0b flit %h)",
                          name, valid, flit);
        return 0;
      end

      if (valid) begin
        if (eject_queue.size() == 0) begin
          error = $sformatf("%s eject: valid with no sunk flit outstanding, flit %h", name, flit);
          return 0;
        end
        if (flit != eject_queue[0].flit || poison != eject_queue[0].poison) begin
          error = $sformatf("%s eject: flit %h poison %b, expected %h poison %b (sunk in cycle %0d)",
                            name, flit, poison, eject_queue[0].flit, eject_queue[0].poison,
                            eject_queue[0].sink_cycle);
          return 0;
        end
      end else if (eject_queue.size() > 0) begin
        int due = eject_queue[0].sink_cycle + EJECT_LATENCY;
        if (last_eject_cycle + 1 > due) due = last_eject_cycle + 1;
        if (cycle >= due) begin
          error = $sformatf("%s eject: flit sunk in cycle %0d not offered in cycle %0d, the previous flit was taken in cycle %0d",
                            name, eject_queue[0].sink_cycle, cycle, last_eject_cycle);
          return 0;
        end
      end

      if (handshake) begin
        ecc_corrected_ejected     += eject_queue[0].corrected;
        ecc_uncorrectable_ejected += eject_queue[0].uncorrectable;
        void'(eject_queue.pop_front());
        handshakes++;
        eject_count++;
        last_eject_cycle = cycle;
      end
      handshake_history[cycle & 7] = handshakes;
      eject_valid_last  = valid && !handshake;
      eject_flit_last   = flit;
      eject_poison_last = poison;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Slots lost at a reset boundary
    // -------------------------------------------------------------------------
    function bit step_lost(int j, int phase, slot_t out_cw, slot_t out_ccw);
      if (out_cw[1:0] != 2'b00 || out_ccw[1:0] != 2'b00) begin
        error = $sformatf("%s ring: slot lost in reset must leave empty and unmarked, cw %h ccw %h",
                          name, out_cw[1:0], out_ccw[1:0]);
        return 0;
      end
      waiting[2 * phase]     = 0;
      waiting[2 * phase + 1] = 0;
      waiting_history[j & 7] = waiting;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Decision cycle j: inputs from cycle j-1, outputs in cycle j+1
    // -------------------------------------------------------------------------
    function bit step(int j, int phase, slot_t in_cw, slot_t in_ccw, slot_t out_cw, slot_t out_ccw,
                      cfg_t variants[$], output bit [7:0] variant_mask);
      slot_t    in  [2];
      slot_t    out [2];
      int       free_low;
      int       free_high;
      bit       head_possible;
      bit       head_certain;
      bit       found = 0;
      int       match_variant;
      int       match_outcome;
      bit       match_inject;
      bit       match_reserve;
      string    first_expect = "";
      hold_t    kept[$];

      in[0]  = in_cw  & mask;
      in[1]  = in_ccw & mask;
      out[0] = out_cw  & mask;
      out[1] = out_ccw & mask;
      variant_mask = '0;

      expand_holds(j, phase);
      if (holds.size() > max_hold_candidates) max_hold_candidates = holds.size();
      if (holds.size() > HOLD_LIMIT) begin
        error = $sformatf("%s model: %0d hold candidates, beyond the bench limit", name, holds.size());
        return 0;
      end

      free_low  = depth - sinks + handshakes_at(j - FREE_LATENCY);
      free_high = depth - sinks + handshakes_at(j);
      head_possible = inject_queue.size() > 0 && inject_queue[0].accept_cycle <= j - HEAD_MIN_LATENCY;
      head_certain  = inject_queue.size() > 0 && inject_queue[0].accept_cycle <= j - HEAD_MAX_LATENCY;

      foreach (variants[vi]) begin
        cfg_t     v = variants[vi];
        bit       for_me  [2];
        bit       starved [2];
        bit       own     [2];
        bit       foreign [2];
        bit [2:0] allowed = '0;
        bit       variant_found = 0;
        int       hd = 0;
        slot_t    head_flit = '0;

        for (int d = 0; d < 2; d++) begin
          for_me[d]  = slot_valid(in[d]) && v.id_valid && slot_dst(in[d]) == v.id;
          starved[d] = slot_bounce(in[d]) == BOUNCE_STARVED;
          own[d]     = slot_rsv(in[d]) && v.id_valid && slot_rstop(in[d]) == v.id;
          foreign[d] = slot_rsv(in[d]) && !own[d];
        end
        foreach (holds[h])
          allowed |= outcomes(holds[h], j, phase, for_me, starved, free_low, free_high);
        if (inject_queue.size() > 0) begin
          hd        = head_direction(inject_queue[0].flit[4:0], v.id);
          head_flit = ring_from_tile(cls, inject_queue[0].flit, v.id);
        end

        for (int outcome = 0; outcome < 3 && !variant_found; outcome++) begin
          bit sank        [2];
          bit empty_after [2];
          bit ok_possible = v.enable && v.id_valid && head_possible;
          bit ok_certain  = v.enable && v.id_valid && head_certain;
          bit usable;
          bit inject_must;
          bit inject_may;
          if (!allowed[outcome]) continue;
          for (int d = 0; d < 2; d++) begin
            sank[d]        = outcome == d + 1;
            empty_after[d] = !slot_valid(in[d]) || sank[d];
          end
          usable      = empty_after[hd] && !foreign[hd];
          inject_must = ok_certain && usable;
          inject_may  = ok_possible && usable;

          for (int inject = 0; inject < 2 && !variant_found; inject++) begin
            bit full;
            bit unmarked;
            bit lost_hd;
            bit reserve_must;
            bit reserve_may;
            int limit = v.wait_limit[cls];
            if (inject && !inject_may) continue;
            if (!inject && inject_must) continue;
            full     = slot_valid(in[hd]) && !sank[hd];
            unmarked = !slot_rsv(in[hd]);
            lost_hd  = rsv_out[hd] && phase == rsv_phase[hd] && !own[hd];
            reserve_must = !inject && ok_certain && wait_low > limit && !rsv_out[hd] && full && unmarked;
            reserve_may  = !inject && ok_possible && wait_high > limit && (!rsv_out[hd] || lost_hd) && full && unmarked;

            for (int reserve = 0; reserve < 2 && !variant_found; reserve++) begin
              slot_t predicted [2];
              if (reserve && !reserve_may) continue;
              if (!reserve && reserve_must) continue;
              for (int d = 0; d < 2; d++) begin
                slot_t o   = in[d];
                bit    our = own[d] && rsv_out[d] && phase == rsv_phase[d];
                if (sank[d]) o[HDR_VALID] = 1'b0;
                else if (for_me[d]) o[HDR_BOUNCE +: 3] = (slot_bounce(in[d]) == 3'd7) ? 3'd7 : slot_bounce(in[d]) + 3'd1;
                if (inject && d == hd) begin
                  o = head_flit;
                end else begin
                  if (own[d] && !(our && !empty_after[d])) o[HDR_RSV] = 1'b0;
                  if (reserve && d == hd) begin
                    o[HDR_RSV]           = 1'b1;
                    o[HDR_RSV_STOP +: 5] = v.id;
                  end
                end
                predicted[d] = o & mask;
              end
              if (first_expect == "")
                first_expect = $sformatf("expected cw %h ccw %h (outcome %0d inject %0d reserve %0d)",
                                         predicted[0], predicted[1], outcome, inject, reserve);
              if (predicted[0] == out[0] && predicted[1] == out[1]) begin
                variant_found = 1;
                variant_mask[vi] = 1'b1;
                if (!found) begin
                  found         = 1;
                  match_variant = vi;
                  match_outcome = outcome;
                  match_inject  = inject[0];
                  match_reserve = reserve[0];
                end
              end
            end
          end
        end
      end

      if (!found) begin
        error = $sformatf("%s ring decision %0d: in cw %h ccw %h, out cw %h ccw %h, %s; free %0d..%0d rr %0b holds %0d head %0b/%0b wait %0d..%0d rsv_out %0b%0b",
                          name, j, in[0], in[1], out[0], out[1],
                          first_expect == "" ? "no legal outcome" : first_expect,
                          free_low, free_high, rr, holds.size(), head_possible, head_certain,
                          wait_low, wait_high, rsv_out[1], rsv_out[0]);
        return 0;
      end

      // -----------------------------------------------------------------------
      // State update from the observed outcome
      // -----------------------------------------------------------------------
      begin
        cfg_t  v = variants[match_variant];
        bit    for_me  [2];
        bit    starved [2];
        bit    own     [2];
        bit    empty_after [2];
        int    hd = 0;
        int    limit = v.wait_limit[cls];
        hold_t next[$];
        bit    rsv_before [2];

        rsv_before[0] = rsv_out[0];
        rsv_before[1] = rsv_out[1];
        for (int d = 0; d < 2; d++) begin
          for_me[d]      = slot_valid(in[d]) && v.id_valid && slot_dst(in[d]) == v.id;
          starved[d]     = slot_bounce(in[d]) == BOUNCE_STARVED;
          own[d]         = slot_rsv(in[d]) && v.id_valid && slot_rstop(in[d]) == v.id;
          empty_after[d] = !slot_valid(in[d]) || match_outcome == d + 1;
        end
        if (inject_queue.size() > 0) hd = head_direction(inject_queue[0].flit[4:0], v.id);
        if (for_me[0] && for_me[1]) collisions++;

        // holds that allow the outcome
        foreach (holds[h]) begin
          bit [2:0] allowed = outcomes(holds[h], j, phase, for_me, starved, free_low, free_high);
          if (allowed[match_outcome])
            advance_hold(holds[h], j, phase, match_outcome, for_me, starved, next);
        end
        foreach (next[h])
          if (next[h].match_from <= j + 1) next[h].match_from = 0;
        holds.delete();
        foreach (next[h]) add_hold(holds, next[h]);

        // sink and bounces
        if (match_outcome != 0) begin
          eject_t e = tile_from_ring(cls, in[match_outcome - 1]);
          e.sink_cycle = j;
          eject_queue.push_back(e);
          ecc_corrected_sunk     += e.corrected;
          ecc_uncorrectable_sunk += e.uncorrectable;
          rr = (match_outcome == 1);
          sinks++;
          sink_count++;
          if (starved[match_outcome - 1]) starved_sinks++;
          if (match_inject && hd == match_outcome - 1) same_slot++;
          begin
            sink_record_t record;
            record.cycle   = j;
            record.src     = slot_src(in[match_outcome - 1]);
            record.serial  = in[match_outcome - 1][BODY_LSB +: 16];
            record.dir     = match_outcome - 1;
            record.starved = starved[match_outcome - 1];
            sink_log.push_back(record);
          end
        end
        if (!match_inject && inject_queue.size() > 0 && v.enable && v.id_valid && head_possible
            && empty_after[hd] && slot_rsv(in[hd]) && !own[hd])
          foreign_skips++;
        for (int d = 0; d < 2; d++)
          if (for_me[d] && match_outcome != d + 1) begin
            bounce_count++;
            if (starved[d]) starve_count++;
          end

        // waiting slots
        for (int d = 0; d < 2; d++)
          waiting[2 * phase + d] = for_me[d] && starved[d] && match_outcome != d + 1;
        waiting_history[j & 7] = waiting;

        // reservations
        for (int d = 0; d < 2; d++) begin
          bit at_phase = rsv_out[d] && phase == rsv_phase[d];
          if (own[d] && !at_phase) stale_clears++;
          if (at_phase && own[d] && !empty_after[d]) reservation_kept++;
          if (at_phase && own[d] && empty_after[d]) begin
            rsv_out[d] = 0;
            if (match_inject && d == hd) reservation_injects++;
            else reservation_cleared++;
          end
          if (at_phase && !own[d]) rsv_out[d] = 0;
        end
        if (match_inject) rsv_out[hd] = 0;
        if (match_reserve) begin
          rsv_out[hd]   = 1;
          rsv_phase[hd] = phase;
          reservations++;
        end

        // wait counter bounds
        if (match_reserve && wait_low <= limit) wait_low = limit + 1;
        if (!match_reserve && !match_inject && v.enable && v.id_valid && head_certain && !rsv_before[hd]
            && slot_valid(in[hd]) && match_outcome != hd + 1 && !slot_rsv(in[hd]) && wait_high > limit)
          wait_high = limit;
        if (match_inject) begin
          wait_low  = 0;
          wait_high = 0;
        end else if (head_certain) begin
          if (wait_low  < 255) wait_low++;
          if (wait_high < 255) wait_high++;
        end else if (head_possible) begin
          if (wait_high < 255) wait_high++;
        end

        if (match_inject) begin
          void'(inject_queue.pop_front());
          injected++;
          inject_count++;
        end
        update_drops(j);
      end
      return 1;
    endfunction

    // ring outputs while the stop is in reset
    function bit check_reset_out(slot_t out_cw, slot_t out_ccw);
      if (out_cw[1:0] != 2'b00 || out_ccw[1:0] != 2'b00) begin
        error = $sformatf("%s ring: output in reset must be empty and unmarked, cw %b ccw %b",
                          name, out_cw[1:0], out_ccw[1:0]);
        return 0;
      end
      return 1;
    endfunction

    // a hold target phase, for directed cases
    function int hold_phase();
      foreach (holds[i])
        if (holds[i].valid) return 2 * holds[i].phase + holds[i].dir;
      return -1;
    endfunction
  endclass

endpackage
