--- a/rtl/top/control_ring.sv
+++ b/rtl/top/control_ring.sv
@@ -123,7 +123,7 @@
       config_request <= 1'b0;
     end else begin
       config_pending <= ring_update | core_request_synced | (config_pending & !config_start);
-      config_request <= config_start | (config_request & !acknowledge_synced);
+      config_request <= config_start | (config_request & !acknowledge_synced & !ring_update);
     end
   end
 
