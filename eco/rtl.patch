diff --git a/rtl/millau_t1.sv b/rtl/millau_t1.sv
--- a/rtl/millau_t1.sv
+++ b/rtl/millau_t1.sv
@@ -67,9 +67,10 @@ module millau_t1 #(
   // CONTROL AND STATUS
   logic               control_req;
   logic [ENGINES-1:0] control_mask;
-  logic               control_pending;
+  logic               control_first;
   logic               control_ack;
   logic               control_valid;
+  logic               core_ready;
   logic [ENGINES-1:0] engine_mask;
 
   logic               status_req;
@@ -197,9 +198,10 @@ module millau_t1 #(
     .rst(core_rst),
     .control_req(control_req),
     .control_mask(control_mask),
-    .control_pending(control_pending),
+    .control_first(control_first),
     .control_ack(control_ack),
     .control_valid(control_valid),
+    .core_ready(core_ready),
     .engine_mask(engine_mask),
     .engine_busy(engine_busy),
     .block_started(block_started),
@@ -226,9 +228,10 @@ module millau_t1 #(
     .ring_out_frame(ring_out_frame),
     .control_req(control_req),
     .control_mask(control_mask),
-    .control_pending(control_pending),
+    .control_first(control_first),
     .control_ack(control_ack),
     .control_valid(control_valid),
+    .core_ready(core_ready),
     .status_req(status_req),
     .status_busy(status_busy),
     .status_blocks_in(status_blocks_in),
diff --git a/rtl/t1_ring_core.sv b/rtl/t1_ring_core.sv
--- a/rtl/t1_ring_core.sv
+++ b/rtl/t1_ring_core.sv
@@ -8,9 +8,10 @@ module t1_ring_core #(
   // CONTROL CROSSING
   input  logic                control_req,      // ring domain
   input  logic [ENGINES-1:0]  control_mask,     // ring domain, held while control_req is high
-  input  logic                control_pending,  // ring domain
+  input  logic                control_first,    // ring domain, held while control_req is high
   output logic                control_ack,
-  output logic                control_valid,    // a mask has arrived since core reset
+  output logic                control_valid,    // the first block's mask has arrived
+  output logic                core_ready,       // out of reset, no request from before it up
   output logic [ENGINES-1:0]  engine_mask,
 
   // STATUS EVENTS
@@ -32,7 +33,6 @@ module t1_ring_core #(
 
   // SYNCHRONIZERS
   logic control_req_sync;
-  logic control_pending_sync;
   logic status_ack_sync;
 
   t1_sync u_control_req_sync (
@@ -41,12 +41,6 @@ module t1_ring_core #(
     .q(control_req_sync)
   );
 
-  t1_sync u_control_pending_sync (
-    .clk(clk),
-    .d(control_pending),
-    .q(control_pending_sync)
-  );
-
   t1_sync u_status_ack_sync (
     .clk(clk),
     .d(status_ack),
@@ -54,11 +48,13 @@ module t1_ring_core #(
   );
 
   // CONTROL CAPTURE
-  // After a core reset the mask counts as delivered only if no newer value
-  // waits on the ring side, so that a write made during the reset is the one
-  // that releases in_ready. A capture that misses the pending level only
-  // costs one more transfer, which the ring starts while control_valid is low.
-  logic control_capture;
+  // The ring node can still start a marked transfer from its view before the
+  // reset until about 170 ns after the reset acts, and its request reaches the
+  // synchronizer output up to about 80 ns after the release. The core therefore
+  // waits 16 cycles after the release, and then for the request to be low,
+  // before it counts itself ready, so such a transfer is taken unready.
+  logic       control_capture;
+  logic [3:0] ready_wait;      // cycles since the release, saturating
 
   assign control_capture = control_req_sync && !control_ack;
 
@@ -66,15 +62,25 @@ module t1_ring_core #(
     if (rst) begin
       control_ack <= 1'b0;
       control_valid <= 1'b0;
+      core_ready <= 1'b0;
+      ready_wait <= '0;
       engine_mask <= '1;
     end else begin
       control_ack <= control_req_sync;
 
