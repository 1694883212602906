Every transfer is marked as the first block's mask.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -251,7 +251,7 @@
   always_ff @(posedge ring_clk) begin
     if (control_start) begin
       control_mask <= control_next;
-      control_first <= control_fix;
+      control_first <= 1'b1;
     end
   end
 
