The core raises control_valid on any transfer taken while ready, marked as the first block's mask or not.

--- a/rtl/t1_ring_core.sv
+++ b/rtl/t1_ring_core.sv
@@ -80,7 +80,7 @@
         engine_mask <= control_mask;
       end
 
-      if (control_capture && control_first && core_ready) begin
+      if (control_capture && core_ready) begin
         control_valid <= 1'b1;
       end
     end