+      if (ready_wait != 4'hF) begin
+        ready_wait <= ready_wait + 4'd1;
+      end
+
+      if (ready_wait == 4'hF && !control_req_sync) begin
+        core_ready <= 1'b1;
+      end
+
       if (control_capture) begin
         engine_mask <= control_mask;
       end
 
-      if (control_capture && !control_pending_sync) begin
+      if (control_capture && control_first && core_ready) begin
         control_valid <= 1'b1;
       end
     end
diff --git a/rtl/t1_ring_node.sv b/rtl/t1_ring_node.sv
--- a/rtl/t1_ring_node.sv
+++ b/rtl/t1_ring_node.sv
@@ -14,9 +14,10 @@ module t1_ring_node #(
   // CONTROL CROSSING
   output logic                control_req,
   output logic [ENGINES-1:0]  control_mask,     // held while control_req is high
-  output logic                control_pending,  // a newer CONTROL value waits to be sent
+  output logic                control_first,    // held with control_mask: the first block's mask
   input  logic                control_ack,      // core domain
   input  logic                control_valid,    // core domain
+  input  logic                core_ready,       // core domain
 
   // STATUS CROSSING
   input  logic                status_req,       // core domain
@@ -36,7 +37,8 @@ module t1_ring_node #(
   localparam logic [7:0] ADDRESS_BYTES_OUT = 8'h14;
   localparam logic [7:0] ADDRESS_ERRORS = 8'h18;
 
-  localparam logic [31:0] IDENTIFICATION = {24'h4D5431, 8'(ENGINES)};
+  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [31:0] IDENTIFICATION = {20'h4D543, REVISION, 8'(ENGINES)};
 
   localparam logic [1:0] OP_WRITE = 2'b01;
   localparam logic [1:0] OP_READ = 2'b10;
@@ -45,6 +47,7 @@ module t1_ring_node #(
   // SYNCHRONIZERS
   logic control_ack_sync;
   logic control_valid_sync;
+  logic core_ready_sync;
   logic status_req_sync;
 
   t1_sync u_control_ack_sync (
@@ -59,6 +62,12 @@ module t1_ring_node #(
     .q(control_valid_sync)
   );
 
+  t1_sync u_core_ready_sync (
+    .clk(ring_clk),
+    .d(core_ready),
+    .q(core_ready_sync)
+  );
+
   t1_sync u_status_req_sync (
     .clk(ring_clk),
     .d(status_req),
@@ -67,6 +76,8 @@ module t1_ring_node #(
 
   // REGISTERS
   logic [ENGINES-1:0] control_value;
+  logic               control_pending;  // a newer CONTROL value waits to be sent
+  logic               first_mask_open;  // the first block's mask is not yet fixed
   logic [ENGINES-1:0] engine_busy;
   logic [31:0]        blocks_in;
   logic [31:0]        blocks_out;
@@ -123,7 +134,7 @@ module t1_ring_node #(
     case (byte_data)
       ADDRESS_ID:         read_value = IDENTIFICATION;
       ADDRESS_CONTROL:    read_value = 32'(control_value);
-      ADDRESS_STATUS:     read_value = {22'd0, control_req || control_pending, !control_valid_sync, 5'd0, 3'(engine_busy)};
+      ADDRESS_STATUS:     read_value = {22'd0, control_req || control_pending, first_mask_open && !control_valid_sync, 5'd0, 3'(engine_busy)};
       ADDRESS_BLOCKS_IN:  read_value = blocks_in;
       ADDRESS_BLOCKS_OUT: read_value = blocks_out;
       ADDRESS_BYTES_OUT:  read_value = bytes_out;
@@ -195,11 +206,15 @@ module t1_ring_node #(
   // The held mask is loaded only while the request is low, and the core
   // takes it only while the request is high, so it never changes under the
   // core's capture. A write during a transfer is sent again afterwards.
-  logic control_idle;
-  logic control_start;
+  logic               control_idle;
+  logic               control_fix;
+  logic               control_start;
+  logic [ENGINES-1:0] control_next;
 
   assign control_idle = !control_req && !control_ack_sync;
-  assign control_start = control_idle && (control_pending || !control_valid_sync);
+  assign control_fix = control_idle && first_mask_open && core_ready_sync;
+  assign control_start = control_fix || (control_idle && control_pending);
+  assign control_next = write_control ? frame_word[ENGINES-1:0] : control_value;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -211,7 +226,7 @@ module t1_ring_node #(
         control_value <= frame_word[ENGINES-1:0];
       end
 
-      control_pending <= write_control || (control_pending && !control_start);
+      control_pending <= (write_control || control_pending) && !control_start;
 
       if (control_start) begin
         control_req <= 1'b1;
@@ -221,10 +236,22 @@ module t1_ring_node #(
     end
   end
 
+  // FIXING EDGE
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      first_mask_open <= 1'b1;
+    end else if (!core_ready_sync) begin
+      first_mask_open <= 1'b1;
+    end else if (control_fix) begin
+      first_mask_open <= 1'b0;
+    end
+  end
+
   // Not reset: a ring reset must not move the mask under a capture still in flight.
   always_ff @(posedge ring_clk) begin
     if (control_start) begin
-      control_mask <= control_value;
+      control_mask <= control_next;
+      control_first <= control_fix;
     end
   end
 
