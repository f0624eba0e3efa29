--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -260,8 +260,8 @@
   // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
-  // A write in the same cycle as an increment clears the counter and drops the
-  // increment.
+  // A write in the same cycle as an increment clears the counter to that
+  // increment, so no event is lost across a clear.
   for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
     logic        clear;
     logic        count_clock;
@@ -277,8 +277,10 @@
     );
 
     always_ff @(posedge count_clock) begin
-      if (rst || clear) begin
+      if (rst) begin
         count <= '0;
+      end else if (clear) begin
+        count <= 32'(increment[k]);
       end else begin
         count <= count + 32'(increment[k]);
       end
