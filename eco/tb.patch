diff --git a/tb/millau_t1_ring_master.sv b/tb/millau_t1_ring_master.sv
--- a/tb/millau_t1_ring_master.sv
+++ b/tb/millau_t1_ring_master.sv
@@ -30,12 +30,15 @@ module millau_t1_ring_master (
     logic        capture;
     logic [1:0]  capture_byte;
     logic        closes;
+    logic        address_byte;
     logic [15:0] transaction;
   } slot_t;
 
   slot_t transmit_queue[$];
   slot_t pending[SLOTS];
   logic [31:0] captured[CAPTURES];
+  realtime address_edge[CAPTURES];    // ring_clk edge that sampled the address byte
+  bit cut[CAPTURES];
 
   int errors = 0;
   int slot = 0;
@@ -44,6 +47,13 @@ module millau_t1_ring_master (
   int reset_cycles_left = 12;
   int reset_slots = 0;
   int seed = 1;
+  int released_slots = 0;
+  int address_due = -1;
+
+  // Both off unless a test sets them, because the ring_reset run sends a frame
+  // with the release on purpose.
+  bit guard_release = 1'b0;   // no frame in the four cycles after a release
+  bit cut_on_reset = 1'b0;
 
   function automatic void fail(input string message);
     errors++;
@@ -66,6 +76,9 @@ module millau_t1_ring_master (
     for (int i = 0; i < SLOTS; i++) begin
       pending[i] = '0;
     end
+    for (int i = 0; i < CAPTURES; i++) begin
+      cut[i] = 1'b0;
+    end
   end
 
   always @(negedge ring_clk) begin : drive
@@ -73,6 +86,9 @@ module millau_t1_ring_master (
     slot_t due;
 
     if (reset_cycles_left > 0) begin
+      if (ring_rst_n && cut_on_reset) begin
+        drop_queue();
+      end
       ring_rst_n = 1'b0;
       reset_cycles_left--;
       reset_slots++;
@@ -101,7 +117,7 @@ module millau_t1_ring_master (
     if (due.frame && due.capture) begin
       captured[due.transaction % CAPTURES][8 * (3 - due.capture_byte) +: 8] = ring_out_data;
     end
-    if (due.closes) begin
+    if (due.closes && int'(due.transaction) > completed) begin
       completed = int'(due.transaction);
     end
 
@@ -111,7 +127,7 @@ module millau_t1_ring_master (
       next.check_frame = 1'b0;
       pending[(slot + 1) % SLOTS].check_frame = 1'b0;
       pending[(slot + 1) % SLOTS].check_data = 1'b0;
-    end else if (transmit_queue.size() > 0) begin
+    end else if (transmit_queue.size() > 0 && !(guard_release && released_slots < 4)) begin
       next = transmit_queue.pop_front();
     end else begin
       next = idle_slot();
@@ -120,8 +136,32 @@ module millau_t1_ring_master (
     ring_in_data = next.data;
     pending[(slot + LATENCY) % SLOTS] = next;
     slot++;
+    released_slots = ring_rst_n ? released_slots + 1 : 0;
+    address_due = (next.frame && next.address_byte) ? int'(next.transaction) : -1;
   end
 
+  always @(posedge ring_clk) begin : address_sampled
+    if (address_due >= 0) begin
+      address_edge[address_due % CAPTURES] = $realtime;
+      address_due = -1;
+    end
+  end
+
+  // A reset in mid-frame cuts the frame being sent and drops the packets behind it.
+  function automatic void drop_queue();
+    slot_t entry;
+
+    while (transmit_queue.size() > 0) begin
+      entry = transmit_queue.pop_front();
+      if (entry.frame) begin
+        cut[entry.transaction % CAPTURES] = 1'b1;
+      end
+      if (entry.closes && int'(entry.transaction) > completed) begin
+        completed = int'(entry.transaction);
+      end
+    end
+  endfunction
+
   // FRAME BUILDING
   function automatic slot_t frame_byte(input logic [7:0] data, input logic [7:0] expect_data,
                                        input logic check_data, input int transaction);
@@ -152,6 +192,7 @@ module millau_t1_ring_master (
 
     issued++;
     transaction = issued;
+    cut[transaction % CAPTURES] = 1'b0;
     header = {op, hops};
     executed = (op == OP_WRITE || op == OP_READ) && hops == 6'd0;
     if (executed) begin
@@ -163,7 +204,9 @@ module millau_t1_ring_master (
     end
 
     transmit_queue.push_back(frame_byte(header, header_out, 1'b1, transaction));
-    transmit_queue.push_back(frame_byte(address, address, 1'b1, transaction));
+    entry = frame_byte(address, address, 1'b1, transaction);
+    entry.address_byte = 1'b1;
+    transmit_queue.push_back(entry);
     for (int i = 0; i < 4; i++) begin
       entry = frame_byte(data[8 * (3 - i) +: 8], data[8 * (3 - i) +: 8], 1'b1, transaction);
       if (op == OP_READ && executed) begin
@@ -213,6 +256,14 @@ module millau_t1_ring_master (
     queue_gap(1);
   endtask
 
+  function automatic bit was_cut(input int transaction);
+    return cut[transaction % CAPTURES];
+  endfunction
+
+  function automatic realtime address_time(input int transaction);
+    return address_edge[transaction % CAPTURES];
+  endfunction
+
   task automatic wait_for(input int transaction, output logic [31:0] value);
     while (completed < transaction) begin
       @(negedge ring_clk);
diff --git a/tb/millau_t1_tb.sv b/tb/millau_t1_tb.sv
--- a/tb/millau_t1_tb.sv
+++ b/tb/millau_t1_tb.sv
@@ -12,6 +12,7 @@ module millau_t1_tb;
   localparam int SERIALS = 1024;
   localparam int ERROR_LIMIT = 20;
   localparam real RING_HALF_PERIOD_NS = 25.0;
+  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_PERIOD_NS;
   localparam real RING_PHASE_NS = 17.3;
 
   localparam logic [7:0] REG_ID = 8'h00;
@@ -27,7 +28,8 @@ module millau_t1_tb;
   localparam logic [1:0] OP_READ = 2'b10;
   localparam logic [1:0] OP_DONE = 2'b11;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_3100 | ENGINES;
+  localparam logic [3:0] RING_REVISION = 4'd2;
+  localparam logic [31:0] ID_VALUE = {20'h4D543, RING_REVISION, 8'(ENGINES)};
   localparam logic [2:0] ALL_ENGINES = 3'((1 << ENGINES) - 1);
 
   localparam int STATE_OPEN = 1;
@@ -50,13 +52,18 @@ module millau_t1_tb;
   end
 
   bit ring_locked = 1'b0;
+  real ring_shift_ns = 0.0;    // stretches the next half period once
 
   // odd phase against clk
   initial begin
+    real stretch;
+
     #(RING_PHASE_NS);
     while (!ring_locked) begin
       ring_clk = ~ring_clk;
-      #(RING_HALF_PERIOD_NS);
+      stretch = ring_shift_ns;
+      ring_shift_ns = 0.0;
+      #(RING_HALF_PERIOD_NS + stretch);
     end
   end
 
@@ -78,8 +85,11 @@ module millau_t1_tb;
     end
   end
 
+  realtime last_clk_edge = 0.0;
+
   always @(posedge clk) begin
     cycle <= cycle + 1;
+    last_clk_edge = $realtime;
   end
 
   // DEVICE UNDER TEST
@@ -154,6 +164,7 @@ module millau_t1_tb;
   longint blocks_lost = 0;
   longint first_accept_cycle = -1;
   longint last_done_cycle = 0;
+  int status_samples = 0;
 
   function automatic void fail(input string message);
     errors++;
@@ -164,8 +175,8 @@ module millau_t1_tb;
     int total;
 
     total = errors + ring.errors;
-    $display("%s: %0d blocks checked, %0d lost to core resets, %0d beats taken",
-             test_name, blocks_done, blocks_lost, beats_accepted);
+    $display("%s: %0d blocks checked, %0d lost to core resets, %0d beats taken, %0d STATUS reads judged after resets",
+             test_name, blocks_done, blocks_lost, beats_accepted, status_samples);
     if (first_accept_cycle >= 0) begin
       $display("FIGURE cycles %0d", last_done_cycle - first_accept_cycle);
     end
@@ -211,6 +222,75 @@ module millau_t1_tb;
     return reset_edges >= 4 && release_edges <= 3;
   endfunction
 
+  // STATUS[8] AFTER A RESET
+  // Each STATUS read is judged by the ring_clk edge that sampled its address byte.
+  // A reset starts a new episode. After a core reset the bit must read 1 from 250 ns
+  // after E4 until 250 ns after the release, because the core waits 213 ns before it
+  // is ready and the ring node sees that two edges later. It then falls once, before
+  // in_ready rises. After a ring reset alone it stays 0 where the core holds its mask.
+  // in_ready follows the marked transfer by two clk cycles at least, so it cannot be
+  // seen high before 290 ns after the release.
+  localparam realtime NEVER = 1.0e18;
+  localparam real STATUS_RISE_NS = 250.0;
+  localparam real RELEASE_HIGH_NS = 250.0;
+  localparam real READY_AFTER_NS = 290.0;
+
+  logic [2:0] control_value = ALL_ENGINES;
+  realtime status_episode_start = 0.0;
+  realtime status_rise_due = NEVER;
+  realtime status_high_until = NEVER;
+  realtime ready_rise_time = -1.0;
+  realtime ring_release_time = 0.0;
+  realtime core_release_time = 0.0;
+  bit status_fell = 1'b0;
+  bit status_held_low = 1'b0;
+
+  always @(posedge clk) begin : status_watch
+    if (!rst_n && reset_edges == 3) begin
+      status_rise_due = $realtime + STATUS_RISE_NS;
+    end
+    if (rst_n && in_ready === 1'b1 && ready_rise_time < 0.0) begin
+      ready_rise_time = $realtime;
+      if (ready_rise_time < core_release_time + READY_AFTER_NS) begin
+        fail($sformatf("in_ready rose %0.1f ns after the release of the core reset",
+                       ready_rise_time - core_release_time));
+      end
+    end
+  end
+
+  always @(negedge ring_rst_n) begin : ring_episode
+    status_episode_start = $realtime;
+    status_fell = 1'b0;
+    status_held_low = rst_n && ready_rise_time >= 0.0;
+    control_value = ALL_ENGINES;
+  end
+
+  always @(posedge ring_rst_n) begin : ring_release
+    ring_release_time = $realtime;
+  end
+
+  function automatic void note_status(input logic [31:0] value, input realtime address_time);
+    if (address_time < status_episode_start || address_time < status_rise_due) begin
+      return;
+    end
+    status_samples++;
+    if (!value[8] && address_time <= status_high_until) begin
+      fail($sformatf("STATUS reads %08h at %0t with the core in reset or just released", value, address_time));
+    end
+    if (value[8] && status_held_low) begin
+      fail($sformatf("STATUS reads %08h at %0t after a ring reset, with the core holding its mask", value, address_time));
+    end
+    if (value[8] && status_fell) begin
+      fail($sformatf("STATUS[8] rose again at %0t after it had fallen since the reset", address_time));
+    end
+    if (value[8] && ready_rise_time >= 0.0 && address_time > ready_rise_time) begin
+      fail($sformatf("STATUS[8] reads 1 at %0t, after in_ready rose at %0t", address_time, ready_rise_time));
+    end
+    if (!value[8]) begin
+      status_fell = 1'b1;
+    end
+  endfunction
+
   // CASE FILES
   string cases_dir = "tests/cases";
   logic [71:0] input_memory[SEGMENTS * SEGMENT_BEATS];
@@ -489,6 +569,7 @@ module millau_t1_tb;
   int serial_tag[SERIALS];
   int serial_engine[SERIALS];
   int serial_state[SERIALS];
+  int serial_coded_engine[SERIALS];
   logic [3:0] serial_flags[SERIALS];
   logic [1:0] serial_band[SERIALS];
   int tag_serial[256];
@@ -757,6 +838,7 @@ module millau_t1_tb;
       fail($sformatf("case block %0d carries flags %04b, the framing rules give %04b",
                      pool, expected[27:24], serial_flags[serial]));
     end
+    serial_coded_engine[serial] = int'(out_data[23:22]);
     expected[27:24] = serial_flags[serial];
     expected[23:22] = serial_engine[serial] >= 0 ? 2'(serial_engine[serial]) : out_data[23:22];
     if (out_data !== expected) begin
@@ -907,7 +989,17 @@ module millau_t1_tb;
   task automatic assert_core_reset();
     @(posedge clk);
     #1;
+    assert_core_reset_now();
+  endtask
+
+  function automatic void assert_core_reset_now();
     rst_n = 1'b0;
+    status_episode_start = $realtime;
+    status_rise_due = NEVER;
+    status_high_until = NEVER;
+    status_fell = 1'b0;
+    status_held_low = 1'b0;
+    ready_rise_time = -1.0;
     for (int s = 0; s < serials; s++) begin
       if (serial_state[s] == STATE_OPEN || serial_state[s] == STATE_ENDED) begin
         serial_state[s] = STATE_LOST;
@@ -925,12 +1017,46 @@ module millau_t1_tb;
       note_counter(counter, 0);
     end
     last_engine = ENGINES - 1;
-  endtask
+  endfunction
+
+  function automatic void note_core_release();
+    core_release_time = $realtime;
+    status_high_until = $realtime + RELEASE_HIGH_NS;
+  endfunction
 
   task automatic release_core_reset();
     @(posedge clk);
     #1;
     rst_n = 1'b1;
+    note_core_release();
+  endtask
+
+  // Moves an edge that would meet a clk edge by 0.25 ns, where the sampled level
+  // would depend on the order of events.
+  task automatic clear_of_clk();
+    realtime phase;
+
+    phase = $realtime - last_clk_edge;
+    if (phase < 0.1 || phase > period_ns - 0.1) begin
+      #0.25;
+    end
+  endtask
+
+  task automatic assert_core_reset_at(input realtime when);
+    if (when > $realtime) begin
+      #(when - $realtime);
+    end
+    clear_of_clk();
+    assert_core_reset_now();
+  endtask
+
+  task automatic release_core_reset_at(input realtime when);
+    if (when > $realtime) begin
+      #(when - $realtime);
+    end
+    clear_of_clk();
+    rst_n = 1'b1;
+    note_core_release();
   endtask
 
   task automatic core_reset(input int cycles);
@@ -942,11 +1068,40 @@ module millau_t1_tb;
   endtask
 
   // RING ACCESS
+  task automatic finish_read(input int transaction, input logic [7:0] address, output logic [31:0] value,
+                             output bit executed);
+    ring.wait_for(transaction, value);
+    executed = !ring.was_cut(transaction);
+    if (executed && address == REG_STATUS) begin
+      note_status(value, ring.address_time(transaction));
+    end
+  endtask
+
+  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit executed);
+    int transaction;
+
+    ring.queue_packet(OP_READ, 6'd0, address, 32'h0, 1, transaction);
+    finish_read(transaction, address, value, executed);
+  endtask
+
   task automatic read_register(input logic [7:0] address, output logic [31:0] value);
-    ring.read(address, value);
+    bit executed;
+
+    ring_read(address, value, executed);
+    if (!executed) begin
+      fail($sformatf("a ring reset cut the read of register %02h", address));
+    end
+  endtask
+
+  task automatic queue_control_write(input logic [2:0] mask, output int transaction);
+    ring.queue_packet(OP_WRITE, 6'd0, REG_CONTROL, {29'd0, mask}, 1, transaction);
+    control_value = mask;
   endtask
 
   task automatic write_register(input logic [7:0] address, input logic [31:0] value);
+    if (address == REG_CONTROL) begin
+      control_value = value[2:0];
+    end
     ring.write(address, value);
   endtask
 
@@ -1082,16 +1237,138 @@ module millau_t1_tb;
     end
   endfunction
 
+  // RING TRAFFIC
+  // Reads of ID, CONTROL and STATUS follow each other while polling is set. Each is
+  // queued on a rising ring_clk edge, clear of the falling edge at which a ring reset
+  // starts and CONTROL returns to its reset value. A read cut by a ring reset is
+  // counted and not judged.
+  bit polling = 1'b0;
+  bit poller_running = 1'b0;
+  int polls_done = 0;
+  int polls_cut = 0;
+
+  task automatic ring_poller();
+    logic [7:0] addresses[3] = '{REG_ID, REG_CONTROL, REG_STATUS};
+    logic [7:0] address;
+    logic [31:0] value;
+    logic [2:0] control_expected;
+    bit executed;
+
+    for (int index = 0; polling; index++) begin
+      @(posedge ring_clk);
+      address = addresses[index % 3];
+      control_expected = control_value;
+      ring_read(address, value, executed);
+      if (!executed) begin
+        polls_cut++;
+        continue;
+      end
+      polls_done++;
+      if (address == REG_ID && value !== ID_VALUE) begin
+        fail($sformatf("ID reads %08h in passing traffic", value));
+      end
+      if (address == REG_CONTROL && value !== {29'd0, control_expected}) begin
+        fail($sformatf("CONTROL reads %08h in passing traffic, expected %0h", value, control_expected));
+      end
+    end
+    poller_running = 1'b0;
+  endtask
+
+  task automatic start_polling();
+    polling = 1'b1;
+    poller_running = 1'b1;
+    fork
+      ring_poller();
+    join_none
+  endtask
+
+  task automatic stop_polling();
+    polling = 1'b0;
+    while (poller_running) begin
+      @(negedge ring_clk);
+    end
+  endtask
+
+  // FIRST BLOCK TASKS
+  // A block of one beat with in_first and in_last is padded and has P = 0, so its
+  // trailer alone tells which engine took it. One expectation serves every copy.
+  localparam int MASK_TURNS = 6;
+  logic [2:0] mask_turns[MASK_TURNS] = '{3'b110, 3'b101, 3'b100, 3'b011, 3'b010, 3'b001};
+  int mask_turn = 0;
+  int single_pool = -1;
+
+  function automatic int lowest_engine(input logic [2:0] mask);
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      if (mask[engine]) begin
+        return engine;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int next_engine(input logic [2:0] mask, input int previous);
+    for (int step = 1; step <= ENGINES; step++) begin
+      if (mask[(previous + step) % ENGINES]) begin
+        return (previous + step) % ENGINES;
+      end
+    end
+    return -1;
+  endfunction
+
+  // the next mask whose first block goes to another engine
+  function automatic logic [2:0] other_mask(input logic [2:0] mask);
+    logic [2:0] next;
+
+    do begin
+      next = mask_turns[mask_turn % MASK_TURNS];
+      mask_turn++;
+    end while (lowest_engine(next) == lowest_engine(mask));
+    return next;
+  endfunction
+
+  function automatic void queue_single_beat();
+    queued_beat_t item;
+
+    if (single_pool < 0) begin
+      single_pool = add_empty_block(2'd2, 4'b0001);
+    end
+    item.pool = single_pool;
+    item.beat = {4'd0, 1'b1, 1'b1, 2'd2, 64'd0};
+    source_queue.push_back(item);
+  endfunction
+
+  function automatic int coded_engine(input int serial);
+    if (serial >= serials || serial_state[serial] != STATE_DONE) begin
+      fail($sformatf("block %0d, the first after the reset, never completed", serial));
+      return -1;
+    end
+    return serial_coded_engine[serial];
+  endfunction
+
+  // STATUS is read until the first block after a reset has started, and once more.
+  task automatic watch_first_block(input int first_serial, input int timeout_us);
+    logic [31:0] value;
+    realtime start;
+
+    start = $realtime;
+    while (serials == first_serial) begin
+      read_register(REG_STATUS, value);
+      if ($realtime - start > timeout_us * 1000.0) begin
+        fail($sformatf("the first block after the reset had not started after %0d us", timeout_us));
+        return;
+      end
+    end
+    read_register(REG_STATUS, value);
+  endtask
+
   // TESTS
+  // The core is released after the ring, as the interface requires at power-on:
+  // until the ring's reset has acted, its handshake registers hold random values.
   task automatic start_run();
     ring.start_reset(12);
     rst_n = 1'b0;
-    repeat (12) begin
-      @(posedge clk);
-    end
-    #1;
-    rst_n = 1'b1;
     ring.wait_reset_released();
+    release_core_reset();
     repeat (8) begin
       @(negedge ring_clk);
     end
@@ -1252,6 +1529,10 @@ module millau_t1_tb;
     load_case("bands", "", 0);
 
     // READ EVERY REGISTER
+    read_register(REG_ID, value);
+    if (value[11:8] !== RING_REVISION) begin
+      fail($sformatf("ID reads revision %0d, expected %0d", value[11:8], RING_REVISION));
+    end
     expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
     expect_register(REG_CONTROL, {29'd0, ALL_ENGINES}, 32'hFFFF_FFFF);
     poll_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 20);
@@ -1407,6 +1688,9 @@ module millau_t1_tb;
     logic [2:0] mask;
     int transaction;
     int header_slot;
+    int first_serial;
+    int engine;
+    bit executed;
 
     set_mask(3'b110);
     load_case("core_reset", "_0", 0);
@@ -1506,6 +1790,67 @@ module millau_t1_tb;
     end
     expect_register(REG_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF);
     check_counters();
+
+    // RESET IN MID-TRAFFIC WITH RING FRAMES
+    // Reads pass through the ring during the whole reset, so STATUS is sampled on
+    // both sides of E4 and of the fixing edge.
+    set_mask(3'b011);
+    first_serial = serials;
+    queue_block(1, 0);
+    queue_block(1, 1);
+    start_polling();
+    while (!(frame_open && frame_serial == first_serial + 1 && frame_count >= 60)) begin
+      wait_cycles(1);
+      if (source_queue.size() == 0 && !source_holding) begin
+        fail("block 1 of the second core_reset segment never reached its beat 60");
+        finish_run();
+      end
+    end
+    core_reset(10);
+    queue_block(1, 3);
+    wait_quiet(4000);
+    stop_polling();
+    check_all_done();
+    if (polls_done < 20 || blocks_lost < 4) begin
+      fail($sformatf("%0d reads passed and %0d blocks were lost around the reset", polls_done, blocks_lost));
+    end
+    check_counters();
+
+    // WRITE IN THE FIRST RING CYCLE AFTER A RELEASE
+    // The write goes out in the first ring cycle after the release and the first
+    // block in the first clk cycle. Where STATUS[8] reads 1 after the write, the first
+    // block must follow it. The next block is offered after the write's transfer and
+    // is predicted from the engine that took the first.
+    set_mask(3'b100);
+    assert_core_reset();
+    first_serial = serials;
+    mask_known = 1'b0;
+    hold_block_starts = 1'b1;
+    queue_single_beat();
+    repeat (12) begin
+      @(posedge clk);
+    end
+    release_core_reset();
+    hold_block_starts = 1'b0;
+    queue_control_write(3'b011, transaction);
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, transaction);
+    finish_read(transaction, REG_STATUS, value, executed);
+    wait_quiet(100);
+    engine = coded_engine(first_serial);
+    if (engine != lowest_engine(3'b011) && (value[8] || engine != lowest_engine(3'b100))) begin
+      fail($sformatf("STATUS reads %08h after the write of 011 over 100, and the first block went to engine %0d",
+                     value, engine));
+    end
+    $display("core_reset: STATUS[8] read %0d after a write in the first ring cycle, first block on engine %0d",
+             value[8], engine);
+    poll_register(REG_STATUS, 32'h0, 32'h0000_0300, 20);
+    core_mask = 3'b011;
+    mask_known = 1'b1;
+    last_engine = engine;
+    queue_single_beat();
+    wait_quiet(100);
+    check_all_done();
+    check_counters();
   endtask
 
   task automatic test_ring_reset();
@@ -1513,6 +1858,7 @@ module millau_t1_tb;
     int transaction;
     int watched_pool;
     int first_serial;
+    bit executed;
 
     set_mask(3'b011);
     load_case("ring_reset", "", 0);
@@ -1600,6 +1946,522 @@ module millau_t1_tb;
     wait_quiet(4000);
     check_all_done();
     check_counters();
+
+    // RESET IN MID-TRAFFIC WITH RING FRAMES
+    // Blocks and reads flow across the reset, which falls inside a read frame. The
+    // master stops that frame and sends nothing in the four cycles after the release.
+    // The mask is the reset value throughout, so every engine stays predicted.
+    set_mask(ALL_ENGINES);
+    ring.guard_release = 1'b1;
+    ring.cut_on_reset = 1'b1;
+    first_serial = serials;
+    for (int b = 0; b < 3; b++) begin
+      queue_block(0, b);
+    end
+    start_polling();
+    while (!(frame_open && frame_serial == first_serial + 1 && frame_count >= 100)) begin
+      wait_cycles(1);
+    end
+    do begin
+      @(posedge ring_clk);
+    end while (!(ring_in_frame && ring.transmit_queue.size() > 2));
+    expected_errors = '0;
+    ring.start_reset(10);
+    wait_quiet(4000);
+    stop_polling();
+    if (polls_cut == 0) begin
+      fail("the ring reset cut no read frame");
+    end
+    check_all_done();
+    check_counters();
+
+    // FIRST BEAT AFTER A RING RESET
+    // A block offered in the first clk cycle after the release starts before the reset
+    // value of CONTROL can arrive, so it keeps the old mask. The block after it is
+    // offered once that transfer has ended and takes the reset value.
+    set_mask(3'b010);
+    queue_single_beat();
+    wait_quiet(2000);
+    first_serial = serials;
+    hold_block_starts = 1'b1;
+    queue_single_beat();
+    ring.start_reset(10);
+    @(posedge ring_rst_n);
+    hold_block_starts = 1'b0;
+    ring.queue_packet(OP_READ, 6'd0, REG_CONTROL, 32'h0, 1, transaction);
+    finish_read(transaction, REG_CONTROL, value, executed);
+    if (value !== {29'd0, ALL_ENGINES}) begin
+      fail($sformatf("CONTROL reads %08h in the first cycle allowed after a ring reset", value));
+    end
+    read_register(REG_STATUS, value);
+    while (serials == first_serial) begin
+      wait_cycles(1);
+    end
+    poll_register(REG_STATUS, 32'h0, 32'h0000_0300, 20);
+    core_mask = ALL_ENGINES;
+    queue_single_beat();
+    wait_quiet(4000);
+    check_all_done();
+    ring.guard_release = 1'b0;
+    ring.cut_on_reset = 1'b0;
+    check_counters();
+  endtask
+
+  // FIRST BLOCK AFTER A CORE RESET
+  // The write's completion edge lies 14 ring cycles after the edge at which the
+  // packets are queued: a read of six bytes and a gap, then the write's six bytes.
+  localparam int WRITE_EDGE_CYCLES = 14;
+  localparam int FIXING_SWEEPS = 3;
+  localparam int COARSE_POINTS = 13;
+  localparam real COARSE_FIRST_NS = -25.0;
+  localparam real COARSE_STEP_NS = 50.0;
+  localparam real FINE_STEP_NS = 50.0 / 6.0;
+  localparam real PHASE_SHIFT_NS = 1.1;
+  // Bounds of the fixing edge after a release with no transfer in flight: the core
+  // is ready 213 ns after the release, or by 280 ns where the wait starts at its E4,
+  // and the ring node sees that two to three ring edges later, between 263 and 430 ns
+  // after the release. The upper bound allows for a write that completes one edge
+  // earlier than counted.
+  localparam real CARRIED_BELOW_NS = 250.0;
+  localparam real MISSED_ABOVE_NS = 490.0;
+  localparam int CUT_POINTS = 24;
+  localparam real CUT_FIRST_NS = 40.0;
+  localparam real CUT_STEP_NS = 30.0;
+  localparam int RING_CUT_POINTS = 21;
+  localparam real RING_CUT_FIRST_NS = -25.0;
+  localparam real RING_CUT_STEP_NS = 30.0;
+
+  int fixing_points = 0;
+  int fixing_open = 0;
+  int fixing_closed = 0;
+  int fixing_closed_new = 0;
+  int fixing_closed_old = 0;
+  int late_carried = 0;
+  real late_carried_max = 0.0;
+  bit phase_bins[14] = '{default: 1'b0};
+
+  // One point: CONTROL is written with a mask whose first block goes to another
+  // engine, with its completion lead_ns after the release of rst_n.
+  task automatic fixing_point(input real lead_ns, output bit open, output bit carried);
+    logic [2:0] old_mask;
+    logic [2:0] new_mask;
+    logic [31:0] in_reset;
+    logic [31:0] after_write;
+    logic [31:0] settled;
+    int first_serial;
+    int read_in_reset;
+    int write;
+    int read_after;
+    realtime write_edge;
+    int engine;
+    bit executed;
+    string outcome;
+
+    old_mask = control_value;
+    new_mask = other_mask(old_mask);
+    assert_core_reset();
+    first_serial = serials;
+
+    // the beat is offered from E4 on, after the tile's last chance to take it
+    while (status_rise_due == NEVER) begin
+      @(posedge clk);
+    end
+    queue_single_beat();
+
+    // the first read's address byte at the first ring edge 250 ns after E4
+    do begin
+      @(posedge ring_clk);
+    end while ($realtime + 2.0 * RING_PERIOD_NS < status_rise_due || ring.transmit_queue.size() > 0);
+    phase_bins[int'(($realtime - last_clk_edge) / 1.0) % 14] = 1'b1;
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read_in_reset);
+    queue_control_write(new_mask, write);
+
+    // The read after the write comes 100 to 250 ns after its completion, so that some
+    // reads fall between in_ready rising and a late fixing edge.
+    ring.queue_gap(fixing_points % 4);
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read_after);
+    write_edge = $realtime + WRITE_EDGE_CYCLES * RING_PERIOD_NS;
+    release_core_reset_at(write_edge - lead_ns);
+    finish_read(read_in_reset, REG_STATUS, in_reset, executed);
+    finish_read(read_after, REG_STATUS, after_write, executed);
+    // no write is in flight, so no transfer may start before the core is ready
+    if (in_reset[9:8] !== 2'b01) begin
+      fail($sformatf("STATUS reads %08h 250 ns after E4 of a core reset with no write in flight", in_reset));
+    end
+    // The core took the marked transfer before in_ready rose, and its acknowledge
+    // reaches the ring node within 170 ns, so STATUS[9] is settled 200 ns later.
+    while (ready_rise_time < 0.0) begin
+      @(posedge clk);
+      if ($realtime > write_edge + 20_000.0) begin
+        fail("in_ready had not risen 20 us after the write");
+        finish_run();
+      end
+    end
+    do begin
+      @(posedge ring_clk);
+    end while ($realtime < ready_rise_time + 100.0);
+    read_register(REG_STATUS, settled);
+    wait_quiet(100);
+
+    // which mask the first block followed
+    engine = coded_engine(first_serial);
+    fixing_points++;
+    if (engine != lowest_engine(new_mask) && engine != lowest_engine(old_mask)) begin
+      fail($sformatf("the first block went to engine %0d, under neither mask %03b nor %03b",
+                     engine, old_mask, new_mask));
+    end else if (after_write[8] && engine != lowest_engine(new_mask)) begin
+      fail($sformatf("STATUS[8] read 1 after the write of %03b, yet the first block followed %03b (lead %0.2f ns)",
+                     new_mask, old_mask, lead_ns));
+    end else if (lead_ns <= CARRIED_BELOW_NS && engine != lowest_engine(new_mask)) begin
+      fail($sformatf("a write completed %0.2f ns after the release missed the first block", lead_ns));
+    end
+    open = after_write[8];
+    carried = engine == lowest_engine(new_mask);
+    if (carried && settled[9]) begin
+      fail($sformatf("STATUS reads %08h after the marked transfer that carried the write (lead %0.2f ns)",
+                     settled, lead_ns));
+    end
+
+    // a write that missed the first block applies from the next block after its transfer
+    if (!carried) begin
+      poll_register(REG_STATUS, 32'h0, 32'h0000_0200, 20);
+      queue_single_beat();
+      wait_quiet(100);
+      if (coded_engine(first_serial + 1) != next_engine(new_mask, engine)) begin
+        fail($sformatf("the block after the first went to engine %0d after the write of %03b (lead %0.2f ns)",
+                       coded_engine(first_serial + 1), new_mask, lead_ns));
+      end
+    end
+    if (lead_ns >= MISSED_ABOVE_NS && carried) begin
+      late_carried++;
+      late_carried_max = lead_ns > late_carried_max ? lead_ns : late_carried_max;
+    end
+    if (after_write[8]) begin
+      fixing_open++;
+    end else begin
+      fixing_closed++;
+      if (engine == lowest_engine(new_mask)) begin
+        fixing_closed_new++;
+      end else begin
+        fixing_closed_old++;
+      end
+      outcome = "old";
+      if (carried) begin
+        outcome = "written";
+      end
+      $display("first_mask: write %0.2f ns after the release, STATUS[8] read 0, first block on engine %0d under the %s mask",
+               lead_ns, engine, outcome);
+    end
+  endtask
+
+  // One point: a second core reset lands delay_ns after the release of the first,
+  // around the fixing edge and the transfer that it starts. A mask written during
+  // the second reset must reach the first block.
+  task automatic reset_in_transfer_point(input real delay_ns);
+    logic [2:0] mask;
+    logic [31:0] value;
+    realtime released;
+    int first_serial;
+    int write;
+    int read;
+    int engine;
+    bit executed;
+
+    assert_core_reset();
+    repeat (12) begin
+      @(posedge clk);
+    end
+    release_core_reset();
+    released = $realtime;
+    mask = other_mask(control_value);
+    assert_core_reset_at(released + delay_ns);
+    first_serial = serials;
+    hold_block_starts = 1'b1;
+    queue_single_beat();
+    queue_control_write(mask, write);
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read);
+    finish_read(read, REG_STATUS, value, executed);
+    if (!value[8]) begin
+      fail($sformatf("STATUS reads %08h after a CONTROL write during a core reset", value));
+    end
+
+    // a read in the first ring cycle and a beat in the first clk cycle after the release
+    release_core_reset();
+    hold_block_starts = 1'b0;
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read);
+    finish_read(read, REG_STATUS, value, executed);
+    watch_first_block(first_serial, 20);
+    wait_quiet(100);
+    engine = coded_engine(first_serial);
+    if (engine != lowest_engine(mask)) begin
+      fail($sformatf("the first block after a reset %0.2f ns into the fixing went to engine %0d, not under %03b",
+                     delay_ns, engine, mask));
+    end
+  endtask
+
+  int ring_cut_taken = 0;
+  int ring_cut_open = 0;
+  int ring_cut_written = 0;
+  int ring_cut_reset_value = 0;
+
+  // One point: the ring reset falls lead_ns after the core's release, around the
+  // fixing edge. A core that raised in_ready before the reset keeps the written mask
+  // and STATUS[8] reads 0 after the ring's release. Where STATUS[8] reads 1 there,
+  // the first block gets the reset value of CONTROL. Either mask is allowed otherwise,
+  // and where the first block kept the written mask, the next one takes the reset value.
+  task automatic ring_reset_in_fixing_point(input real lead_ns, input logic [2:0] mask);
+    logic [31:0] status;
+    logic [31:0] control;
+    realtime ring_edge;
+    int first_serial;
+    int read_status;
+    int read_control;
+    int engine;
+    bit executed;
+    bit taken;
+    string outcome;
+
+    set_mask(mask);
+    mask_known = 1'b0;
+    assert_core_reset();
+    repeat (12) begin
+      @(posedge clk);
+    end
+    first_serial = serials;
+    queue_single_beat();
+    @(posedge ring_clk);
+    ring_edge = $realtime + 13.5 * RING_PERIOD_NS;
+    fork
+      release_core_reset_at(ring_edge - lead_ns);
+    join_none
+    repeat (13) begin
+      @(posedge ring_clk);
+    end
+    ring.start_reset(10);
+    @(negedge ring_rst_n);
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read_status);
+    ring.queue_packet(OP_READ, 6'd0, REG_CONTROL, 32'h0, 1, read_control);
+    finish_read(read_status, REG_STATUS, status, executed);
+    finish_read(read_control, REG_CONTROL, control, executed);
+    if (control !== {29'd0, ALL_ENGINES}) begin
+      fail($sformatf("CONTROL reads %08h in the first cycle allowed after a ring reset", control));
+    end
+    watch_first_block(first_serial, 20);
+    wait_quiet(100);
+
+    engine = coded_engine(first_serial);
+    taken = ready_rise_time >= 0.0 && ready_rise_time < ring_edge;
+    if (engine != lowest_engine(mask) && engine != lowest_engine(ALL_ENGINES)) begin
+      fail($sformatf("the first block went to engine %0d, under neither %03b nor the reset value", engine, mask));
+    end else if (taken && (status[8] || engine != lowest_engine(mask))) begin
+      fail($sformatf("the core took %03b before the ring reset, yet STATUS reads %08h and the block went to engine %0d",
+                     mask, status, engine));
+    end else if (status[8] && engine != lowest_engine(ALL_ENGINES)) begin
+      fail($sformatf("STATUS[8] read 1 after the ring reset, yet the first block went to engine %0d", engine));
+    end
+    ring_cut_taken += taken;
+    ring_cut_open += status[8];
+    if (engine == lowest_engine(mask)) begin
+      ring_cut_written++;
+
+      // the reset value follows and applies from the next block start
+      poll_register(REG_STATUS, 32'h0, 32'h0000_0200, 20);
+      queue_single_beat();
+      wait_quiet(100);
+      if (coded_engine(first_serial + 1) != next_engine(ALL_ENGINES, engine)) begin
+        fail($sformatf("the block after the first went to engine %0d, not under the reset value of CONTROL",
+                       coded_engine(first_serial + 1)));
+      end
+    end else begin
+      ring_cut_reset_value++;
+    end
+    if (!status[8]) begin
+      outcome = "the reset value";
+      if (engine == lowest_engine(mask)) begin
+        outcome = "the written mask";
+      end
+      $display("first_mask: ring reset %0.2f ns after the release, STATUS[8] read 0, first block on engine %0d under %s",
+               lead_ns, engine, outcome);
+    end
+  endtask
+
+  task automatic test_first_mask();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] control;
+    int read_id;
+    int read_control;
+    int read_status;
+    int write;
+    int first_serial;
+    int engine;
+    bit executed;
+    int phases;
+    logic [2:0] ring_masks[3] = '{3'b110, 3'b010, 3'b100};
+    real lead;
+    real last_open;
+    real first_missed;
+    bit open;
+    bit carried;
+
+    // POWER-ON
+    // Both resets from time zero, the ring released first. Reads go out in the first
+    // cycle allowed after the ring's release, and a mask written while the core is
+    // still in reset must reach its first block.
+    ring.guard_release = 1'b1;
+    mask_known = 1'b0;
+    first_serial = serials;
+    hold_block_starts = 1'b1;
+    queue_single_beat();
+    ring.queue_packet(OP_READ, 6'd0, REG_ID, 32'h0, 1, read_id);
+    ring.queue_packet(OP_READ, 6'd0, REG_CONTROL, 32'h0, 1, read_control);
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read_status);
+    finish_read(read_id, REG_ID, value, executed);
+    if (value !== ID_VALUE || value[11:8] !== RING_REVISION) begin
+      fail($sformatf("ID reads %08h (revision %0d), expected %08h", value, value[11:8], ID_VALUE));
+    end
+    finish_read(read_control, REG_CONTROL, control, executed);
+    finish_read(read_status, REG_STATUS, status, executed);
+    if (control !== {29'd0, ALL_ENGINES} || status !== 32'h0000_0300) begin
+      fail($sformatf("CONTROL reads %08h and STATUS %08h after power-on", control, status));
+    end
+    queue_control_write(3'b110, write);
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read_status);
+    finish_read(read_status, REG_STATUS, status, executed);
+    if (!status[8]) begin
+      fail($sformatf("STATUS reads %08h after a CONTROL write with the core in reset", status));
+    end
+    release_core_reset();
+    hold_block_starts = 1'b0;
+    watch_first_block(first_serial, 20);
+    wait_quiet(100);
+    engine = coded_engine(first_serial);
+    if (engine != 1) begin
+      fail($sformatf("the first block after power-on went to engine %0d, not under 110", engine));
+    end
+
+    // WRITE AGAINST THE FIXING EDGE
+    // A coarse pass finds the last point at which STATUS[8] still reads 1 after the
+    // write and the first at which the write misses the first block. The fine pass
+    // fills the span between them in steps of a sixth of a ring cycle. The ring clock
+    // is shifted against clk between sweeps.
+    for (int sweep = 0; sweep < FIXING_SWEEPS; sweep++) begin
+      ring_shift_ns = sweep == 0 ? 0.0 : PHASE_SHIFT_NS;
+      last_open = -NEVER;
+      first_missed = NEVER;
+      for (int point = 0; point < COARSE_POINTS; point++) begin
+        lead = COARSE_FIRST_NS + point * COARSE_STEP_NS;
+        fixing_point(lead, open, carried);
+        if (open) begin
+          last_open = lead;
+          first_missed = NEVER;
+        end else if (!carried && first_missed == NEVER) begin
+          first_missed = lead;
+        end
+      end
+      if (last_open == -NEVER || first_missed == NEVER) begin
+        fail($sformatf("sweep %0d found no span from STATUS[8] reading 1 to the write missing the first block",
+                       sweep));
+        continue;
+      end
+      for (int point = 1; last_open + point * FINE_STEP_NS < first_missed - 0.1; point++) begin
+        fixing_point(last_open + point * FINE_STEP_NS, open, carried);
+      end
+    end
+    phases = 0;
+    foreach (phase_bins[i]) begin
+      phases += phase_bins[i];
+    end
+    $display("first_mask: %0d points, STATUS[8] read 1 at %0d and 0 at %0d (%0d with the written mask, %0d with the old), ring edges in %0d of 14 one-ns bins after clk",
+             fixing_points, fixing_open, fixing_closed, fixing_closed_new, fixing_closed_old, phases);
+    if (fixing_open == 0 || fixing_closed == 0) begin
+      fail("the sweep did not cross the fixing edge");
+    end
+    if (late_carried > 0) begin
+      fail($sformatf("writes that completed %0.2f to %0.2f ns after the release reached the first block at %0d points, later than the fixing edge can come",
+                     MISSED_ABOVE_NS, late_carried_max, late_carried));
+    end
+
+    // CORE RESET DURING THE FIXING TRANSFER
+    for (int point = 0; point < CUT_POINTS; point++) begin
+      reset_in_transfer_point(CUT_FIRST_NS + point * CUT_STEP_NS);
+    end
+
+    // RING RESET DURING THE FIXING TRANSFER
+    for (int point = 0; point < RING_CUT_POINTS; point++) begin
+      ring_reset_in_fixing_point(RING_CUT_FIRST_NS + point * RING_CUT_STEP_NS, ring_masks[point % 3]);
+    end
+    $display("first_mask: %0d ring resets around the fixing edge: first block under the written mask at %0d and under the reset value at %0d, in_ready up before the reset at %0d, STATUS[8] read 1 after the release at %0d",
+             RING_CUT_POINTS, ring_cut_written, ring_cut_reset_value, ring_cut_taken, ring_cut_open);
+    if (ring_cut_written == 0 || ring_cut_reset_value == 0) begin
+      fail("the ring resets did not fall on both sides of the core's take of the mask");
+    end
+
+    // BOTH RESETS AT ONCE, CORE RELEASED FIRST
+    // The core must wait for the mask fixed after the ring's release, the reset value.
+    set_mask(3'b100);
+    mask_known = 1'b0;
+    @(posedge ring_clk);
+    ring.start_reset(20);
+    @(negedge ring_rst_n);
+    assert_core_reset_now();
+    first_serial = serials;
+    repeat (12) begin
+      @(posedge clk);
+    end
+    queue_single_beat();
+    release_core_reset();
+    ring.queue_packet(OP_READ, 6'd0, REG_CONTROL, 32'h0, 1, read_control);
+    finish_read(read_control, REG_CONTROL, control, executed);
+    if (control !== {29'd0, ALL_ENGINES}) begin
+      fail($sformatf("CONTROL reads %08h after both resets", control));
+    end
+    watch_first_block(first_serial, 20);
+    wait_quiet(100);
+    if (ready_rise_time < ring_release_time) begin
+      fail("in_ready rose before the ring reset was released");
+    end
+    engine = coded_engine(first_serial);
+    if (engine != lowest_engine(ALL_ENGINES)) begin
+      fail($sformatf("the first block after both resets went to engine %0d, not under the reset value", engine));
+    end
+
+    // BOTH RESETS AT ONCE, RING RELEASED FIRST
+    // A write in the first cycle allowed after the ring's release, with the core
+    // still in reset, must reach the first block.
+    set_mask(3'b001);
+    mask_known = 1'b0;
+    @(posedge ring_clk);
+    ring.start_reset(10);
+    @(negedge ring_rst_n);
+    assert_core_reset_now();
+    first_serial = serials;
+    hold_block_starts = 1'b1;
+    queue_single_beat();
+    queue_control_write(3'b110, write);
+    ring.queue_packet(OP_READ, 6'd0, REG_STATUS, 32'h0, 1, read_status);
+    finish_read(read_status, REG_STATUS, status, executed);
+    if (!status[8]) begin
+      fail($sformatf("STATUS reads %08h after a CONTROL write with the core in reset", status));
+    end
+    release_core_reset();
+    hold_block_starts = 1'b0;
+    watch_first_block(first_serial, 20);
+    wait_quiet(100);
+    engine = coded_engine(first_serial);
+    if (engine != 1) begin
+      fail($sformatf("the first block after both resets went to engine %0d, not under 110", engine));
+    end
+
+    // back to every engine, predicted again
+    set_mask(ALL_ENGINES);
+    core_mask = ALL_ENGINES;
+    mask_known = 1'b1;
+    core_reset(10);
+    queue_single_beat();
+    wait_quiet(100);
+    check_all_done();
+    check_counters();
   endtask
 
   // The input backs up once no beat is taken for the given number of cycles.
@@ -1712,7 +2574,9 @@ module millau_t1_tb;
 
     // the ERRORS rounds of the framing run need crossings that repeat exactly
     ring_locked = test_name == "framing";
-    start_run();
+    if (test_name != "first_mask") begin
+      start_run();
+    end
     case (test_name)
       "bands": run_case("bands");
       "edge": run_case("edge");
@@ -1730,6 +2594,7 @@ module millau_t1_tb;
       "ring_reset": test_ring_reset();
       "stall": test_stall();
       "workload": test_workload();
+      "first_mask": test_first_mask();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
