The core becomes ready at the end of its wait even while a control request from before the reset is still up.

--- a/rtl/t1_ring_core.sv
+++ b/rtl/t1_ring_core.sv
@@ -72,7 +72,7 @@
         ready_wait <= ready_wait + 4'd1;
       end
 
-      if (ready_wait == 4'hF && !control_req_sync) begin
+      if (ready_wait == 4'hF) begin
         core_ready <= 1'b1;
       end
 
