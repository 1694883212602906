STATUS[8] follows the open flag alone, so it does not read 0 while the core holds a mask.

--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -134,7 +134,7 @@
     case (byte_data)
       ADDRESS_ID:         read_value = IDENTIFICATION;
       ADDRESS_CONTROL:    read_value = 32'(control_value);
-      ADDRESS_STATUS:     read_value = {22'd0, control_req || control_pending, first_mask_open && !control_valid_sync, 5'd0, 3'(engine_busy)};
+      ADDRESS_STATUS:     read_value = {22'd0, control_req || control_pending, first_mask_open, 5'd0, 3'(engine_busy)};
       ADDRESS_BLOCKS_IN:  read_value = blocks_in;
       ADDRESS_BLOCKS_OUT: read_value = blocks_out;
       ADDRESS_BYTES_OUT:  read_value = bytes_out;
