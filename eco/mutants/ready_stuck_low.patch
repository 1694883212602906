The core never becomes ready for the first block's mask.

--- a/rtl/t1_ring_core.sv
+++ b/rtl/t1_ring_core.sv
@@ -73,7 +73,7 @@
       end
 
       if (ready_wait == 4'hF && !control_req_sync) begin
-        core_ready <= 1'b1;
+        core_ready <= 1'b0;
       end
 
       if (control_capture) begin
