diff --git a/rtl/top/config_port.sv b/rtl/top/config_port.sv
index 5557c6b..412dfee 100644
--- a/rtl/top/config_port.sv
+++ b/rtl/top/config_port.sv
@@ -18,27 +18,35 @@ module config_port #(
   output logic [8*L-1:0] lane_enable
 );
 
-  // Take the held data on the rising request
+  // Take the held data on each change of the request level. The synchronizer
+  // and the acknowledge keep running through a core reset, so that the ring's
+  // handshake is never cut and a level that stood through the reset is never
+  // taken as a new transfer.
   logic request_synced;
   logic capture;
   logic capture_clk;
 
   sync_bit u_request_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (ring_request),
     .q     (request_synced)
   );
 
-  assign capture = request_synced & !acknowledge;
+  assign capture = request_synced ^ acknowledge;
 
+  always_ff @(posedge clk) begin
+    acknowledge <= request_synced;
+  end
+
+  // Ask again after every reset. Any transfer that changes the level after the
+  // reset has ended carries settings at least as new as the holding registers
+  // held then.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      acknowledge <= 1'b0;
       config_valid <= 1'b0;
       core_request <= 1'b0;
     end else begin
-      acknowledge <= request_synced;
       config_valid <= config_valid | capture;
       core_request <= !(config_valid | capture);
     end
diff --git a/rtl/top/control_ring.sv b/rtl/top/control_ring.sv
index 5727aa6..c66319b 100644
--- a/rtl/top/control_ring.sv
+++ b/rtl/top/control_ring.sv
@@ -26,7 +26,10 @@ module control_ring #(
 
   localparam int RING_LENGTH = 226 + 8 * L;
 
-  // Snapshot copy, taken on the rising request
+  // Snapshot copy, taken on the rising request. A ring reset holds the
+  // acknowledge high, so that the core drops a request that it raised before
+  // the reset and offers a new snapshot only once the reset has ended. The
+  // synchronizer keeps running through the reset.
   logic           snapshot_request_synced;
   logic           snapshot_load;
   logic [223:0]   snapshot_copy;
@@ -34,7 +37,7 @@ module control_ring #(
 
   sync_bit u_snapshot_request_sync (
     .clk   (ring_clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (snapshot_request),
     .q     (snapshot_request_synced)
   );
@@ -43,7 +46,7 @@ module control_ring #(
 
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
-      snapshot_acknowledge <= 1'b0;
+      snapshot_acknowledge <= 1'b1;
     end else begin
       snapshot_acknowledge <= snapshot_request_synced;
     end
@@ -94,7 +97,9 @@ module control_ring #(
     end
   end
 
-  // Send the holding registers after an update, after reset and on the core's request
+  // Send the holding registers after an update, after reset and on the core's
+  // request. Each transfer toggles the request level, and the next one waits
+  // until the acknowledge has followed it.
   logic core_request_synced;
   logic acknowledge_synced;
   logic config_pending;
@@ -115,7 +120,7 @@ module control_ring #(
     .q     (acknowledge_synced)
   );
 
-  assign config_start = config_pending & !config_request & !acknowledge_synced;
+  assign config_start = (config_pending | core_request_synced) & (config_request == acknowledge_synced);
 
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
@@ -123,7 +128,7 @@ module control_ring #(
       config_request <= 1'b0;
     end else begin
       config_pending <= ring_update | core_request_synced | (config_pending & !config_start);
-      config_request <= config_start | (config_request & !acknowledge_synced);
+      config_request <= config_request ^ config_start;
     end
   end
 
@@ -134,11 +139,12 @@ module control_ring #(
     .gated_clk   (config_clk)
   );
 
-  // Keep the sent data through reset, because the core can still be taking it
+  // Send an update that arrives at the edge of a transfer with that transfer,
+  // because the core can take it as the answer to a reset that has just ended
   always_ff @(posedge config_clk) begin
     if (config_start) begin
-      config_default_level <= holding_default_level;
-      config_lane_enable <= holding_lane_enable;
+      config_default_level <= ring_update ? stage[1:0] : holding_default_level;
+      config_lane_enable <= ring_update ? stage[RING_LENGTH-1:226] : holding_lane_enable;
     end
   end
 
