The core counts only three cycles after the release of a core reset, not sixteen, before it can count itself ready.

--- a/rtl/t1_ring_core.sv
+++ b/rtl/t1_ring_core.sv
@@ -68,11 +68,11 @@
     end else begin
       control_ack <= control_req_sync;
 
-      if (ready_wait != 4'hF) begin
+      if (ready_wait != 4'h2) begin
         ready_wait <= ready_wait + 4'd1;
       end
 
-      if (ready_wait == 4'hF && !control_req_sync) begin
+      if (ready_wait == 4'h2 && !control_req_sync) begin
         core_ready <= 1'b1;
       end
 
