--- a/tb/ring_stop_tb.sv
+++ b/tb/ring_stop_tb.sv
@@ -40,6 +40,9 @@
   localparam int COUNT_DROP   = 3;
   localparam int COUNTERS     = 18;
 
+  // upper bound of a counter base that an abandoned clear left unknown
+  localparam int COUNT_UNKNOWN = 1 << 30;
+
   // core reset seen on the APB side within three core and four APB cycles
   localparam real RESET_SEEN_NS = 45.0;
 
@@ -241,10 +244,21 @@
   int    eject_period  [4];
   int    ready_rise    [4];
 
-  // counter clear bounds
+  // events taken out by clears since the core reset
   int count_base_low  [COUNTERS];
   int count_base_high [COUNTERS];
 
+  // increments of the counter under a clear, by cycle
+  typedef struct {
+    int cycle;
+    int size;
+  } increment_t;
+
+  int         logged_counter = -1;
+  increment_t increments [$];
+  int         count_logged;
+  int         increment_offset;
+
   // pass-through probe
   int    probe_dir = DIR_CCW;
   bit    probe_active = 0;
@@ -370,6 +384,14 @@
           if (inject_ready(c) && ready_rise[c] < 0) ready_rise[c] = k;
         end
 
+        if (logged_counter >= 0 && count_low(logged_counter) != count_logged) begin
+          increment_t i;
+          i.cycle = k;
+          i.size  = count_low(logged_counter) - count_logged;
+          increments.push_back(i);
+          count_logged = count_low(logged_counter);
+        end
+
         // pass-through probe on the request channel
         if (probe_active) begin
           slot_t seen = out[CLASS_REQ][probe_dir];
@@ -534,6 +556,24 @@
     return -1;
   endfunction
 
+  function automatic logic [11:0] counter_address(int r);
+    if (r == 16) return ADDR_ECC_COR;
+    if (r == 17) return ADDR_ECC_UNC;
+    return ADDR_COUNT + 12'(4 * r);
+  endfunction
+
+  function automatic string counter_name(int r);
+    string kind [4] = '{"SINK", "BOUNCE", "STARVE", "DROP"};
+    if (r == 16) return "ECC_CORRECTED";
+    if (r == 17) return "ECC_UNCORRECTABLE";
+    return $sformatf("%s_COUNT_%0d", kind[r % 4], r / 4);
+  endfunction
+
+  function automatic string span(int low, int high);
+    if (low == high) return $sformatf("%0d", low);
+    return $sformatf("%0d..%0d", low, high);
+  endfunction
+
   function automatic int count_low(int r);
     if (r == 16) return model[CLASS_DAT].ecc_corrected_ejected;
     if (r == 17) return model[CLASS_DAT].ecc_uncorrectable_ejected;
@@ -552,6 +592,32 @@
     return count_low(r);
   endfunction
 
