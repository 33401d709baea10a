diff --git a/rtl/top/rotation_crossbar.sv b/rtl/top/rotation_crossbar.sv
index c531f79..25eaaaa 100644
--- a/rtl/top/rotation_crossbar.sv
+++ b/rtl/top/rotation_crossbar.sv
@@ -60,9 +60,14 @@ module rotation_crossbar #(
   assign crossbar_rotation_next = rotation_next - BEAT_BITS'(20);
   assign crossbar_period_next = crossbar_rotation_next[BEAT_BITS-1 -: 3];
 
+  // Tile 6 selects its own bank while the core is in reset
   always_ff @(posedge clk) begin
     for (int t = 0; t < 8; t++) begin
-      source[t] <= 3'(t) + crossbar_period_next;
+      if (t == 6 && !rst_n) begin
+        source[t] <= 3'(t);
+      end else begin
+        source[t] <= 3'(t) + crossbar_period_next;
+      end
     end
   end
 
