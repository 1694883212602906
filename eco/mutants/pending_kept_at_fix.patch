A CONTROL write that completes at a transfer's start stays marked pending, so it is sent again.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -226,7 +226,7 @@
         control_value <= frame_word[ENGINES-1:0];
       end
 
-      control_pending <= (write_control || control_pending) && !control_start;
+      control_pending <= write_control || (control_pending && !control_start);
 
       if (control_start) begin
         control_req <= 1'b1;
