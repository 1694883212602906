No transfer is marked as the first block's mask, so in_ready never rises after a reset.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -251,7 +251,7 @@
   always_ff @(posedge ring_clk) begin
     if (control_start) begin
       control_mask <= control_next;
-      control_first <= control_fix;
+      control_first <= 1'b0;
     end
   end
 
