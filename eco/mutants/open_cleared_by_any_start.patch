Any transfer start clears the open flag, not only the fixing one.
While the flag is set and the core is ready, every start is the fixing one, so the change is expected to be equivalent.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -242,7 +242,7 @@
       first_mask_open <= 1'b1;
     end else if (!core_ready_sync) begin
       first_mask_open <= 1'b1;
-    end else if (control_fix) begin
+    end else if (control_start) begin
       first_mask_open <= 1'b0;
     end
   end
