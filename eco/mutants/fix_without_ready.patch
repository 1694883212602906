The ring node takes the fixing edge without waiting for the core to be ready.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -212,7 +212,7 @@
   logic [ENGINES-1:0] control_next;
 
   assign control_idle = !control_req && !control_ack_sync;
-  assign control_fix = control_idle && first_mask_open && core_ready_sync;
+  assign control_fix = control_idle && first_mask_open;
   assign control_start = control_fix || (control_idle && control_pending);
   assign control_next = write_control ? frame_word[ENGINES-1:0] : control_value;
 
