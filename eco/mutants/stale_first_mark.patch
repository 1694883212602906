The core sets control_valid from a marked transfer whether or not it is ready.
This is the change of the planted fault eco1_stale_first_mark, written on the patched RTL.

--- a/rtl/t1_ring_core.sv
+++ b/rtl/t1_ring_core.sv
@@ -80,7 +80,7 @@
         engine_mask <= control_mask;
       end
 
-      if (control_capture && control_first && core_ready) begin
+      if (control_capture && control_first) begin
         control_valid <= 1'b1;
       end
     end
