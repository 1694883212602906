The open flag is set only by a ring reset, so a core reset alone does not reopen the first block's mask.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -240,7 +240,7 @@
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       first_mask_open <= 1'b1;
-    end else if (!core_ready_sync) begin
+    end else if (1'b0) begin
       first_mask_open <= 1'b1;
     end else if (control_fix) begin
       first_mask_open <= 1'b0;
