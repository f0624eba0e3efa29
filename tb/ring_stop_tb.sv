// =============================================================================
// ring_stop_tb.sv : self-checking testbench of the ring stop
// =============================================================================

`timescale 1ns/1ps

module ring_stop_tb;

  import ring_stop_pkg::*;
  import ring_stop_model_pkg::*;
  import ring_stop_ring_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam int CHECK_START = 4;
  localparam int APB_TIMEOUT = 64;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_CREDIT = 2;
  localparam int READY_PERIOD = 3;

  localparam int DST_ANY  = 0;
  localparam int DST_CW   = 1;
  localparam int DST_CCW  = 2;
  localparam int DST_DROP = 3;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_STOP_ID = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_WAIT    = 12'h010;
  localparam logic [11:0] ADDR_COUNT   = 12'h100;
  localparam logic [11:0] ADDR_ECC_COR = 12'h140;
  localparam logic [11:0] ADDR_ECC_UNC = 12'h144;

  localparam int COUNT_SINK   = 0;
  localparam int COUNT_BOUNCE = 1;
  localparam int COUNT_STARVE = 2;
  localparam int COUNT_DROP   = 3;
  localparam int COUNTERS     = 18;

  // core reset seen on the APB side within three core and four APB cycles
  localparam real RESET_SEEN_NS = 45.0;

  // Each reset passes two synchronizer flops and one retiming flop before it
  // acts, so a reset edge between clock edges takes effect after the third.
  localparam int RESET_STAGES = 3;

  // ===========================================================================
  // Clocks, resets, run options
  // ===========================================================================
  string test_name = "workload";
  int    seed      = 1;
  real   period_ns = 0.909;
  int    period_ps = 909;
  int    clk_low_ps = 455;
  int    pclk_offset_ps = 3217;
  int    cycle_limit = 8000;
  bit    running = 0;

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;
  logic scan_en   = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // ===========================================================================
  // Ports
  // ===========================================================================
  slot_t ring_in [4][2];

  wire [REQ_WIDTH-1:0] ring_cw_out_req;
  wire [SNP_WIDTH-1:0] ring_cw_out_snp;
  wire [RSP_WIDTH-1:0] ring_cw_out_rsp;
  wire [DAT_WIDTH-1:0] ring_cw_out_dat;
  wire [REQ_WIDTH-1:0] ring_ccw_out_req;
  wire [SNP_WIDTH-1:0] ring_ccw_out_snp;
  wire [RSP_WIDTH-1:0] ring_ccw_out_rsp;
  wire [DAT_WIDTH-1:0] ring_ccw_out_dat;

  logic  tile_inject_valid [4];
  tile_t tile_inject_flit  [4];
  logic  tile_eject_ready  [4];

  wire                      tile_inject_req_ready;
  wire                      tile_inject_snp_ready;
  wire                      tile_inject_rsp_ready;
  wire                      tile_inject_dat_ready;
  wire                      tile_eject_req_valid;
  wire                      tile_eject_snp_valid;
  wire                      tile_eject_rsp_valid;
  wire                      tile_eject_dat_valid;
  wire [REQ_TILE_WIDTH-1:0] tile_eject_req_flit;
  wire [SNP_TILE_WIDTH-1:0] tile_eject_snp_flit;
  wire [RSP_TILE_WIDTH-1:0] tile_eject_rsp_flit;
  wire [DAT_TILE_WIDTH-1:0] tile_eject_dat_flit;
  wire [DAT_WORDS-1:0]      tile_eject_dat_poison;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  ring_stop dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .ring_cw_in_req        (ring_in[CLASS_REQ][DIR_CW][REQ_WIDTH-1:0]),
    .ring_cw_in_snp        (ring_in[CLASS_SNP][DIR_CW][SNP_WIDTH-1:0]),
    .ring_cw_in_rsp        (ring_in[CLASS_RSP][DIR_CW][RSP_WIDTH-1:0]),
    .ring_cw_in_dat        (ring_in[CLASS_DAT][DIR_CW][DAT_WIDTH-1:0]),
    .ring_ccw_out_req      (ring_ccw_out_req),
    .ring_ccw_out_snp      (ring_ccw_out_snp),
    .ring_ccw_out_rsp      (ring_ccw_out_rsp),
    .ring_ccw_out_dat      (ring_ccw_out_dat),
    .ring_ccw_in_req       (ring_in[CLASS_REQ][DIR_CCW][REQ_WIDTH-1:0]),
    .ring_ccw_in_snp       (ring_in[CLASS_SNP][DIR_CCW][SNP_WIDTH-1:0]),
    .ring_ccw_in_rsp       (ring_in[CLASS_RSP][DIR_CCW][RSP_WIDTH-1:0]),
    .ring_ccw_in_dat       (ring_in[CLASS_DAT][DIR_CCW][DAT_WIDTH-1:0]),
    .ring_cw_out_req       (ring_cw_out_req),
    .ring_cw_out_snp       (ring_cw_out_snp),
    .ring_cw_out_rsp       (ring_cw_out_rsp),
    .ring_cw_out_dat       (ring_cw_out_dat),
    .tile_inject_req_valid (tile_inject_valid[CLASS_REQ]),
    .tile_inject_req_ready (tile_inject_req_ready),
    .tile_inject_req_flit  (tile_inject_flit[CLASS_REQ][REQ_TILE_WIDTH-1:0]),
    .tile_eject_req_valid  (tile_eject_req_valid),
    .tile_eject_req_ready  (tile_eject_ready[CLASS_REQ]),
    .tile_eject_req_flit   (tile_eject_req_flit),
    .tile_inject_snp_valid (tile_inject_valid[CLASS_SNP]),
    .tile_inject_snp_ready (tile_inject_snp_ready),
    .tile_inject_snp_flit  (tile_inject_flit[CLASS_SNP][SNP_TILE_WIDTH-1:0]),
    .tile_eject_snp_valid  (tile_eject_snp_valid),
    .tile_eject_snp_ready  (tile_eject_ready[CLASS_SNP]),
    .tile_eject_snp_flit   (tile_eject_snp_flit),
    .tile_inject_rsp_valid (tile_inject_valid[CLASS_RSP]),
    .tile_inject_rsp_ready (tile_inject_rsp_ready),
    .tile_inject_rsp_flit  (tile_inject_flit[CLASS_RSP][RSP_TILE_WIDTH-1:0]),
    .tile_eject_rsp_valid  (tile_eject_rsp_valid),
    .tile_eject_rsp_ready  (tile_eject_ready[CLASS_RSP]),
    .tile_eject_rsp_flit   (tile_eject_rsp_flit),
    .tile_inject_dat_valid (tile_inject_valid[CLASS_DAT]),
    .tile_inject_dat_ready (tile_inject_dat_ready),
    .tile_inject_dat_flit  (tile_inject_flit[CLASS_DAT][DAT_TILE_WIDTH-1:0]),
    .tile_eject_dat_valid  (tile_eject_dat_valid),
    .tile_eject_dat_ready  (tile_eject_ready[CLASS_DAT]),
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

  function automatic slot_t ring_output(int c, int d);
    case (c)
      CLASS_REQ: return slot_t'(d == DIR_CW ? ring_cw_out_req : ring_ccw_out_req);
      CLASS_SNP: return slot_t'(d == DIR_CW ? ring_cw_out_snp : ring_ccw_out_snp);
      CLASS_RSP: return slot_t'(d == DIR_CW ? ring_cw_out_rsp : ring_ccw_out_rsp);
      default:   return slot_t'(d == DIR_CW ? ring_cw_out_dat : ring_ccw_out_dat);
    endcase
  endfunction

  function automatic logic inject_ready(int c);
    case (c)
      CLASS_REQ: return tile_inject_req_ready;
      CLASS_SNP: return tile_inject_snp_ready;
      CLASS_RSP: return tile_inject_rsp_ready;
      default:   return tile_inject_dat_ready;
    endcase
  endfunction

  function automatic logic eject_valid(int c);
    case (c)
      CLASS_REQ: return tile_eject_req_valid;
      CLASS_SNP: return tile_eject_snp_valid;
      CLASS_RSP: return tile_eject_rsp_valid;
      default:   return tile_eject_dat_valid;
    endcase
  endfunction

  function automatic tile_t eject_flit(int c);
    case (c)
      CLASS_REQ: return tile_t'(tile_eject_req_flit);
      CLASS_SNP: return tile_t'(tile_eject_snp_flit);
      CLASS_RSP: return tile_t'(tile_eject_rsp_flit);
      default:   return tile_t'(tile_eject_dat_flit);
    endcase
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================
  prng        random;
  ring_model  ring;
  class_model model [4];
  cfg_tracker cfg;

  int  stop_id = 7;
  int  cycle   = 0;
  int  errors  = 0;
  bit  finished = 0;

  slot_t in_history [8][4][2];
  bit    reset_history [8];
  bit [RESET_STAGES-1:0] core_sync = '0;
  bit [RESET_STAGES-1:0] apb_sync  = '0;
  int    core_resets  = 0;
  int    reset_end_cycle = 0;
  int    cfg_open_until = 0;

  // raw reset waveforms for the APB checks
  realtime rst_time   [$];
  bit      rst_value  [$];

  // tile drivers
  int    inject_rate   [4];
  int    inject_budget [4];
  int    inject_dst    [4];
  tile_t inject_script [4][$];
  int    eject_mode    [4];
  int    eject_rate    [4];
  int    eject_credit  [4];
  int    eject_period  [4];
  int    ready_rise    [4];

  // counter clear bounds
  int count_base_low  [COUNTERS];
  int count_base_high [COUNTERS];

  // pass-through probe
  int    probe_dir = DIR_CCW;
  bit    probe_active = 0;
  slot_t probe_value;
  int    probe_cycle;
  int    pass_cycles_max = 0;
  int    pass_probes = 0;

  // ===========================================================================
  // Failure and end of run
  // ===========================================================================
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if ($test$plusargs("keep_going") && errors < 20) return;
    $display("BENCH FAIL");
    finished = 1;
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  task automatic finish_run();
    for (int c = 0; c < CLASSES; c++)
      $display("class %s: sinks %0d bounces %0d starved bounces %0d injects %0d ejects %0d collisions %0d same slot %0d reservations %0d holds max %0d",
               model[c].name, model[c].sink_count, model[c].bounce_count, model[c].starve_count,
               model[c].inject_count, model[c].eject_count, model[c].collisions, model[c].same_slot,
               model[c].reservations, model[c].max_hold_candidates);
    if (errors == 0 && !finished) begin
      $display("test %s seed %0d: %0d cycles", test_name, seed, cycle);
      $display("BENCH PASS");
    end else if (!finished) begin
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endtask

  // ===========================================================================
  // Core cycle monitor: model, ring and tile drivers
  // ===========================================================================
  function automatic void enter_core_reset(int k);
    cfg.reset();
    cfg_open_until = 0;
    for (int c = 0; c < CLASSES; c++) model[c].reset(k);
    for (int r = 0; r < COUNTERS; r++) begin
      count_base_low[r]  = 0;
      count_base_high[r] = 0;
    end
    probe_active = 0;
    core_resets++;
    for (int c = 0; c < CLASSES; c++) ready_rise[c] = -1;
  endfunction

  function automatic tile_t next_tile_flit(int c);
    int dst;
    case (inject_dst[c])
      DST_CW:   dst = (stop_id + 1 + random.below(12)) % STOPS;
      DST_CCW:  dst = (stop_id + STOPS - 1 - random.below(11)) % STOPS;
      DST_DROP: dst = random.chance(150) ? STOPS + random.below(8) : random.below(STOPS);
      default:  dst = random.below(STOPS);
    endcase
    return ring.tile_flit(c, dst);
  endfunction

  task automatic monitor_cycle();
    int       k = cycle;
    bit       in_reset = !core_sync[RESET_STAGES-1] && !test_mode;
    slot_t    out  [4][2];
    slot_t    next [4][2];
    bit       accepted [4];
    bit [7:0] agree = '1;

    reset_history[k & 7] = in_reset;
    for (int c = 0; c < CLASSES; c++) begin
      accepted[c] = 0;
      for (int d = 0; d < 2; d++) out[c][d] = ring_output(c, d) & class_mask(c);
    end

    if (k >= CHECK_START) begin
      if (in_reset) begin
        if (!reset_history[(k - 1) & 7]) enter_core_reset(k);
        for (int c = 0; c < CLASSES; c++) begin
          if (!model[c].check_reset_out(out[c][0], out[c][1])) fail(model[c].error);
          check(inject_ready(c) === 1'b0, $sformatf("%s tile inject ready while the core is in reset", class_name(c)));
          check(eject_valid(c) === 1'b0, $sformatf("%s tile eject valid while the core is in reset", class_name(c)));
        end
      end else begin
        if (reset_history[(k - 1) & 7]) reset_end_cycle = k;
        for (int c = 0; c < CLASSES; c++) begin
          int j     = k - 1;
          int phase = j % LAP_CYCLES;
          bit [7:0] variant_mask;
          if (reset_history[(k - 1) & 7] || reset_history[(k - 2) & 7]) begin
            if (!model[c].step_lost(j, phase, out[c][0], out[c][1])) fail(model[c].error);
          end else begin
            if (!model[c].step(j, phase, in_history[(k - 2) & 7][c][0], in_history[(k - 2) & 7][c][1],
                               out[c][0], out[c][1], cfg.variants, variant_mask))
              fail(model[c].error);
            agree &= variant_mask;
          end
        end

        // configuration variants that every class can explain
        if (cfg.variants.size() > 8) fail("more open configuration variants than the bench tracks");
        if (cfg.variants.size() > 1) begin
          bit [7:0] present = (8'd1 << cfg.variants.size()) - 8'd1;
          if ((agree & present) == 0) fail("classes need different configurations in one cycle");
          else if (!cfg.open) cfg.keep(agree);
        end

        for (int c = 0; c < CLASSES; c++) begin
          if (!model[c].eject(k, eject_valid(c), tile_eject_ready[c], eject_flit(c), tile_eject_dat_poison))
            fail(model[c].error);
          if (eject_valid(c) && tile_eject_ready[c] && eject_credit[c] > 0) eject_credit[c]--;
          if (tile_inject_valid[c] && inject_ready(c)) begin
            model[c].accept(k, tile_inject_flit[c]);
            accepted[c] = 1;
          end
          if (inject_ready(c) && ready_rise[c] < 0) ready_rise[c] = k;
        end

        // pass-through probe on the request channel
        if (probe_active) begin
          slot_t seen = out[CLASS_REQ][probe_dir];
          if (seen[0] && seen[REQ_WIDTH-1:7] == probe_value[REQ_WIDTH-1:7]) begin
            if (k - probe_cycle > pass_cycles_max) pass_cycles_max = k - probe_cycle;
            pass_probes++;
            probe_active = 0;
          end else if (k - probe_cycle > 8) begin
            probe_active = 0;
          end
        end
        if (!probe_active) begin
          slot_t entering = in_history[k & 7][CLASS_REQ][probe_dir];
          if (slot_valid(entering) && slot_dst(entering) != stop_id) begin
            probe_active = 1;
            probe_value  = entering;
            probe_cycle  = k;
          end
        end
      end
    end
    if (cfg_open_until > 0 && k >= cfg_open_until) begin
      cfg.open = 0;
      cfg_open_until = 0;
    end

    // ring inputs for the next cycle
    for (int c = 0; c < CLASSES; c++)
      for (int d = 0; d < 2; d++) begin
        slot_t leaving = out[c][d];
        if (k < CHECK_START) leaving[1:0] = 2'b00;
        next[c][d] = ring.advance(c, d, leaving, k + 1);
        in_history[(k + 1) & 7][c][d] = next[c][d];
        ring_in[c][d] <= next[c][d];
      end

    // tile drivers
    for (int c = 0; c < CLASSES; c++) begin
      bit    valid = tile_inject_valid[c] && !accepted[c];
      tile_t flit  = tile_inject_flit[c];
      bit    ready;
      if (!valid) begin
        if (inject_script[c].size() > 0) begin
          flit  = inject_script[c].pop_front();
          valid = 1;
        end else if (inject_budget[c] != 0 && random.chance(inject_rate[c])) begin
          flit  = next_tile_flit(c);
          valid = 1;
          if (inject_budget[c] > 0) inject_budget[c]--;
        end
      end
      tile_inject_valid[c] <= valid;
      tile_inject_flit[c]  <= flit;

      if (eject_mode[c] == READY_PERIOD && eject_period[c] > 0 && (k % eject_period[c]) == 0) eject_credit[c] = 1;
      case (eject_mode[c])
        READY_ALWAYS: ready = 1;
        READY_RANDOM: ready = random.chance(eject_rate[c]);
        default:      ready = eject_credit[c] > 0;
      endcase
      tile_eject_ready[c] <= ready;
    end

    core_sync = {core_sync[RESET_STAGES-2:0], rst_n};
    if (k > cycle_limit) fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
    cycle = k + 1;
  endtask

  always @(posedge clk)
    if (running) monitor_cycle();

  // ===========================================================================
  // APB monitor: outputs in every pclk cycle
  // ===========================================================================
  int          pclk_cycle = 0;
  event        apb_released;
  logic [31:0] prdata_held;
  bit          prdata_known = 0;

  always @(posedge pclk) begin
    if (apb_sync[RESET_STAGES-2] && !apb_sync[RESET_STAGES-1]) -> apb_released;
    if (running && pclk_cycle >= 3) begin
      if (!apb_sync[RESET_STAGES-1] && !test_mode) begin
        check(apb_pready === 1'b0, "apb_pready set while the APB side is in reset");
        check(apb_pslverr === 1'b0, "apb_pslverr set while the APB side is in reset");
      end

      // read data is held from one completion to the next
      if (apb_pready === 1'b1) begin
        prdata_held  = apb_prdata;
        prdata_known = 1;
      end else begin
        check(apb_pslverr === 1'b0, "apb_pslverr set outside the completion cycle");
        if (prdata_known)
          check(apb_prdata === prdata_held,
                $sformatf("apb_prdata changed to %h between completions, held %h", apb_prdata, prdata_held));
      end
    end

    // An APB reset may reload the read data, so the next completion sets it again
    if (!presetn || apb_sync != '1) prdata_known = 0;
    apb_sync <= {apb_sync[RESET_STAGES-2:0], presetn};
    pclk_cycle++;
  end

  // ===========================================================================
  // Reset waveforms
  // ===========================================================================
  function automatic void set_rst_n(bit value);
    rst_n = value;
    rst_time.push_back($realtime);
    rst_value.push_back(value);
  endfunction

  function automatic bit rst_value_at(realtime t);
    bit v = 0;
    foreach (rst_time[i])
      if (rst_time[i] <= t) v = rst_value[i];
    return v;
  endfunction

  // rst_n held at one level over the whole interval
  function automatic bit rst_level_during(realtime t0, realtime t1, bit level);
    if (rst_value_at(t0) != level) return 0;
    foreach (rst_time[i])
      if (rst_time[i] > t0 && rst_time[i] <= t1 && rst_value[i] != level) return 0;
    return 1;
  endfunction

  function automatic bit rst_fell_during(realtime t0, realtime t1);
    foreach (rst_time[i])
      if (rst_time[i] > t0 && rst_time[i] <= t1 && rst_value[i] == 0) return 1;
    return 0;
  endfunction

  // delay from now to a time clear of both clocks' rising edges
  function automatic real clear_of_edges(real delay_ns);
    longint t = longint'(($realtime + delay_ns) * 1000.0);
    for (int n = 0; n < 20; n++) begin
      longint core_phase = (t - clk_low_ps) % period_ps;
      longint apb_phase  = (t - pclk_offset_ps) % 10000;
      if (core_phase < 0) core_phase += period_ps;
      if (apb_phase < 0) apb_phase += 10000;
      if (core_phase > 40 && core_phase < period_ps - 40 && apb_phase > 40 && apb_phase < 9960) break;
      t += 57;
    end
    return real'(t) / 1000.0 - $realtime;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // ===========================================================================
  // Register model
  // ===========================================================================
  function automatic int counter_of(logic [11:0] addr);
    logic [11:0] a = {addr[11:2], 2'b00};
    if (a >= ADDR_COUNT && a < ADDR_ECC_COR) return int'(a - ADDR_COUNT) >> 2;
    if (a == ADDR_ECC_COR) return 16;
    if (a == ADDR_ECC_UNC) return 17;
    return -1;
  endfunction

  function automatic int count_low(int r);
    if (r == 16) return model[CLASS_DAT].ecc_corrected_ejected;
    if (r == 17) return model[CLASS_DAT].ecc_uncorrectable_ejected;
    case (r % 4)
      COUNT_SINK:   return model[r / 4].sink_count;
      COUNT_BOUNCE: return model[r / 4].bounce_count;
      COUNT_STARVE: return model[r / 4].starve_count;
      default:      return model[r / 4].drop_released;
    endcase
  endfunction

  function automatic int count_high(int r);
    if (r == 16) return model[CLASS_DAT].ecc_corrected_sunk;
    if (r == 17) return model[CLASS_DAT].ecc_uncorrectable_sunk;
    if (r % 4 == COUNT_DROP) return model[r / 4].drop_accepted;
    return count_low(r);
  endfunction

  function automatic void write_effect(cfg_t v, logic [11:0] addr, logic [31:0] data,
                                       output cfg_t n, output bit error);
    logic [11:0] a = {addr[11:2], 2'b00};
    n     = v;
    error = 0;
    if (a == ADDR_CTRL) begin
      if (data[0] && !v.id_valid) error = 1;
      else begin
        n.enable = data[0];
        if (data[0]) n.id_locked = 1;
      end
    end else if (a == ADDR_STOP_ID) begin
      if (v.id_locked || data[4:0] >= STOPS) error = 1;
      else begin
        n.id       = data[4:0];
        n.id_valid = 1;
      end
    end else if (a >= ADDR_WAIT && a < ADDR_WAIT + 16) begin
      n.wait_limit[(a - ADDR_WAIT) >> 2] = data[7:0];
    end else if (counter_of(a) < 0) begin
      error = 1;
    end
  endfunction

  function automatic bit read_value(cfg_t v, logic [11:0] addr, output logic [31:0] value);
    logic [11:0] a = {addr[11:2], 2'b00};
    value = '0;
    if (a == ADDR_CTRL) value[0] = v.enable;
    else if (a == ADDR_STOP_ID) value[4:0] = v.id;
    else if (a == ADDR_STATUS) value[1:0] = {v.id_locked, v.id_valid};
    else if (a >= ADDR_WAIT && a < ADDR_WAIT + 16) value[7:0] = v.wait_limit[(a - ADDR_WAIT) >> 2];
    else if (counter_of(a) < 0) return 1;
    return 0;
  endfunction

  // ===========================================================================
  // APB transfers
  // ===========================================================================
  // The simulator runs a '<=' in the tasks of an initial block as a blocking
  // '=' (INITIALDLY), so a bus drive in the time step of a pclk edge reaches
  // the flops that this edge loads, each as the netlist's evaluation order
  // falls. The bus is driven APB_DRIVE_NS after the edge instead, as a
  // master's clock-to-output, and the calling process keeps its timing.
  localparam real APB_DRIVE_NS = 1.0;

  task automatic apb_idle_after_edge();
    fork
      begin
        #(APB_DRIVE_NS);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    join_none
  endtask

  // status: 0 done, 1 ended by the APB reset
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit at_edge, output logic [31:0] rdata, output bit error,
                              output int waits, output int status, output realtime setup_time);
    if (!at_edge) @(posedge pclk);
    setup_time  = $realtime;
    #(APB_DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits  = 0;
    status = 0;
    rdata  = '0;
    error  = 0;
    forever begin
      @(posedge pclk);
      if (!apb_sync[RESET_STAGES-1] && !test_mode) begin
        status = 1;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_idle_after_edge();
        return;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h got no pready in %0d cycles", addr, APB_TIMEOUT));
        return;
      end
    end
  endtask

  // one access with every check the register map allows
  task automatic apb_check_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input bit at_edge, output logic [31:0] rdata, output bit error, output int status);
    cfg_t    old_variants[$] = cfg.variants;
    cfg_t    written [$];
    bit      write_error [$];
    int      counter = counter_of(addr);
    int      low_start;
    int      high_end;
    int      resets_before = core_resets;
    int      waits;
    realtime setup_time;
    bit      in_reset_certain;
    bit      normal_certain;

    foreach (old_variants[i]) begin
      cfg_t n;
      bit   e;
      write_effect(old_variants[i], addr, wdata, n, e);
      written.push_back(n);
      write_error.push_back(e);
      if (write && !e) begin
        cfg.add(n);
        cfg.open = 1;
      end
    end
    if (counter >= 0) low_start = count_low(counter);

    apb_transfer(write, addr, wdata, at_edge, rdata, error, waits, status, setup_time);
    if (finished) return;
    if (status == 0 && !write && error)
      check(rdata == 0, $sformatf("APB read of %h ended with pslverr and data %h, expected 0", addr, rdata));

    // an APB reset ended it: the write may or may not land
    if (status == 1) begin
      if (write) begin
        cfg.open = 1;
        cfg_open_until = cycle + 60;
      end
      return;
    end

    in_reset_certain = rst_level_during(setup_time - RESET_SEEN_NS, setup_time + 10.0, 1'b0);
    normal_certain   = rst_level_during(setup_time - RESET_SEEN_NS, $realtime, 1'b1) && core_resets == resets_before;

    if (in_reset_certain) begin
      check(error && waits == 0,
            $sformatf("APB access to %h while the core is in reset: pslverr %0b after %0d wait states, expected pslverr in the first access cycle",
                      addr, error, waits));
      check(rdata == 0, $sformatf("APB access to %h while the core is in reset returned %h, expected 0", addr, rdata));
      if (core_resets == resets_before) begin
        cfg.variants = old_variants;
        cfg.open = 0;
      end
      return;
    end

    if (normal_certain)
      check(waits >= 2 && waits <= 5, $sformatf("APB access to %h took %0d wait states, expected 2 to 5", addr, waits));

    if (rst_fell_during(setup_time, $realtime - RESET_SEEN_NS - 10.0))
      check(error, $sformatf("APB access to %h outlived the start of a core reset without pslverr", addr));

    if (!normal_certain) begin
      // near a core reset edge: a write may still land on the reset configuration
      if (write) begin
        cfg_t base[$] = cfg.variants;
        foreach (base[i]) begin
          cfg_t n;
          bit   e;
          write_effect(base[i], addr, wdata, n, e);
          if (!e) cfg.add(n);
        end
        cfg.open = 1;
        cfg_open_until = cycle + 60;
      end
      if (error) return;
      if (core_resets != resets_before) return;
    end

    // ordinary access
    if (write) begin
      cfg_t kept[$];
      foreach (old_variants[i])
        if (write_error[i] == error) kept.push_back(error ? old_variants[i] : written[i]);
      if (kept.size() == 0) begin
        fail($sformatf("APB write %h to %h: pslverr %0b, expected %0b", wdata, addr, error, write_error[0]));
        return;
      end
      if (normal_certain) begin
        cfg.variants.delete();
        foreach (kept[i]) cfg.add(kept[i]);
        cfg.open = 0;
      end

      // a write returns what a read just before it would have
      if (counter >= 0 && !error) begin
        int low;
        int high;
        wait_cycles(4);
        low  = low_start - count_base_high[counter];
        high = count_high(counter) - count_base_low[counter];
        if (low < 0) low = 0;
        if (normal_certain)
          check(int'(rdata) >= low && int'(rdata) <= high,
                $sformatf("APB write to counter %h returned %0d, expected the cleared count %0d..%0d",
                          addr, rdata, low, high));
        count_base_low[counter]  = low_start;
        count_base_high[counter] = count_high(counter);
      end else if (normal_certain) begin
        bit seen = 0;
        foreach (old_variants[i]) begin
          logic [31:0] v;
          void'(read_value(old_variants[i], addr, v));
          if (v == rdata) seen = 1;
        end
        check(seen, $sformatf("APB write %h to %h returned %h, not the content before the write", wdata, addr, rdata));
      end
    end else begin
      logic [31:0] expect_value;
      bit          expect_error = read_value(cfg.variants[0], addr, expect_value);
      check(error == expect_error, $sformatf("APB read of %h: pslverr %0b, expected %0b", addr, error, expect_error));
      if (expect_error) begin
        check(rdata == 0, $sformatf("APB read of unmapped %h returned %h, expected 0", addr, rdata));
      end else if (counter >= 0) begin
        int low;
        int high;
        wait_cycles(4);
        if (core_resets == resets_before) begin
          high_end = count_high(counter);
          low  = low_start - count_base_high[counter];
          high = high_end - count_base_low[counter];
          if (low < 0) low = 0;
          check(int'(rdata) >= low && int'(rdata) <= high,
                $sformatf("APB read of counter %h returned %0d, expected %0d..%0d", addr, rdata, low, high));
        end
      end else begin
        cfg_t kept[$];
        foreach (cfg.variants[i]) begin
          logic [31:0] v;
          void'(read_value(cfg.variants[i], addr, v));
          if (v == rdata) kept.push_back(cfg.variants[i]);
        end
        if (kept.size() == 0) begin
          logic [31:0] v;
          void'(read_value(cfg.variants[0], addr, v));
          fail($sformatf("APB read of %h returned %h, expected %h", addr, rdata, v));
          return;
        end
        if (!cfg.open || normal_certain) begin
          cfg.variants = kept;
          cfg.open = 0;
          cfg_open_until = 0;
        end
      end
    end
  endtask

  // Every access runs in this one process, so the access code is built once.
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  bit          request_at_edge;
  logic [31:0] result_rdata;
  bit          result_error;
  int          result_status;
  event        request_event;
  event        result_event;

  initial
    forever begin
      @(request_event);
      apb_check_access(request_write, request_addr, request_wdata, request_at_edge,
                       result_rdata, result_error, result_status);
      -> result_event;
    end

  task automatic apb_op(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input bit at_edge, output logic [31:0] rdata, output bit error, output int status);
    request_write   = write;
    request_addr    = addr;
    request_wdata   = wdata;
    request_at_edge = at_edge;
    -> request_event;
    @(result_event);
    rdata  = result_rdata;
    error  = result_error;
    status = result_status;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          status;
    apb_op(1'b1, addr, data, 1'b0, rdata, error, status);
  endtask

  task automatic reg_read(logic [11:0] addr);
    logic [31:0] rdata;
    bit          error;
    int          status;
    apb_op(1'b0, addr, '0, 1'b0, rdata, error, status);
  endtask

  task automatic reg_write_expect(logic [11:0] addr, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    bit          error;
    int          status;
    apb_op(1'b1, addr, data, 1'b0, rdata, error, status);
    check(status == 0 && error == expect_error,
          $sformatf("APB write %h to %h: pslverr %0b, expected %0b", data, addr, error, expect_error));
  endtask

  // counter must read exactly the model's count
  task automatic read_counter_exact(int r);
    logic [11:0] addr = r < 16 ? ADDR_COUNT + 12'(4 * r) : (r == 16 ? ADDR_ECC_COR : ADDR_ECC_UNC);
    logic [31:0] rdata;
    bit          error;
    int          status;
    int          expect_value;
    int          low;
    wait_cycles(8);
    check(count_low(r) == count_high(r), $sformatf("counter %0d read exactly while events are in flight", r));
    expect_value = count_low(r) - count_base_low[r];
    low          = count_low(r) - count_base_high[r];
    apb_op(1'b0, addr, '0, 1'b0, rdata, error, status);
    check(!error && int'(rdata) <= expect_value && int'(rdata) >= low,
          $sformatf("counter at %h reads %0d, expected %0d..%0d", addr, rdata, low, expect_value));
  endtask

  // ===========================================================================
  // Run helpers
  // ===========================================================================
  function automatic void tile_defaults();
    for (int c = 0; c < CLASSES; c++) begin
      inject_rate[c]   = 0;
      inject_budget[c] = 0;
      inject_dst[c]    = DST_ANY;
      eject_mode[c]    = READY_ALWAYS;
      eject_rate[c]    = 1000;
      eject_credit[c]  = 0;
      eject_period[c]  = 0;
    end
  endfunction

  function automatic void all_traffic(traffic_t t);
    for (int c = 0; c < CLASSES; c++)
      for (int d = 0; d < 2; d++) ring.traffic[c][d] = t;
  endfunction

  // random traffic in every class and direction
  function automatic traffic_t traffic_mixed(int stop_rate);
    traffic_t t = traffic_quiet();
    t.fill_stop    = stop_rate;
    t.fill_other   = 350;
    t.sink_other   = 700;
    t.bounce_low   = 0;
    t.bounce_high  = 7;
    t.mark         = 15;
    t.foreign_keep = 400;
    t.stale        = 5;
    return t;
  endfunction

  // first input cycle at least ahead cycles away whose slot has this phase
  function automatic int input_cycle_of_phase(int phase, int ahead);
    int x = cycle + ahead;
    while (((x + 1) % LAP_CYCLES) != phase) x++;
    return x;
  endfunction

  task automatic reset_start();
    rst_n   = 1'b0;
    presetn = 1'b0;
    rst_time.push_back(0.0);
    rst_value.push_back(1'b0);
    running = 1;
    wait_cycles(70);
    #(clear_of_edges(0.3));
    presetn = 1'b1;
    set_rst_n(1'b1);
    wait_cycles(60);
  endtask

  task automatic program_stop(int id, bit enable);
    reg_write_expect(ADDR_STOP_ID, 32'(id), 1'b0);
    if (enable) reg_write_expect(ADDR_CTRL, 32'd1, 1'b0);
  endtask

  // all flits for the stop sunk and taken, and every tile flit on the ring
  task automatic drain(int budget);
    int stable = 0;
    all_traffic(traffic_quiet());
    for (int c = 0; c < CLASSES; c++) begin
      inject_budget[c] = 0;
      inject_script[c].delete();
      eject_mode[c] = READY_ALWAYS;
    end
    for (int n = 0; n < budget && stable < 6; n++) begin
      bit busy = 0;
      @(posedge clk);
      for (int c = 0; c < CLASSES; c++)
        if (ring.count_for_stop(c) > 0 || model[c].eject_queue.size() > 0 || model[c].inject_queue.size() > 0
            || tile_inject_valid[c])
          busy = 1;
      stable = busy ? 0 : stable + 1;
    end
    if (stable < 6)
      for (int c = 0; c < CLASSES; c++)
        check(ring.count_for_stop(c) == 0 && model[c].eject_queue.size() == 0 && model[c].inject_queue.size() == 0,
              $sformatf("%s not drained after %0d cycles: %0d flits for the stop on the ring, %0d to eject, %0d to inject",
                        class_name(c), budget, ring.count_for_stop(c), model[c].eject_queue.size(),
                        model[c].inject_queue.size()));
  endtask

  task automatic wait_sinks(int c, int count, int budget, string what);
    for (int n = 0; n < budget && model[c].sink_count < count; n++) @(posedge clk);
    check(model[c].sink_count >= count,
          $sformatf("%s: %s, %0d of %0d sinks after %0d cycles", class_name(c), what, model[c].sink_count, count, budget));
  endtask

  // cycle of the first sink from a source after a cycle, or -1
  function automatic int sink_of(int c, int src, int after);
    foreach (model[c].sink_log[i])
      if (model[c].sink_log[i].src == src && model[c].sink_log[i].cycle > after) return model[c].sink_log[i].cycle;
    return -1;
  endfunction

  task automatic wait_sink_from(int c, int src, int after, int budget, string what, output int at);
    at = -1;
    for (int n = 0; n < budget && at < 0; n++) begin
      @(posedge clk);
      at = sink_of(c, src, after);
    end
    check(at >= 0, $sformatf("%s: %s, no sink from stop %0d within %0d cycles", class_name(c), what, src, budget));
  endtask

  // plain flits for the stop placed on consecutive slots of one direction
  task automatic place_plain(int c, int d, int count, int src, int first);
    for (int i = 0; i < count; i++)
      ring.push_action(first + i, c, d, ACTION_SET, ring.flit_for_stop(c, src, 0));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // workload: one sink and one injection per class and cycle
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    int  sink_start   [4];
    int  inject_start [4];
    int  window = 1000;
    real least  = 1.0e9;

    reset_start();
    program_stop(stop_id, 1'b1);

    // req and dat arrive clockwise, snp and rsp counterclockwise
    for (int c = 0; c < CLASSES; c++) begin
      int       deliver = (c == CLASS_REQ || c == CLASS_DAT) ? DIR_CW : DIR_CCW;
      traffic_t t = traffic_quiet();
      traffic_t o = traffic_quiet();
      t.fill_stop  = 1000;
      o.fill_other = 500;
      o.sink_other = 400;
      ring.traffic[c][deliver]     = t;
      ring.traffic[c][1 - deliver] = o;
      inject_rate[c]   = 1000;
      inject_budget[c] = -1;
      inject_dst[c]    = deliver == DIR_CW ? DST_CW : DST_CCW;
    end
    probe_dir = DIR_CCW;

    wait_cycles(250);
    for (int c = 0; c < CLASSES; c++) begin
      sink_start[c]   = model[c].sink_count;
      inject_start[c] = model[c].inject_count;
    end
    $display("FIGURE steady_start_ns %0d", int'($realtime));
    wait_cycles(window);
    $display("FIGURE steady_end_ns %0d", int'($realtime));

    for (int c = 0; c < CLASSES; c++) begin
      real sink_rate   = real'(model[c].sink_count - sink_start[c]) / real'(window);
      real inject_rate_seen = real'(model[c].inject_count - inject_start[c]) / real'(window);
      $display("class %s: %0.3f sunk and %0.3f injected per cycle", class_name(c), sink_rate, inject_rate_seen);
      if (sink_rate < least) least = sink_rate;
      if (inject_rate_seen < least) least = inject_rate_seen;
    end
    check(pass_probes > 0, "no passing flit was measured");
    $display("FIGURE flits_per_cycle %0.3f", least);
    $display("FIGURE pass_cycles %0d", pass_cycles_max);

    drain(800);
    for (int c = 0; c < CLASSES; c++) read_counter_exact(4 * c + COUNT_SINK);
  endtask

  // ---------------------------------------------------------------------------
  // collisions: both directions at once, sink and inject in one slot, marks
  // ---------------------------------------------------------------------------
  task automatic run_collisions();
    traffic_t t;

    reset_start();
    program_stop(stop_id, 1'b1);
    t = traffic_mixed(700);
    t.mark         = 40;
    t.foreign_keep = 700;
    all_traffic(t);
    for (int c = 0; c < CLASSES; c++) begin
      inject_rate[c]   = 500;
      inject_budget[c] = -1;
      inject_dst[c]    = DST_ANY;
      eject_mode[c]    = READY_RANDOM;
      eject_rate[c]    = 850;
    end
    wait_cycles(1300);
    drain(1500);

    for (int c = 0; c < CLASSES; c++) begin
      check(model[c].collisions > 0, $sformatf("%s: no cycle with flits for the stop in both directions", class_name(c)));
      check(model[c].same_slot > 0, $sformatf("%s: no sink and injection in one slot", class_name(c)));
      check(model[c].foreign_skips > 0, $sformatf("%s: no foreign-marked empty slot met the head", class_name(c)));
      $display("class %s: foreign-marked slots passed over %0d, stale marks cleared %0d",
               class_name(c), model[c].foreign_skips, model[c].stale_clears);
    end
    read_counter_exact(4 * CLASS_DAT + COUNT_BOUNCE);
    read_counter_exact(4 * CLASS_REQ + COUNT_SINK);
  endtask

  // ---------------------------------------------------------------------------
  // starvation: both directions starved at one held entry, fixed-phase frees
  // ---------------------------------------------------------------------------
  task automatic run_starvation();
    traffic_t t;
    int       first;
    int       at;
    int       start_rsp;
    int       start_snp;
    int       starved;

    reset_start();
    program_stop(stop_id, 1'b1);

    // held entry at one free: rsp holds clockwise, snp counterclockwise
    for (int c = CLASS_SNP; c <= CLASS_RSP; c++) begin
      ring.traffic[c][DIR_CW]  = traffic_frozen();
      ring.traffic[c][DIR_CCW] = traffic_frozen();
      eject_mode[c]   = READY_CREDIT;
      eject_credit[c] = 0;
    end
    first = cycle + 4;
    place_plain(CLASS_RSP, DIR_CW, QUEUE_DEPTH, 1, first);
    place_plain(CLASS_SNP, DIR_CCW, QUEUE_DEPTH, 1, first);
    wait_sinks(CLASS_RSP, QUEUE_DEPTH, 200, "fill");
    wait_sinks(CLASS_SNP, QUEUE_DEPTH, 200, "fill");

    start_rsp = input_cycle_of_phase(10, 4);
    ring.push_action(start_rsp, CLASS_RSP, DIR_CW,  ACTION_SET, ring.flit_for_stop(CLASS_RSP, 2, 7));
    ring.push_action(start_rsp, CLASS_RSP, DIR_CCW, ACTION_SET, ring.flit_for_stop(CLASS_RSP, 3, 7));
    start_snp = start_rsp + 1;
    ring.push_action(start_snp, CLASS_SNP, DIR_CCW, ACTION_SET, ring.flit_for_stop(CLASS_SNP, 2, 7));
    ring.push_action(start_snp + LAP_CYCLES, CLASS_SNP, DIR_CW, ACTION_SET, ring.flit_for_stop(CLASS_SNP, 3, 7));
    for (int i = 0; i < 6; i++) begin
      ring.push_action(start_rsp + 5 + i, CLASS_RSP, i % 2, ACTION_SET, ring.flit_for_stop(CLASS_RSP, 4, 0));
      ring.push_action(start_snp + 5 + i, CLASS_SNP, i % 2, ACTION_SET, ring.flit_for_stop(CLASS_SNP, 4, 0));
    end

    // one entry freed after the starved flits bounced
    while (cycle < start_rsp + 8) @(posedge clk);
    eject_credit[CLASS_RSP] = 1;
    while (cycle < start_snp + LAP_CYCLES + 8) @(posedge clk);
    eject_credit[CLASS_SNP] = 1;

    wait_sink_from(CLASS_RSP, 2, start_rsp, 120, "clockwise held flit at one free entry", at);
    check(sink_of(CLASS_RSP, 3, start_rsp) < 0 && sink_of(CLASS_RSP, 4, start_rsp) < 0,
          "rsp: another flit took the entry held for the clockwise slot");
    wait_sink_from(CLASS_SNP, 2, start_snp, 160, "counterclockwise held flit at one free entry", at);
    check(sink_of(CLASS_SNP, 3, start_snp) < 0 && sink_of(CLASS_SNP, 4, start_snp) < 0,
          "snp: another flit took the entry held for the counterclockwise slot");

    // the hold passes to the other starved flit
    eject_credit[CLASS_RSP] = 1;
    eject_credit[CLASS_SNP] = 1;
    wait_sink_from(CLASS_RSP, 3, start_rsp, 120, "second starved flit after the hold passed", at);
    check(sink_of(CLASS_RSP, 4, start_rsp) < 0, "rsp: a plain flit took the entry passed to a starved slot");
    wait_sink_from(CLASS_SNP, 3, start_snp, 120, "second starved flit after the hold passed", at);
    check(sink_of(CLASS_SNP, 4, start_snp) < 0, "snp: a plain flit took the entry passed to a starved slot");

    // dat: one source streams while the tile frees an entry every 4 cycles
    t = traffic_quiet();
    t.fill_stop = 1000;
    t.source    = 4;
    ring.traffic[CLASS_DAT][DIR_CW] = t;
    eject_mode[CLASS_DAT]   = READY_CREDIT;
    eject_credit[CLASS_DAT] = 0;
    wait_sinks(CLASS_DAT, DAT_RX_DEPTH, 400, "data buffer fill");
    wait_cycles(20);
    for (int round = 0; round < 4; round++) begin
      int placed = cycle + 4;
      starved = model[CLASS_DAT].starved_sinks;
      ring.push_action(placed, CLASS_DAT, DIR_CW, ACTION_SET, ring.flit_for_stop(CLASS_DAT, 4, 7));
      if (round == 0) begin
        wait_cycles(8);
        eject_mode[CLASS_DAT]   = READY_PERIOD;
        eject_period[CLASS_DAT] = 4;
      end
      for (int n = 0; n < 2 * LAP_CYCLES + 16 && model[CLASS_DAT].starved_sinks == starved; n++) @(posedge clk);
      check(model[CLASS_DAT].starved_sinks > starved,
            $sformatf("dat: starved flit placed in cycle %0d not sunk within two laps while the tile frees every 4 cycles", placed));
      wait_cycles(10);
    end
    drain(1200);
    for (int c = 0; c < CLASSES; c++) read_counter_exact(4 * c + COUNT_STARVE);
  endtask

  // ---------------------------------------------------------------------------
  // hold order: one source cannot keep the hold, no flit takes a held entry
  // ---------------------------------------------------------------------------
  task automatic run_hold_order();
    traffic_t t;
    int       first;
    int       start;
    int       hold;
    int       target;
    int       placed;
    int       at;

    reset_start();
    program_stop(stop_id, 1'b1);

    // req: source 2 fills every slot with starved flits, the tile takes one per 16 cycles
    t = traffic_quiet();
    t.fill_stop   = 1000;
    t.source      = 2;
    t.bounce_low  = 7;
    t.bounce_high = 7;
    ring.traffic[CLASS_REQ][DIR_CW]  = t;
    ring.traffic[CLASS_REQ][DIR_CCW] = t;
    eject_mode[CLASS_REQ]   = READY_CREDIT;
    eject_credit[CLASS_REQ] = 0;

    // rsp: exactly two free entries before a starved pair and plain followers
    ring.traffic[CLASS_RSP][DIR_CW]  = traffic_frozen();
    ring.traffic[CLASS_RSP][DIR_CCW] = traffic_frozen();
    ring.traffic[CLASS_SNP][DIR_CW]  = traffic_frozen();
    ring.traffic[CLASS_SNP][DIR_CCW] = traffic_frozen();
    for (int c = CLASS_SNP; c <= CLASS_RSP; c++) begin
      eject_mode[c]   = READY_CREDIT;
      eject_credit[c] = 0;
    end
    first = cycle + 4;
    place_plain(CLASS_RSP, DIR_CW, QUEUE_DEPTH - 2, 1, first);
    place_plain(CLASS_SNP, DIR_CCW, QUEUE_DEPTH - 2, 1, first);

    wait_sinks(CLASS_REQ, REQ_RX_DEPTH, 200, "request buffer fill");
    eject_mode[CLASS_REQ]   = READY_PERIOD;
    eject_period[CLASS_REQ] = 16;
    wait_sinks(CLASS_RSP, QUEUE_DEPTH - 2, 100, "fill to two free entries");
    wait_sinks(CLASS_SNP, QUEUE_DEPTH - 2, 100, "fill to two free entries");

    // rr prefers ccw on rsp (last sink cw) and cw on snp (last sink ccw)
    start = cycle + 4;
    for (int c = CLASS_SNP; c <= CLASS_RSP; c++) begin
      ring.push_action(start,     c, DIR_CW,  ACTION_SET, ring.flit_for_stop(c, 2, 7));
      ring.push_action(start,     c, DIR_CCW, ACTION_SET, ring.flit_for_stop(c, 3, 7));
      ring.push_action(start + 1, c, DIR_CW,  ACTION_SET, ring.flit_for_stop(c, 4, 0));
      ring.push_action(start + 1, c, DIR_CCW, ACTION_SET, ring.flit_for_stop(c, 5, 7));
      ring.push_action(start + 2, c, DIR_CW,  ACTION_SET, ring.flit_for_stop(c, 4, 0));
      ring.push_action(start + 2, c, DIR_CCW, ACTION_SET, ring.flit_for_stop(c, 4, 3));
    end
    wait_cycles(10);
    check(sink_of(CLASS_RSP, 3, start) > 0 && sink_of(CLASS_RSP, 2, start) < 0,
          "rsp: the round-robin choice between two starved flits at two free entries");
    check(sink_of(CLASS_SNP, 2, start) > 0 && sink_of(CLASS_SNP, 3, start) < 0,
          "snp: the round-robin choice between two starved flits at two free entries");
    for (int c = CLASS_SNP; c <= CLASS_RSP; c++)
      check(sink_of(c, 4, start) < 0 && sink_of(c, 5, start) < 0,
            $sformatf("%s: a flit took the entry held for the starved loser right after the hold was set", class_name(c)));

    // the held flit returns to its entry, then the hold passes on
    wait_sink_from(CLASS_RSP, 2, start, 70, "held starved flit", at);
    check(sink_of(CLASS_RSP, 4, start) < 0, "rsp: a plain flit took the held entry");
    wait_sink_from(CLASS_SNP, 3, start, 70, "held starved flit", at);
    check(sink_of(CLASS_SNP, 4, start) < 0, "snp: a plain flit took the held entry");
    eject_credit[CLASS_RSP] = 2;
    eject_credit[CLASS_SNP] = 2;
    wait_sink_from(CLASS_RSP, 5, start, 2 * LAP_CYCLES + 20, "starved flit that waited for the passed hold", at);
    wait_sink_from(CLASS_SNP, 5, start, 2 * LAP_CYCLES + 20, "starved flit that waited for the passed hold", at);

    // req: a starved flit from another source joins behind the hold
    wait_cycles(200);
    for (int n = 0; n < 200 && model[CLASS_REQ].hold_phase() < 0; n++) @(posedge clk);
    hold = model[CLASS_REQ].hold_phase();
    check(hold >= 0, "req: no hold while every slot carries a starved flit at a full buffer");
    target = (hold + 6) % SLOTS;
    placed = input_cycle_of_phase(target >> 1, 4);
    ring.push_action(placed, CLASS_REQ, target & 1, ACTION_SET, ring.flit_for_stop(CLASS_REQ, 9, 7));
    wait_sink_from(CLASS_REQ, 9, placed, 14 * LAP_CYCLES, "starved flit of a second source against a streaming source", at);
    $display("req: starved flit of the second source sank %0d cycles after it joined", at - placed);

    drain(1200);
    hold_sweep();
    drain(1500);
    for (int c = 0; c < CLASSES; c++) read_counter_exact(4 * c + COUNT_SINK);
  endtask

  // starved flit on one slot index of every class
  task automatic place_starved(int index, int src, output int placed);
    placed = input_cycle_of_phase(index >> 1, 4);
    for (int c = 0; c < CLASSES; c++)
      ring.push_action(placed, c, index & 1, ACTION_SET, ring.flit_for_stop(c, src, 7));
  endtask

  // The search for the next held slot works in six groups of 16 slot indices.
  // Each round waits on one bit position in every other group, so over all
  // rounds the hold passes into every index from another group, once through
  // the wrap. Targets sit 16 phases apart, which leaves the tile time to free
  // the next entry before the next target arrives.
  task automatic hold_sweep();
    int first = cycle + 4;
    int fill [4];

    for (int c = 0; c < CLASSES; c++) begin
      ring.traffic[c][DIR_CW]  = traffic_frozen();
      ring.traffic[c][DIR_CCW] = traffic_frozen();
      eject_mode[c]   = READY_CREDIT;
      eject_credit[c] = 0;
      fill[c] = model[c].sink_count + class_depth(c);
      place_plain(c, DIR_CW, class_depth(c), 1, first);
    end
    for (int c = 0; c < CLASSES; c++) wait_sinks(c, fill[c], class_depth(c) + 100, "buffer fill before the hold sweep");

    for (int round = 0; round < 32; round++) begin
      int position = round >> 1;
      int parity   = round & 1;
      int placed;
      int last_placed;
      int targets = 0;
      int goal [4];
      int seen [4];
      bit done;

      // the starter takes the hold, 12 phases ahead of the first target
      place_starved((16 * parity + position + 8) % SLOTS, 2, placed);
      while (cycle < placed + 4) @(posedge clk);
      for (int c = 0; c < CLASSES; c++)
        check(model[c].hold_phase() >= 0, $sformatf("%s: starved flit at a full buffer set no hold", class_name(c)));

      // A plain flit 4 phases ahead of each target finds the entry held for
      // the target, so a hold that went missing shows as well.
      last_placed = cycle;
      for (int g = parity; g < SLOTS / 16; g += 2) begin
        int index = 16 * g + position;
        place_starved(index, 3 + g, placed);
        if (placed > last_placed) last_placed = placed;
        placed = input_cycle_of_phase(((index + SLOTS - 8) % SLOTS) >> 1, 4);
        for (int c = 0; c < CLASSES; c++)
          ring.push_action(placed, c, index & 1, ACTION_SET, ring.flit_for_stop(c, 10 + g, 0));
        if (placed > last_placed) last_placed = placed;
        targets += 2;
      end
      while (cycle < last_placed + 4) @(posedge clk);

      // one entry freed per sink, so only the held slot finds room
      for (int c = 0; c < CLASSES; c++) begin
        seen[c] = model[c].sink_count;
        goal[c] = seen[c] + targets + 1;
        eject_credit[c] = 1;
      end
      done = 0;
      for (int n = 0; n < 6 * LAP_CYCLES && !done; n++) begin
        @(posedge clk);
        done = 1;
        for (int c = 0; c < CLASSES; c++) begin
          if (model[c].sink_count > seen[c] && model[c].sink_count < goal[c]) eject_credit[c] = 1;
          seen[c] = model[c].sink_count;
          if (seen[c] < goal[c]) done = 0;
        end
      end
      for (int c = 0; c < CLASSES; c++)
        check(model[c].sink_count == goal[c],
              $sformatf("%s: hold sweep round %0d sank %0d of %0d flits", class_name(c), round,
                        model[c].sink_count - goal[c] + targets + 1, targets + 1));
    end
  endtask

  // reservation statistics of one class, by field
  localparam int STAT_MADE  = 0;
  localparam int STAT_KEPT  = 1;
  localparam int STAT_USED  = 2;
  localparam int STAT_STALE = 3;

  function automatic int reserve_stat(int c, int field);
    case (field)
      STAT_MADE: return model[c].reservations;
      STAT_KEPT: return model[c].reservation_kept;
      STAT_USED: return model[c].reservation_injects;
      default:   return model[c].stale_clears;
    endcase
  endfunction

  function automatic void snapshot(output int counts [4], input int field);
    for (int c = 0; c < CLASSES; c++) counts[c] = reserve_stat(c, field);
  endfunction

  function automatic bit all_above(int counts [4], int field);
    for (int c = 0; c < CLASSES; c++)
      if (reserve_stat(c, field) <= counts[c]) return 0;
    return 1;
  endfunction

  task automatic wait_all_above(int counts [4], int field, int budget, string what, string direction);
    for (int n = 0; n < budget && !all_above(counts, field); n++) @(posedge clk);
    for (int c = 0; c < CLASSES; c++)
      check(reserve_stat(c, field) > counts[c], $sformatf("%s %s: %s", class_name(c), direction, what));
  endtask

  function automatic void own_marks(int d, int policy);
    for (int c = 0; c < CLASSES; c++) begin
      ring.traffic[c][d].own_mark_policy = policy;
      ring.traffic[c][d].own_mark_count  = 1;
    end
  endfunction

  // every class reserves in one direction: kept, used, lost and made again
  task automatic reserve_round(int d);
    traffic_t t = traffic_quiet();
    string    direction = d == DIR_CW ? "clockwise" : "counterclockwise";
    int       dst = d == DIR_CW ? (stop_id + 3) % STOPS : (stop_id + STOPS - 3) % STOPS;
    int       made [4];
    int       kept [4];
    int       used [4];
    int       stale [4];

    // full ring in direction d that no other stop empties
    t.fill_other = 1000;
    t.sink_other = 0;
    for (int c = 0; c < CLASSES; c++) begin
      ring.traffic[c][d]     = t;
      ring.traffic[c][1 - d] = traffic_quiet();
      reg_write(ADDR_WAIT + 12'(4 * c), 32'd3);
    end
    wait_cycles(LAP_CYCLES + 4);

    // reserved slot comes back full and stays marked
    snapshot(made, STAT_MADE);
    snapshot(kept, STAT_KEPT);
    for (int c = 0; c < CLASSES; c++) inject_script[c].push_back(ring.tile_flit(c, dst));
    wait_all_above(made, STAT_MADE, LAP_CYCLES, "no reservation on a full ring", direction);
    wait_all_above(kept, STAT_KEPT, 2 * LAP_CYCLES, "reserved slot not kept while it came back full", direction);

    // then comes back empty and takes the head
    snapshot(used, STAT_USED);
    own_marks(d, OWN_MARK_EMPTY);
    wait_all_above(used, STAT_USED, 2 * LAP_CYCLES, "head did not use its reserved slot", direction);

    // a second reservation loses its mark, a new one is made and used
    snapshot(made, STAT_MADE);
    for (int c = 0; c < CLASSES; c++) inject_script[c].push_back(ring.tile_flit(c, dst));
    wait_all_above(made, STAT_MADE, LAP_CYCLES, "no second reservation", direction);
    snapshot(made, STAT_MADE);
    own_marks(d, OWN_MARK_LOSE);
    wait_all_above(made, STAT_MADE, 2 * LAP_CYCLES, "no new reservation after the mark was lost", direction);
    snapshot(used, STAT_USED);
    own_marks(d, OWN_MARK_EMPTY);
    wait_all_above(used, STAT_USED, 2 * LAP_CYCLES, "head did not use the reservation made after a lost mark", direction);

    // stale own marks on full slots, no reservation outstanding
    snapshot(stale, STAT_STALE);
    for (int c = 0; c < CLASSES; c++) ring.traffic[c][d].stale = 150;
    wait_all_above(stale, STAT_STALE, 2 * LAP_CYCLES, "no stale own mark cleared", direction);
    for (int c = 0; c < CLASSES; c++) ring.traffic[c][d] = traffic_quiet();
    wait_cycles(LAP_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // lost slots: a hold and a reservation whose slot was emptied elsewhere
  // ---------------------------------------------------------------------------
  task automatic run_lost_slots();
    traffic_t t;
    int       first;
    int       start;
    int       at;
    int       reservations;
    int       injects;

    reset_start();
    program_stop(stop_id, 1'b1);
    reg_write(ADDR_WAIT + 4 * CLASS_DAT, 32'd8);
    reg_write(ADDR_WAIT + 4 * CLASS_RSP, 32'd255);
    reg_write(ADDR_WAIT + 4 * CLASS_REQ, 32'd0);

    // snp loses the held flit, rsp finds a flit for another stop in the held slot
    for (int c = CLASS_SNP; c <= CLASS_RSP; c++) begin
      ring.traffic[c][DIR_CW]  = traffic_frozen();
      ring.traffic[c][DIR_CCW] = traffic_frozen();
      eject_mode[c]   = READY_CREDIT;
      eject_credit[c] = 0;
    end
    first = cycle + 4;
    place_plain(CLASS_SNP, DIR_CW, QUEUE_DEPTH, 1, first);
    place_plain(CLASS_RSP, DIR_CW, QUEUE_DEPTH, 1, first);
    wait_sinks(CLASS_SNP, QUEUE_DEPTH, 100, "fill");
    wait_sinks(CLASS_RSP, QUEUE_DEPTH, 100, "fill");
    start = cycle + 4;
    for (int c = CLASS_SNP; c <= CLASS_RSP; c++) begin
      ring.push_action(start, c, DIR_CW, ACTION_SET, ring.flit_for_stop(c, 2, 7));
      for (int i = 3; i < 47; i += 3)
        ring.push_action(start + i, c, DIR_CCW, ACTION_SET, ring.flit_for_stop(c, 4, 0));
    end
    ring.push_action(start + LAP_CYCLES, CLASS_SNP, DIR_CW, ACTION_DROP, '0);
    ring.push_action(start + LAP_CYCLES, CLASS_RSP, DIR_CW, ACTION_SET,
                     ring.new_flit(CLASS_RSP, 5, (stop_id + 9) % STOPS, 0));
    wait_cycles(10);
    eject_credit[CLASS_SNP] = 1;
    eject_credit[CLASS_RSP] = 1;
    for (int c = CLASS_SNP; c <= CLASS_RSP; c++) begin
      wait_sink_from(c, 4, start, 2 * LAP_CYCLES + 10, "plain flit after the hold of a lost slot was released", at);
      check(at > start + LAP_CYCLES,
            $sformatf("%s: a plain flit sank in cycle %0d while the lost slot was still held", class_name(c), at));
      $display("class %s: hold released, plain flit sank %0d cycles after the last bounce", class_name(c),
               at - start - 1);
    end

    // dat: the first mark is lost, the second slot comes back empty
    t = traffic_quiet();
    t.fill_other = 1000;
    t.sink_other = 0;
    ring.traffic[CLASS_DAT][DIR_CW] = t;
    ring.traffic[CLASS_RSP][DIR_CW] = t;
    ring.traffic[CLASS_DAT][DIR_CW].own_mark_policy = OWN_MARK_LOSE;
    ring.traffic[CLASS_DAT][DIR_CW].own_mark_count  = 1;
    wait_cycles(LAP_CYCLES + 4);
    reservations = model[CLASS_DAT].reservations;
    injects      = model[CLASS_DAT].inject_count;
    inject_script[CLASS_DAT].push_back(ring.tile_flit(CLASS_DAT, (stop_id + 3) % STOPS));
    inject_script[CLASS_RSP].push_back(ring.tile_flit(CLASS_RSP, (stop_id + 3) % STOPS));
    for (int n = 0; n < 4 * LAP_CYCLES && model[CLASS_DAT].reservations < reservations + 2; n++) @(posedge clk);
    check(model[CLASS_DAT].reservations >= reservations + 2,
          "dat: no new reservation after the first mark was lost");
    ring.traffic[CLASS_DAT][DIR_CW].own_mark_policy = OWN_MARK_EMPTY;
    ring.traffic[CLASS_DAT][DIR_CW].own_mark_count  = 1;
    for (int n = 0; n < 2 * LAP_CYCLES + 10 && model[CLASS_DAT].inject_count == injects; n++) @(posedge clk);
    check(model[CLASS_DAT].inject_count > injects && model[CLASS_DAT].reservation_injects > 0,
          "dat: the head did not use its reserved slot when it came back empty");

    // dat: the marked slot is emptied and unmarked elsewhere, and not refilled
    ring.traffic[CLASS_DAT][DIR_CW].fill_other      = 0;
    ring.traffic[CLASS_DAT][DIR_CW].own_mark_policy = OWN_MARK_DROP;
    ring.traffic[CLASS_DAT][DIR_CW].own_mark_count  = 1;
    reservations = model[CLASS_DAT].reservations;
    injects      = model[CLASS_DAT].inject_count;
    inject_script[CLASS_DAT].push_back(ring.tile_flit(CLASS_DAT, (stop_id + 5) % STOPS));
    for (int n = 0; n < 4 * LAP_CYCLES && model[CLASS_DAT].inject_count == injects; n++) @(posedge clk);
    check(model[CLASS_DAT].reservations > reservations && model[CLASS_DAT].inject_count > injects,
          "dat: head not injected after its marked slot was dropped");

    // rsp with the limit at 255 never reserves
    while (cycle < start + 400) @(posedge clk);
    check(model[CLASS_RSP].reservations == 0, "rsp: reservation made with WAIT_LIMIT at 255");
    check(model[CLASS_RSP].inject_queue.size() == 1, "rsp: head left a ring with no empty slot");

    // req: a reservation waits two laps behind foreign marks, then ends disabled
    t = traffic_quiet();
    t.fill_other = 1000;
    t.sink_other = 0;
    t.mark       = 300;
    ring.traffic[CLASS_REQ][DIR_CW] = t;
    reg_write(ADDR_WAIT + 4 * CLASS_REQ, 32'd4);
    wait_cycles(LAP_CYCLES + 4);
    ring.traffic[CLASS_REQ][DIR_CW].mark = 0;
    reservations = model[CLASS_REQ].reservations;
    inject_script[CLASS_REQ].push_back(ring.tile_flit(CLASS_REQ, (stop_id + 2) % STOPS));
    for (int n = 0; n < 2 * LAP_CYCLES && model[CLASS_REQ].reservations == reservations; n++) @(posedge clk);
    check(model[CLASS_REQ].reservations > reservations, "req: no reservation on a full ring");
    ring.traffic[CLASS_REQ][DIR_CW].stale = 20;
    wait_cycles(2 * LAP_CYCLES + 8);
    ring.traffic[CLASS_REQ][DIR_CW].stale = 0;
    check(model[CLASS_REQ].reservation_kept >= 2, "req: reserved slot did not come back full and stay marked");
    reg_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    ring.traffic[CLASS_REQ][DIR_CW].own_mark_policy = OWN_MARK_EMPTY;
    ring.traffic[CLASS_REQ][DIR_CW].own_mark_count  = 1;
    for (int n = 0; n < 2 * LAP_CYCLES && model[CLASS_REQ].reservation_cleared == 0; n++) @(posedge clk);
    check(model[CLASS_REQ].reservation_cleared > 0, "req: reservation of a disabled stop did not end at its empty slot");
    reservations = model[CLASS_REQ].reservations;
    reg_write_expect(ADDR_CTRL, 32'h1, 1'b0);
    for (int n = 0; n < 2 * LAP_CYCLES && model[CLASS_REQ].reservations == reservations; n++) @(posedge clk);
    check(model[CLASS_REQ].reservations > reservations, "req: no new reservation after the stop was enabled again");
    ring.traffic[CLASS_REQ][DIR_CW] = traffic_quiet();
    reg_write(ADDR_WAIT + 4 * CLASS_REQ, 32'd0);

    // req reserves at once and other stops leave stale own marks
    t = traffic_mixed(200);
    t.stale = 80;
    ring.traffic[CLASS_REQ][DIR_CW]  = t;
    ring.traffic[CLASS_REQ][DIR_CCW] = t;
    inject_rate[CLASS_REQ]   = 700;
    inject_budget[CLASS_REQ] = 150;
    wait_cycles(300);
    check(model[CLASS_REQ].stale_clears > 0, "req: no stale own mark was met");
    check(model[CLASS_REQ].reservations > 0, "req: no reservation at WAIT_LIMIT 0");
    $display("req: %0d stale marks cleared, %0d reservations", model[CLASS_REQ].stale_clears, model[CLASS_REQ].reservations);
    drain(1500);

    reserve_round(DIR_CW);
    reserve_round(DIR_CCW);
    drain(1500);
    read_counter_exact(4 * CLASS_SNP + COUNT_STARVE);
  endtask

  // ---------------------------------------------------------------------------
  // ecc: every bit position of every word, single and double errors
  // ---------------------------------------------------------------------------
  function automatic int ecc_bit(int word, int position);
    return position < 64 ? 32 + 64 * word + position : 288 + 8 * word + position - 64;
  endfunction

  task automatic run_ecc();
    traffic_t t;
    slot_t    error_mask;

    reset_start();
    program_stop(stop_id, 1'b1);

    // single errors, every position of every word
    for (int i = 0; i < 72; i++) begin
      error_mask = '0;
      for (int w = 0; w < DAT_WORDS; w++) error_mask[ecc_bit(w, (i + 18 * w) % 72)] = 1'b1;
      ring.error_masks.push_back(error_mask);
    end

    // double errors: two data bits, data and check bit, two check bits
    for (int i = 0; i < 24; i++) begin
      error_mask = '0;
      for (int w = 0; w < DAT_WORDS; w++) begin
        int a = (i * 7 + w * 13) % 64;
        int b = (a + 1 + i) % 64;
        case ((i + w) % 4)
          0: ;
          1: begin error_mask[ecc_bit(w, a)] = 1'b1; error_mask[ecc_bit(w, b)] = 1'b1; end
          2: begin error_mask[ecc_bit(w, a)] = 1'b1; error_mask[ecc_bit(w, 64 + (i % 8))] = 1'b1; end
          default: begin
            error_mask[ecc_bit(w, 64 + (i % 8))]       = 1'b1;
            error_mask[ecc_bit(w, 64 + ((i + 3) % 8))] = 1'b1;
          end
        endcase
      end
      ring.error_masks.push_back(error_mask);
      ring.error_masks.push_back('0);
    end

    // every syndrome in every word, from check byte errors alone
    for (int i = 0; i < 256; i++) begin
      error_mask = '0;
      for (int w = 0; w < DAT_WORDS; w++) begin
        logic [7:0] syndrome = 8'(i + 67 * w);
        for (int j = 0; j < 8; j++) error_mask[ecc_bit(w, 64 + j)] = syndrome[j];
      end
      ring.error_masks.push_back(error_mask);
    end

    t = traffic_quiet();
    t.fill_stop = 600;
    ring.traffic[CLASS_DAT][DIR_CW]  = t;
    t.fill_stop = 150;
    ring.traffic[CLASS_DAT][DIR_CCW] = t;
    inject_rate[CLASS_DAT]   = 300;
    inject_budget[CLASS_DAT] = 200;
    eject_mode[CLASS_DAT]    = READY_RANDOM;
    eject_rate[CLASS_DAT]    = 700;

    wait_cycles(60);
    reg_read(ADDR_ECC_COR);
    reg_read(ADDR_ECC_UNC);
    for (int n = 0; n < 1500 && ring.error_masks.size() > 0; n++) @(posedge clk);
    check(ring.error_masks.size() == 0, "ecc: error patterns not all sent");
    drain(800);
    read_counter_exact(16);
    read_counter_exact(17);
    check(model[CLASS_DAT].ecc_corrected_ejected >= 288, "ecc: fewer corrected words than single errors sent");
    check(model[CLASS_DAT].ecc_uncorrectable_ejected >= 60, "ecc: fewer uncorrectable words than double errors sent");
    reg_write(ADDR_ECC_COR, 32'd0);
    reg_write(ADDR_ECC_UNC, 32'd1);
    read_counter_exact(16);
    read_counter_exact(17);
  endtask

  // ---------------------------------------------------------------------------
  // apb: every register, reset values, errors, counters while counting
  // ---------------------------------------------------------------------------
  // traffic that moves every counter, errors and drops included
  task automatic apb_counter_traffic(int cycles);
    slot_t error_mask;
    for (int i = 0; i < 6; i++) begin
      error_mask = '0;
      error_mask[ecc_bit(i % 4, 7 * i)]       = 1'b1;
      error_mask[ecc_bit((i + 1) % 4, i)]     = 1'b1;
      error_mask[ecc_bit((i + 1) % 4, 9 + i)] = 1'b1;
      ring.error_masks.push_back(error_mask);
    end
    all_traffic(traffic_mixed(350));
    for (int c = 0; c < CLASSES; c++) begin
      inject_rate[c]   = 500;
      inject_budget[c] = -1;
      inject_dst[c]    = DST_DROP;
      eject_mode[c]    = READY_RANDOM;
      eject_rate[c]    = c == CLASS_DAT ? 20 : 150;
    end
    wait_cycles(cycles);
  endtask

  task automatic counter_clear(int r);
    check(count_low(r) - count_base_low[r] > 0, $sformatf("counter %0d has counted nothing before its clear", r));
    reg_write(r < 16 ? ADDR_COUNT + 12'(4 * r) : (r == 16 ? ADDR_ECC_COR : ADDR_ECC_UNC), 32'hFFFF_FFFF);
  endtask

  task automatic run_apb();
    logic [11:0] unmapped [6] = '{12'h00C, 12'h020, 12'h0FC, 12'h148, 12'h200, 12'hFFC};

    reset_start();

    // reset values
    reg_read(ADDR_CTRL);
    reg_read(ADDR_STOP_ID);
    reg_read(ADDR_STATUS);
    for (int c = 0; c < CLASSES; c++) reg_read(ADDR_WAIT + 12'(4 * c));
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_REQ + COUNT_SINK)));
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_DAT + COUNT_DROP)));
    reg_read(ADDR_ECC_COR);
    reg_read(ADDR_ECC_UNC);

    // unmapped addresses and read-only status
    foreach (unmapped[i]) reg_read(unmapped[i]);
    reg_write_expect(12'h020, 32'hFFFF_FFFF, 1'b1);
    reg_write_expect(12'h148, 32'h1, 1'b1);
    reg_write_expect(ADDR_STATUS, 32'h3, 1'b1);
    reg_read(ADDR_STATUS);

    // enable before STOP_ID, out-of-range STOP_ID, rewrite before enable
    reg_write_expect(ADDR_CTRL, 32'h1, 1'b1);
    reg_read(ADDR_CTRL);
    reg_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    reg_write_expect(ADDR_STOP_ID, 32'd24, 1'b1);
    reg_write_expect(ADDR_STOP_ID, 32'd31, 1'b1);
    reg_read(ADDR_STATUS);
    reg_write_expect(ADDR_STOP_ID, 32'((stop_id + 1) % STOPS), 1'b0);
    reg_read(ADDR_STOP_ID);
    reg_read(ADDR_STATUS);
    reg_write_expect(ADDR_STOP_ID, 32'(stop_id), 1'b0);
    reg_read(ADDR_STOP_ID);

    // byte offset ignored, unused bits read zero
    reg_write(ADDR_WAIT + 12'h5, 32'hFFFF_FF21);
    reg_read(ADDR_WAIT + 12'h6);
    reg_write(ADDR_WAIT + 12'hF, 32'h0000_1230);
    reg_read(ADDR_WAIT + 12'hC);
    reg_write_expect(ADDR_CTRL + 12'h3, 32'hFFFF_FFFF, 1'b0);
    reg_read(ADDR_CTRL);
    reg_read(ADDR_STATUS);
    reg_write_expect(ADDR_STOP_ID, 32'((stop_id + 2) % STOPS), 1'b1);
    reg_read(ADDR_STOP_ID);

    // counters read and cleared while counting
    apb_counter_traffic(250);
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_REQ + COUNT_SINK)));
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_SNP + COUNT_BOUNCE)));
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_RSP + COUNT_STARVE)));
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_DAT + COUNT_DROP)));
    reg_read(ADDR_ECC_COR);
    reg_write(ADDR_COUNT + 12'(4 * (4 * CLASS_REQ + COUNT_SINK)), 32'h0);
    reg_write(ADDR_COUNT + 12'(4 * (4 * CLASS_DAT + COUNT_BOUNCE)), 32'h5);
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_REQ + COUNT_SINK)));
    reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_DAT + COUNT_BOUNCE)));

    // disable keeps the identity locked
    reg_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    reg_read(ADDR_STATUS);
    reg_write_expect(ADDR_STOP_ID, 32'((stop_id + 3) % STOPS), 1'b1);
    reg_write_expect(ADDR_CTRL, 32'h1, 1'b0);

    // For each index bit, the counters with the bit clear and then those with
    // it set are cleared at rest, and every counter is read after each half.
    // Any two counters differ in some bit, so a clear that reaches another
    // counter, or misses its own, shows in one of the reads.
    for (int b = 0; b < 5; b++)
      for (int half = 0; half < 2; half++) begin
        apb_counter_traffic(300);
        drain(1500);
        for (int r = 0; r < COUNTERS; r++)
          if (((r >> b) & 1) == half) counter_clear(r);
        for (int r = 0; r < COUNTERS; r++) begin
          if (((r >> b) & 1) != half)
            check(count_low(r) - count_base_low[r] > 0, $sformatf("counter %0d has counted nothing since its clear", r));
          read_counter_exact(r);
        end
      end
  endtask

  // ---------------------------------------------------------------------------
  // enable: cleared in mid-traffic, late STOP_ID, out-of-range destinations
  // ---------------------------------------------------------------------------
  task automatic run_enable();
    int sinks_before [4];
    int injects_before [4];

    reset_start();
    reg_write_expect(ADDR_CTRL, 32'h1, 1'b1);
    reg_read(ADDR_CTRL);
    reg_read(ADDR_STATUS);
    program_stop(stop_id, 1'b1);

    all_traffic(traffic_mixed(300));
    for (int c = 0; c < CLASSES; c++) begin
      inject_rate[c]   = 500;
      inject_budget[c] = -1;
      inject_dst[c]    = DST_DROP;
      eject_mode[c]    = READY_RANDOM;
      eject_rate[c]    = 800;
    end
    wait_cycles(300);

    reg_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    for (int c = 0; c < CLASSES; c++) begin
      sinks_before[c]   = model[c].sink_count;
      injects_before[c] = model[c].inject_count;
    end
    wait_cycles(400);
    for (int c = 0; c < CLASSES; c++) begin
      check(model[c].sink_count - sinks_before[c] > 20,
            $sformatf("%s: flits for the stop stopped sinking while disabled", class_name(c)));
      check(model[c].inject_count == injects_before[c],
            $sformatf("%s: injection while disabled", class_name(c)));
    end
    reg_write_expect(ADDR_STOP_ID, 32'((stop_id + 1) % STOPS), 1'b1);
    reg_read(ADDR_STOP_ID);
    reg_read(ADDR_STATUS);
    reg_write_expect(ADDR_CTRL, 32'h1, 1'b0);
    wait_cycles(300);

    drain(1500);
    for (int c = 0; c < CLASSES; c++) begin
      check(model[c].drop_accepted > 0, $sformatf("%s: no out-of-range destination sent", class_name(c)));
      read_counter_exact(4 * c + COUNT_DROP);
    end
  endtask

  // ---------------------------------------------------------------------------
  // core reset: mid-traffic, minimum length, across an APB transfer
  // ---------------------------------------------------------------------------
  task automatic core_reset_pulse(real length_ns);
    set_rst_n(1'b0);
    #(clear_of_edges(length_ns));
    set_rst_n(1'b1);
  endtask

  task automatic check_ready_after_reset(int resets_before);
    while (core_resets == resets_before || !rst_n || reset_history[(cycle - 1) & 7]) @(posedge clk);
    wait_cycles(8);
    for (int c = 0; c < CLASSES; c++)
        check(ready_rise[c] == reset_end_cycle,
              $sformatf("%s: tile inject ready first set %0d cycles after the core reset ended, expected in the first cycle",
                        class_name(c), ready_rise[c] - reset_end_cycle));
  endtask

  task automatic run_reset_core();
    real minimum = 64.0 * period_ns > 40.0 ? 64.0 * period_ns : 40.0;
    int  resets;

    reset_start();
    program_stop(stop_id, 1'b1);
    all_traffic(traffic_mixed(300));
    for (int c = 0; c < CLASSES; c++) begin
      inject_rate[c]   = 400;
      inject_budget[c] = -1;
      eject_mode[c]    = READY_RANDOM;
      eject_rate[c]    = 800;
    end
    wait_cycles(200);

    // alone, in mid-traffic, with an access outstanding and tile valid held
    resets = core_resets;
    fork
      reg_read(ADDR_COUNT);
      begin
        @(posedge pclk);
        #(clear_of_edges(13.7));
        core_reset_pulse(minimum + 0.01);
      end
    join
    check_ready_after_reset(resets);

    // an access in the first APB cycle after the core reset ends
    reg_read(ADDR_STATUS);
    wait_cycles(40);
    reg_read(ADDR_STATUS);
    program_stop(stop_id, 1'b1);
    wait_cycles(150);

    // reset asserted in each cycle of an APB transfer, at varying phases
    for (int k = 0; k < 7; k++) begin
      logic [11:0] addr = ADDR_WAIT + 12'(4 * (k % 4));
      resets = core_resets;
      fork
        reg_write(addr, 32'h11 + k);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(clear_of_edges(0.4 + 1.13 * k));
          core_reset_pulse(minimum + 0.01);
        end
      join
      check_ready_after_reset(resets);
      reg_read(addr);
      wait_cycles(30);
      reg_read(addr);
      reg_read(ADDR_STATUS);
    end
    program_stop(stop_id, 1'b1);
    wait_cycles(150);

    // test_mode keeps the core out of reset
    @(posedge clk);
    test_mode <= 1'b1;
    wait_cycles(4);
    #(clear_of_edges(0.3));
    core_reset_pulse(100.0);
    wait_cycles(10);
    @(posedge clk);
    test_mode <= 1'b0;
    reg_read(ADDR_STATUS);
    reg_read(ADDR_STOP_ID);
    check(cfg.first().id_valid, "core state reset while test_mode was set");

    drain(1500);
    for (int c = 0; c < CLASSES; c++) read_counter_exact(4 * c + COUNT_SINK);
  endtask

  // ---------------------------------------------------------------------------
  // APB reset: alone, across an APB transfer, together with the core reset
  // ---------------------------------------------------------------------------
  task automatic apb_reset_pulse(real length_ns);
    presetn = 1'b0;
    #(clear_of_edges(length_ns));
    presetn = 1'b1;
  endtask

  task automatic access_after_apb_reset(logic [11:0] addr);
    logic [31:0] rdata;
    bit          error;
    int          status;
    @(apb_released);
    apb_op(1'b0, addr, '0, 1'b1, rdata, error, status);
    check(status == 0, "APB reset seen again in the first access after it ended");
  endtask

  task automatic release_bus();
    @(posedge pclk);
    apb_idle_after_edge();
  endtask

  task automatic run_reset_apb();
    real apb_minimum  = 40.0 > 8.0 * period_ns ? 40.0 : 8.0 * period_ns;
    real core_minimum = 64.0 * period_ns > 40.0 ? 64.0 * period_ns : 40.0;
    int  resets;

    reset_start();
    program_stop(stop_id, 1'b1);
    all_traffic(traffic_mixed(300));
    for (int c = 0; c < CLASSES; c++) begin
      inject_rate[c]   = 400;
      inject_budget[c] = -1;
      eject_mode[c]    = READY_RANDOM;
      eject_rate[c]    = 800;
    end
    wait_cycles(150);

    // alone, in mid-traffic, with an access outstanding
    fork
      reg_read(ADDR_COUNT + 12'h4);
      begin
        @(posedge pclk);
        #(clear_of_edges(12.3));
        apb_reset_pulse(apb_minimum + 0.01);
      end
    join
    release_bus();
    access_after_apb_reset(ADDR_STOP_ID);
    reg_read(ADDR_STATUS);
    reg_read(ADDR_COUNT);

    // asserted in each cycle of a transfer, at varying phases
    for (int k = 0; k < 7; k++) begin
      logic [11:0] addr = ADDR_WAIT + 12'(4 * (k % 4));
      fork
        reg_write(addr, 32'h21 + k);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(clear_of_edges(0.7 + 1.29 * k));
          apb_reset_pulse(apb_minimum + 0.01);
        end
      join
      release_bus();
      access_after_apb_reset(addr);
      reg_read(ADDR_COUNT + 12'(4 * (4 * CLASS_SNP + COUNT_SINK)));
    end

    // both resets together at their minimum lengths
    for (int k = 0; k < 3; k++) begin
      resets = core_resets;
      fork
        reg_write(ADDR_WAIT + 12'(4 * k), 32'h31 + k);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(clear_of_edges(2.1 + 3.3 * k));
          fork
            apb_reset_pulse(apb_minimum + 0.01);
            begin
              #(clear_of_edges(0.17 * k));
              core_reset_pulse(core_minimum + 0.01);
            end
          join
        end
      join
      release_bus();
      access_after_apb_reset(ADDR_STATUS);
      check_ready_after_reset(resets);
      wait_cycles(50);
      reg_read(ADDR_WAIT + 12'(4 * k));
      reg_read(ADDR_STATUS);
      program_stop(stop_id, 1'b1);
      wait_cycles(100);
    end

    drain(1500);
    for (int c = 0; c < CLASSES; c++) read_counter_exact(4 * c + COUNT_SINK);
  endtask

  // ---------------------------------------------------------------------------
  // mixed: random traffic, stalls, marks, losses and limits
  // ---------------------------------------------------------------------------
  task automatic run_mixed();
    traffic_t t;

    reset_start();
    program_stop(stop_id, 1'b1);
    for (int c = 0; c < CLASSES; c++) reg_write(ADDR_WAIT + 12'(4 * c), 32'(2 + random.below(30)));

    for (int phase = 0; phase < 6; phase++) begin
      t = traffic_mixed(150 + random.below(500));
      t.lose  = phase % 2 == 0 ? 10 : 0;
      t.stale = random.below(30);
      all_traffic(t);
      for (int c = 0; c < CLASSES; c++) begin
        inject_rate[c]   = 200 + random.below(800);
        inject_budget[c] = -1;
        inject_dst[c]    = random.chance(300) ? DST_DROP : DST_ANY;
        case (random.below(4))
          0: eject_mode[c] = READY_ALWAYS;
          1: begin
            eject_mode[c] = READY_RANDOM;
            eject_rate[c] = 200 + random.below(700);
          end
          2: begin
            eject_mode[c]   = READY_PERIOD;
            eject_period[c] = 2 + random.below(15);
          end
          default: begin
            eject_mode[c]   = READY_CREDIT;
            eject_credit[c] = 0;
          end
        endcase
      end
      wait_cycles(300);
      reg_read(ADDR_COUNT + 12'(4 * (4 * random.below(4) + random.below(3))));
    end
    drain(2000);
    for (int c = 0; c < CLASSES; c++) begin
      read_counter_exact(4 * c + COUNT_SINK);
      read_counter_exact(4 * c + COUNT_BOUNCE);
    end
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================
  initial begin
    int clk_high_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "apb") cycle_limit = 40000;
    if (test_name == "hold_order") cycle_limit = 16000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;
    pclk_offset_ps = 1500 + (seed * 2371) % 7000;

    ecc_setup();
    random = new(seed);
    stop_id = 3 + (seed * 5) % 19;
    ring = new(random, stop_id);
    cfg  = new();
    for (int c = 0; c < CLASSES; c++) begin
      model[c] = new(c);
      tile_inject_valid[c] = 1'b0;
      tile_inject_flit[c]  = '0;
      tile_eject_ready[c]  = 1'b0;
      ready_rise[c]        = -1;
      for (int d = 0; d < 2; d++) ring_in[c][d] = '0;
    end
    for (int i = 0; i < 8; i++) reset_history[i] = 1;
    for (int r = 0; r < COUNTERS; r++) begin
      count_base_low[r]  = 0;
      count_base_high[r] = 0;
    end
    tile_defaults();

    fork
      forever begin
        #(real'(clk_low_ps) / 1000.0);
        clk = 1'b1;
        #(real'(clk_high_ps) / 1000.0);
        clk = 1'b0;
      end
      begin
        #(real'(pclk_offset_ps) / 1000.0);
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
    join_none

    $display("test %s seed %0d stop %0d clk %0d ps pclk offset %0d ps", test_name, seed, stop_id, period_ps, pclk_offset_ps);
    case (test_name)
      "workload":    run_workload();
      "collisions":  run_collisions();
      "starvation":  run_starvation();
      "hold_order":  run_hold_order();
      "lost_slots":  run_lost_slots();
      "ecc":         run_ecc();
      "apb":         run_apb();
      "enable":      run_enable();
      "reset_core":  run_reset_core();
      "reset_apb":   run_reset_apb();
      "mixed":       run_mixed();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