+  // A clear at the edge of an increment keeps that increment, so the counts
+  // returned by clears and the count now add up to every event counted.
+  function automatic void check_count(int r, string access, int value, int events_low, int events_high);
+    int sum_low  = value + count_base_low[r];
+    int sum_high = value + count_base_high[r];
+    string seen = $sformatf("%s %s %0d and its clears since the reset returned %s, sum %s, against %s events counted",
+                            counter_name(r), access, value, span(count_base_low[r], count_base_high[r]),
+                            span(sum_low, sum_high), span(events_low, events_high));
+    if (sum_high < events_low) fail($sformatf("%s: %0d events lost", seen, events_low - sum_high));
+    else if (sum_low > events_high) fail($sformatf("%s: %0d events too many", seen, sum_low - events_high));
+  endfunction
+
+  // The clear edge falls inside the access, so the events taken out by all
+  // clears are both the old base plus the count returned and a count of the
+  // model's within the access.
+  function automatic void count_cleared(int r, int value, int events_low, int events_high);
+    int low  = value + count_base_low[r];
+    int high = value + count_base_high[r];
+    count_base_low[r]  = low > events_low ? low : events_low;
+    count_base_high[r] = high < events_high ? high : events_high;
+    if (count_base_low[r] > count_base_high[r]) begin
+      count_base_low[r]  = events_low;
+      count_base_high[r] = events_high;
+    end
+  endfunction
+
   function automatic void write_effect(cfg_t v, logic [11:0] addr, logic [31:0] data,
                                        output cfg_t n, output bit error);
     logic [11:0] a = {addr[11:2], 2'b00};
@@ -684,6 +750,7 @@
       if (write) begin
         cfg.open = 1;
         cfg_open_until = cycle + 60;
+        if (counter >= 0) count_base_high[counter] = COUNT_UNKNOWN;
       end
       return;
     end
@@ -743,18 +810,12 @@
 
       // a write returns what a read just before it would have
       if (counter >= 0 && !error) begin
-        int low;
-        int high;
         wait_cycles(4);
-        low  = low_start - count_base_high[counter];
-        high = count_high(counter) - count_base_low[counter];
-        if (low < 0) low = 0;
-        if (normal_certain)
-          check(int'(rdata) >= low && int'(rdata) <= high,
-                $sformatf("APB write to counter %h returned %0d, expected the cleared count %0d..%0d",
-                          addr, rdata, low, high));
-        count_base_low[counter]  = low_start;
-        count_base_high[counter] = count_high(counter);
+        if (core_resets == resets_before) begin
+          high_end = count_high(counter);
+          if (normal_certain) check_count(counter, "clear returned", int'(rdata), low_start, high_end);
+          count_cleared(counter, int'(rdata), low_start, high_end);
+        end
       end else if (normal_certain) begin
         bit seen = 0;
         foreach (old_variants[i]) begin
@@ -771,16 +832,10 @@
       if (expect_error) begin
         check(rdata == 0, $sformatf("APB read of unmapped %h returned %h, expected 0", addr, rdata));
       end else if (counter >= 0) begin
-        int low;
-        int high;
         wait_cycles(4);
         if (core_resets == resets_before) begin
           high_end = count_high(counter);
-          low  = low_start - count_base_high[counter];
-          high = high_end - count_base_low[counter];
-          if (low < 0) low = 0;
-          check(int'(rdata) >= low && int'(rdata) <= high,
-                $sformatf("APB read of counter %h returned %0d, expected %0d..%0d", addr, rdata, low, high));
+          check_count(counter, "read", int'(rdata), low_start, high_end);
         end
       end else begin
         cfg_t kept[$];
@@ -861,19 +916,16 @@
 
   // counter must read exactly the model's count
   task automatic read_counter_exact(int r);
-    logic [11:0] addr = r < 16 ? ADDR_COUNT + 12'(4 * r) : (r == 16 ? ADDR_ECC_COR : ADDR_ECC_UNC);
     logic [31:0] rdata;
     bit          error;
     int          status;
-    int          expect_value;
-    int          low;
+    int          events;
     wait_cycles(8);
-    check(count_low(r) == count_high(r), $sformatf("counter %0d read exactly while events are in flight", r));
-    expect_value = count_low(r) - count_base_low[r];
-    low          = count_low(r) - count_base_high[r];
-    apb_op(1'b0, addr, '0, 1'b0, rdata, error, status);
-    check(!error && int'(rdata) <= expect_value && int'(rdata) >= low,
-          $sformatf("counter at %h reads %0d, expected %0d..%0d", addr, rdata, low, expect_value));
+    check(count_low(r) == count_high(r), $sformatf("%s read exactly while events are in flight", counter_name(r)));
+    events = count_low(r);
+    apb_op(1'b0, counter_address(r), '0, 1'b0, rdata, error, status);
+    check(status == 0 && !error, $sformatf("%s read ended with pslverr", counter_name(r)));
+    check_count(r, "reads", int'(rdata), events, events);
   endtask
 
   // ===========================================================================
@@ -1660,8 +1712,141 @@
   endtask
 
   task automatic counter_clear(int r);
-    check(count_low(r) - count_base_low[r] > 0, $sformatf("counter %0d has counted nothing before its clear", r));
-    reg_write(r < 16 ? ADDR_COUNT + 12'(4 * r) : (r == 16 ? ADDR_ECC_COR : ADDR_ECC_UNC), 32'hFFFF_FFFF);
+    check(count_low(r) - count_base_low[r] > 0, $sformatf("%s has counted nothing before its clear", counter_name(r)));
+    reg_write(counter_address(r), 32'hFFFF_FFFF);
+  endtask
+
+  // single errors in the first words, double errors in the next
+  function automatic slot_t ecc_pattern(int corrected, int uncorrectable, int variant);
+    slot_t error_mask = '0;
+    for (int w = 0; w < corrected + uncorrectable; w++) begin
+      int a = (variant * 5 + w * 17) % 72;
+      int b = (variant * 3 + w * 11) % 64;
+      if (w < corrected) begin
+        error_mask[ecc_bit(w, a)] = 1'b1;
+      end else begin
+        error_mask[ecc_bit(w, b)] = 1'b1;
+        error_mask[ecc_bit(w, (b + 1 + variant % 7) % 64)] = 1'b1;
+      end
+    end
+    return error_mask;
+  endfunction
+
+  function automatic int increment_largest(int r);
+    if (r >= 16) return DAT_WORDS;
+    if (r % 4 == COUNT_BOUNCE || r % 4 == COUNT_STARVE) return 2;
+    return 1;
+  endfunction
+
+  // The first increment that a clear left in the counter was met by the clear
+  // edge when it came in the cycle after the last one that the clear took.
+  // Returns the size of a met increment, else 0.
+  function automatic int increment_met(int r);
+    int taken = count_base_low[r];
+    int total = increment_offset;
+    int i     = 0;
+    if (count_base_low[r] != count_base_high[r]) return 0;
+    while (i < increments.size() && total < taken) begin
+      total += increments[i].size;
+      i++;
+    end
+    if (total != taken || i == 0 || i >= increments.size()) return 0;
+    if (increments[i].cycle != increments[i - 1].cycle + 1) return 0;
+    return increments[i].size;
+  endfunction
+
+  // Every counter is cleared again and again while it counts. Buffers that
+  // stay full give two bounces and starved bounces in a cycle. Free buffers
+  // under starved flits give a sink and one starved bounce in every cycle.
+  // Each data flit carries 1 to 4 words with errors. The counts returned
+  // plus a final read must equal the events.
+  task automatic clear_sweep(int rounds);
+    int          corrected [8]      = '{4, 1, 2, 3, 0, 3, 2, 1};
+    int          uncorrectable [8]  = '{0, 3, 2, 1, 4, 1, 2, 3};
+    int          start [COUNTERS];
+    int          returned [COUNTERS];
+    int          clears [COUNTERS];
+    int          met [COUNTERS][8];
+    int          pattern = 0;
+    logic [31:0] rdata;
+    bit          error;
+    int          status;
+
+    // every counter cleared at rest
+    drain(1500);
+    wait_cycles(8);
+    for (int r = 0; r < COUNTERS; r++) begin
+      check(count_low(r) == count_high(r), $sformatf("%s cleared at rest while events are in flight", counter_name(r)));
+      apb_op(1'b1, counter_address(r), '0, 1'b0, rdata, error, status);
+      check(status == 0 && !error, $sformatf("%s clear ended with pslverr", counter_name(r)));
+      start[r]    = count_low(r);
+      returned[r] = 0;
+      clears[r]   = 0;
+      for (int s = 0; s < 8; s++) met[r][s] = 0;
+    end
+
+    // clears in sustained traffic
+    for (int round = 0; round < rounds; round++) begin
+      bit       open = round % 2 == 1;
+      traffic_t t = traffic_mixed(open ? 800 : 500);
+      t.bounce_low = open ? 6 : 0;
+      all_traffic(t);
+      for (int c = 0; c < CLASSES; c++) begin
+        inject_rate[c]   = 600;
+        inject_budget[c] = -1;
+        inject_dst[c]    = DST_DROP;
+        eject_mode[c]    = READY_RANDOM;
+        eject_rate[c]    = open ? 950 : 80;
+      end
+      while (ring.error_masks.size() < 2000) begin
+        ring.error_masks.push_back(ecc_pattern(corrected[pattern % 8], uncorrectable[pattern % 8], pattern));
+        pattern++;
+      end
+      // ECC counts move only while data flits leave, so those two are cleared
+      // three times a round
+      for (int n = 0; n < COUNTERS + 4; n++) begin
+        int r = n < COUNTERS ? (7 * n + round) % COUNTERS : 16 + n % 2;
+        int size;
+
+        // a burst of dropped flits gives a drop in every cycle
+        if (r < 16 && r % 4 == COUNT_DROP)
+          for (int i = 0; i < 40; i++) inject_script[r / 4].push_back(ring.tile_flit(r / 4, STOPS + i % 8));
+
+        increments.delete();
+        count_logged     = count_low(r);
+        increment_offset = count_low(r);
+        logged_counter   = r;
+        apb_op(1'b1, counter_address(r), 32'hFFFF_FFFF, 1'b0, rdata, error, status);
+        logged_counter = -1;
+        check(status == 0 && !error, $sformatf("%s clear in traffic ended with pslverr", counter_name(r)));
+        returned[r] += int'(rdata);
+        clears[r]++;
+        size = increment_met(r);
+        if (size > 0) met[r][size]++;
+      end
+    end
+
+    // final count after the traffic drains
+    drain(2000);
+    ring.error_masks.delete();
+    wait_cycles(8);
+    for (int r = 0; r < COUNTERS; r++) begin
+      int    events = count_low(r) - start[r];
+      int    sum;
+      string sizes = "";
+      check(count_low(r) == count_high(r), $sformatf("%s read exactly while events are in flight", counter_name(r)));
+      apb_op(1'b0, counter_address(r), '0, 1'b0, rdata, error, status);
+      check(status == 0 && !error, $sformatf("%s read ended with pslverr", counter_name(r)));
+      sum = returned[r] + int'(rdata);
+      for (int s = 1; s <= increment_largest(r); s++) sizes = {sizes, $sformatf(" %0d:%0d", s, met[r][s])};
+      $display("clear sweep %s: %0d clears returned %0d, final read %0d, sum %0d of %0d events; increments met by size%s",
+               counter_name(r), clears[r], returned[r], rdata, sum, events, sizes);
+      check(sum == events,
+            $sformatf("%s lost events across clears in traffic: %0d events counted, clears and final read sum to %0d",
+                      counter_name(r), events, sum));
+      for (int s = 1; s <= increment_largest(r); s++)
+        check(met[r][s] > 0, $sformatf("%s: no clear in traffic met an increment of %0d", counter_name(r), s));
+    end
   endtask
 
   task automatic run_apb();
@@ -1740,10 +1925,12 @@
           if (((r >> b) & 1) == half) counter_clear(r);
         for (int r = 0; r < COUNTERS; r++) begin
           if (((r >> b) & 1) != half)
-            check(count_low(r) - count_base_low[r] > 0, $sformatf("counter %0d has counted nothing since its clear", r));
+            check(count_low(r) - count_base_low[r] > 0, $sformatf("%s has counted nothing since its clear", counter_name(r)));
           read_counter_exact(r);
         end
       end
+
+    clear_sweep(24);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2040,7 +2227,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
-    if (test_name == "apb") cycle_limit = 40000;
+    if (test_name == "apb") cycle_limit = 80000;
     if (test_name == "hold_order") cycle_limit = 16000;
     void'($value$plusargs("cycles=%d", cycle_limit));
     period_ps   = int'(period_ns * 1000.0);
