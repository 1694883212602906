A transfer always loads the value that CONTROL held before its start edge, so a write that completes at that edge is lost.
This is the change of the planted fault eco1_fix_drops_write, written on the patched RTL.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -214,7 +214,7 @@
   assign control_idle = !control_req && !control_ack_sync;
   assign control_fix = control_idle && first_mask_open && core_ready_sync;
   assign control_start = control_fix || (control_idle && control_pending);
-  assign control_next = write_control ? frame_word[ENGINES-1:0] : control_value;
+  assign control_next = control_value;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
