`timescale 1ns / 1ps

module t1_ring_node_eco1_tb;

`ifdef WRONG_EXPECTATION
  localparam logic [31:0] IDENTIFICATION = 32'h4D543103;
`else
  localparam logic [31:0] IDENTIFICATION = 32'h4D543203;
`endif

  // The idle byte is STATUS's address, so that the node's read multiplexer
  // shows the live STATUS word in every ring cycle without a frame.
  localparam logic [7:0] RING_IDLE_DATA = 8'h08;
  localparam int         ERROR_LIMIT = 500;

  `include "t1_ring_node_harness.svh"

  // DESIGN
  logic control_first;
  logic core_ready;

  t1_ring_node #(
    .ENGINES(ENGINES)
  ) dut_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .control_req(control_req),
    .control_mask(control_mask),
    .control_first(control_first),
    .control_ack(control_ack),
    .control_valid(control_valid),
    .core_ready(core_ready),
    .status_req(status_req),
    .status_busy(status_busy),
    .status_blocks_in(status_blocks_in),
    .status_blocks_out(status_blocks_out),
    .status_bytes_out(status_bytes_out),
    .status_errors(status_errors),
    .status_ack(status_ack)
  );

  t1_ring_core #(
    .ENGINES(ENGINES)
  ) dut_core (
    .clk(clk),
    .rst(rst),
    .control_req(control_req),
    .control_mask(control_mask),
    .control_first(control_first),
    .control_ack(control_ack),
    .control_valid(control_valid),
    .core_ready(core_ready),
    .engine_mask(engine_mask),
    .engine_busy(engine_busy),
    .block_started(block_started),
    .trailer_sent(trailer_sent),
    .bytes_sent(bytes_sent),
    .error_events(error_events),
    .status_req(status_req),
    .status_busy(status_busy),
    .status_blocks_in(status_blocks_in),
    .status_blocks_out(status_blocks_out),
    .status_bytes_out(status_bytes_out),
    .status_errors(status_errors),
    .status_ack(status_ack)
  );

  // RULE FAILURES
  // A rule checked at every edge reports once per case, to keep the log short.
  bit reported [string];

  task automatic fail_rule(input string rule, input string message);
    string key = {case_name, "/", rule};
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      fail(message);
    end
  endtask

  // RECORDS
  realtime            fix_times [$];
  logic [ENGINES-1:0] fix_masks [$];
  realtime            transfer_times [$];
  logic [ENGINES-1:0] transfer_masks [$];
  logic               transfer_marks [$];
  realtime            capture_times [$];
  logic [ENGINES-1:0] capture_masks [$];
  logic               capture_marks [$];
  logic               capture_ready [$];
  realtime            write_times [$];
  realtime            status8_rises [$];
  realtime            status8_falls [$];
  realtime            ring_e4_time = 0;
  realtime            ring_r4_time = 0;
  realtime            core_e4_time = 0;
  realtime            core_r4_time = 0;
  realtime            ready_time = 0;
  realtime            valid_time = 0;
  int                 valid_falls = 0;
  logic               ready_blocked = 1'b0;   // a request held core_ready low at the 16th edge

  task automatic clear_records();
    fix_times.delete();
    fix_masks.delete();
    transfer_times.delete();
    transfer_masks.delete();
    transfer_marks.delete();
    capture_times.delete();
    capture_masks.delete();
    capture_marks.delete();
    capture_ready.delete();
    write_times.delete();
    status8_rises.delete();
    status8_falls.delete();
    valid_falls = 0;
    ready_blocked = 1'b0;
  endtask

  // RING SIDE RULES
  // Each ring edge is judged from the levels before it, taken through the
  // bench's own copies of the synchronizers, so that a fault in the node's
  // synchronizers cannot hide one in the fixing edge or in STATUS[8].
  logic [1:0]         ready_stages = '0;
  logic [1:0]         valid_stages = '0;
  logic [1:0]         ack_stages = '0;
  logic [1:0]         status_request_stages = '0;
  logic               open_expected = 1'b1;   // first block's mask not yet fixed
  logic               open_next = 1'b1;
  logic               fix_due = 1'b0;
  logic               ring_reset_before = 1'b1;
  logic               request_before = 1'b0;
  logic [ENGINES-1:0] mask_before = '0;
  logic               first_before = 1'b0;
  logic               status8_before = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst && !ring_reset_before) begin
      ring_e4_time = $realtime;
    end
    if (!ring_rst && ring_reset_before) begin
      ring_r4_time = $realtime;
    end
    if (dut_ring.write_control) begin
      write_times.push_back($realtime);
    end

    fix_due = !ring_rst && open_expected && ready_stages[1] && !control_req && !ack_stages[1];
    open_next = ring_rst || !ready_stages[1] || (open_expected && !fix_due);
    ring_reset_before = ring_rst;
    request_before = control_req;
    mask_before = control_mask;
    first_before = control_first;

    ready_stages <= {ready_stages[0], core_ready};
    valid_stages <= {valid_stages[0], control_valid};
    ack_stages <= {ack_stages[0], control_ack};
    status_request_stages <= {status_request_stages[0], status_req};
  end

  always @(negedge ring_clk) begin
    logic status8;

    checks++;
    if (dut_ring.core_ready_sync !== ready_stages[1] || dut_ring.control_valid_sync !== valid_stages[1] ||
        dut_ring.control_ack_sync !== ack_stages[1] || dut_ring.status_req_sync !== status_request_stages[1]) begin
      fail_rule("ring synchronizers", "a ring-side synchronizer does not follow its input two edges late");
    end

    if (fix_due) begin
      fix_times.push_back($realtime - ring_half_period);
      fix_masks.push_back(control_mask);
      if (control_req !== 1'b1 || control_first !== 1'b1) begin
        fail_rule("fixing edge", "no marked transfer starts at the fixing edge");
      end else if (control_mask !== dut_ring.control_value) begin
        fail_rule("fixing mask", $sformatf("the marked transfer carries %b, CONTROL holds %b", control_mask, dut_ring.control_value));
      end
    end else if (control_req && !request_before && control_first) begin
      fail_rule("mark", "a transfer that starts outside the fixing edge is marked");
    end

    if (control_req && !request_before) begin
      transfer_times.push_back($realtime - ring_half_period);
      transfer_masks.push_back(control_mask);
      transfer_marks.push_back(control_first);
    end
    if (request_before && control_mask !== mask_before) begin
      fail_rule("held mask", "control_mask changed at an edge with the request up");
    end
    if (request_before && control_first !== first_before) begin
      fail_rule("held mark", "control_first changed at an edge with the request up");
    end

    open_expected = open_next;
    if (!ring_rst && dut_ring.byte_data == RING_IDLE_DATA) begin
      checks++;
      status8 = dut_ring.read_value[8];
      if (status8 !== (open_expected && !valid_stages[1])) begin
        fail_rule("STATUS[8]", $sformatf("STATUS[8] reads %b, expected %b", status8, open_expected && !valid_stages[1]));
      end
      if (status8 && !status8_before) begin
        status8_rises.push_back($realtime);
      end
      if (!status8 && status8_before) begin
        status8_falls.push_back($realtime);
      end
      status8_before = status8;
    end
  end

  // CORE SIDE RULES
  logic [1:0]         request_stages = '0;
  logic [1:0]         status_ack_stages = '0;
  int                 running_edges = 0;      // core edges out of reset, R4 counted as the first
  logic               core_reset_before = 1'b1;
  logic               capture_due = 1'b0;
  logic               ready_next = 1'b0;
  logic               valid_next = 1'b0;
  logic [ENGINES-1:0] mask_next = '1;

  always @(posedge clk) begin
    if (rst && !core_reset_before) begin
      core_e4_time = $realtime;
    end
    if (!rst && core_reset_before) begin
      core_r4_time = $realtime;
    end
    core_reset_before = rst;
    running_edges = rst ? 0 : running_edges + 1;

    capture_due = !rst && request_stages[1] && !control_ack;
    ready_next = !rst && (core_ready || (running_edges >= 16 && !request_stages[1]));
    valid_next = !rst && (control_valid || (capture_due && control_first && core_ready));
    mask_next = rst ? '1 : capture_due ? control_mask : engine_mask;
    if (!rst && running_edges == 16 && request_stages[1]) begin
      ready_blocked = 1'b1;
    end
    if (capture_due) begin
      capture_times.push_back($realtime);
      capture_masks.push_back(control_mask);
      capture_marks.push_back(control_first);
      capture_ready.push_back(core_ready);
    end

    request_stages <= {request_stages[0], control_req};
    status_ack_stages <= {status_ack_stages[0], status_ack};
  end

  always @(negedge clk) begin
    checks++;
    if (dut_core.control_req_sync !== request_stages[1] || dut_core.status_ack_sync !== status_ack_stages[1]) begin
      fail_rule("core synchronizers", "a core-side synchronizer does not follow its input two edges late");
    end
    if (core_ready !== ready_next) begin
      fail_rule("core ready", $sformatf("core_ready is %b at core edge %0d after the release, expected %b",
                                        core_ready, running_edges, ready_next));
    end
    if (control_valid !== valid_next) begin
      fail_rule("control valid", $sformatf("control_valid is %b, expected %b", control_valid, valid_next));
    end
    if (engine_mask !== mask_next) begin
      fail_rule("engine mask", $sformatf("engine_mask is %b, expected %b", engine_mask, mask_next));
    end
  end

  always @(posedge core_ready) begin
    ready_time = $realtime;
  end

  always @(posedge control_valid) begin
    valid_time = $realtime;
  end

  always @(negedge control_valid) begin
    valid_falls++;
  end

  // CASE STEPS
  function automatic realtime core_period();
    return 2 * core_half_period;
  endfunction

  function automatic realtime ring_period();
    return 2 * ring_half_period;
  endfunction

  function automatic bit same_time(input realtime first, input realtime second);
    return first > second - 0.1 && first < second + 0.1;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  task automatic expect_true(input string failure, input bit condition);
    checks++;
    if (!condition) begin
      fail(failure);
    end
  endtask

  // A check that the case set up the situation it is named after.
  task automatic expect_setup(input string what, input bit condition);
    checks++;
    if (!condition) begin
      fail({"the case did not arise: ", what});
    end
  endtask

  task automatic expect_time(input string what, input realtime seen, input realtime low, input realtime high);
    checks++;
    if (seen < low - 0.1 || seen > high + 0.1) begin
      fail($sformatf("%s at %.1f ns, expected %.1f to %.1f ns", what, seen, low, high));
    end
  endtask

  task automatic hold_core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_fixing_edges(input int count);
    int cycles = 0;
    while (fix_times.size() < count && cycles < 400) begin
      @(negedge ring_clk);
      cycles++;
    end
    expect_true($sformatf("%0d fixing edges, expected %0d", fix_times.size(), count), fix_times.size() >= count);
  endtask

  task automatic wait_core_ready();
    int cycles = 0;
    while (core_ready !== 1'b1 && cycles < 400) begin
      @(negedge clk);
      cycles++;
    end
    expect_true("core_ready did not rise", core_ready === 1'b1);
  endtask

  // Waits for the falling ring edge after the first synchronizer flop has taken core_ready.
  task automatic wait_ready_at_ring();
    int cycles = 0;
    do begin
      @(negedge ring_clk);
      cycles++;
    end while (ready_stages[0] !== 1'b1 && cycles < 100);
    expect_true("core_ready did not reach the ring node", ready_stages[0] === 1'b1);
  endtask

  task automatic wait_request();
    int cycles = 0;
    while (control_req !== 1'b1 && cycles < 100) begin
      @(negedge ring_clk);
      cycles++;
    end
    expect_true("no control request", control_req === 1'b1);
  endtask

  task automatic wait_acknowledge();
    int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (control_ack !== 1'b1 && cycles < 400);
    expect_true("no control acknowledge", control_ack === 1'b1);
  endtask

  task automatic expect_status8(input string what, input logic expected);
    logic [31:0] value;
    ring_read(8'h08, value);
    expect_equal({"STATUS[8] ", what}, 32'(value[8]), 32'(expected));
  endtask

  // Index of the first capture at or after a time, or -1.
  function automatic int capture_after(input realtime when);
    foreach (capture_times[index]) begin
      if (capture_times[index] > when - 0.1) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Waits for control_valid and checks the capture that raised it: a marked
  // transfer taken while ready, carrying the first block's mask.
  task automatic expect_first_mask(input logic [ENGINES-1:0] expected);
    int cycles = 0;
    int index;
    while (control_valid !== 1'b1 && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    expect_true("control_valid did not rise", control_valid === 1'b1);
    if (control_valid === 1'b1) begin
      index = capture_after(valid_time);
      if (index < 0 || !same_time(capture_times[index], valid_time)) begin
        fail("control_valid rose without a capture");
      end else begin
        expect_equal("mask of the first block", 32'(capture_masks[index]), 32'(expected));
        expect_true("control_valid rose on an unmarked transfer", capture_marks[index] === 1'b1);
        expect_true("control_valid rose on a transfer taken while not ready", capture_ready[index] === 1'b1);
      end
    end
  endtask

  // Releases the core reset at the first falling core edge from a planned time.
  realtime core_release_time;
  event    core_release_planned;

  always @(core_release_planned) begin
    wait_until(core_release_time);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Sends a CONTROL write and releases the core reset so that the core becomes
  // ready between edges + 1 and edges ring edges before the write completes.
  // With nothing in flight the fixing edge then comes edges - 2 ring edges
  // before the write. A write started at a falling ring edge completes 8.5
  // ring periods later, and a core released at a falling core edge is ready
  // 18.5 core periods later. The core must be in reset, with nothing in flight.
  task automatic write_around_release(input int edges, input logic [ENGINES-1:0] value, output realtime write_time);
    realtime anchor;
    realtime ready_planned;
    realtime release_planned;
    int      delay = -1;

    @(negedge ring_clk);
    anchor = $realtime;
    do begin
      delay++;
      write_time = anchor + (delay + 8.5) * ring_period();
      ready_planned = write_time - (edges + 1) * ring_period() + (ring_period() - core_period()) / 2;
      release_planned = ready_planned - 18.5 * core_period();
    end while (release_planned < anchor);

    core_release_time = release_planned;
    -> core_release_planned;
    repeat (delay) @(negedge ring_clk);
    ring_write(8'h04, 32'(value));
    expect_setup("the write completes at the planned edge", write_times.size() > 0 && same_time(write_times[$], write_time));
    expect_setup("the core becomes ready at the planned time",
                 ready_time > ready_planned - 0.1 && ready_time < ready_planned + core_period());
  endtask

  // CASES
  task automatic case_power_on();
    start_case("power-on, both resets released together");
    repeat (10) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge ring_rst);
    expect_register("ID in the first cycle after the ring reset", 8'h00, IDENTIFICATION);
    expect_first_mask(3'b111);
    settle();
    expect_equal("fixing edges after power-on", fix_times.size(), 1);
    expect_register("STATUS after power-on", 8'h08, 32'h0);
  endtask

  task automatic case_id();
    logic [31:0] value;
    start_case("ID reads revision 2");
    ring_read(8'h00, value);
    expect_equal("ID", value, IDENTIFICATION);
    expect_equal("ID[11:8]", 32'(value[11:8]), 32'd2);
  endtask

  task automatic case_core_reset_seen();
    start_case("core reset: core not ready from E4, STATUS[8] within 250 ns");
    clear_records();
    expect_setup("the core holds a mask", core_ready === 1'b1 && control_valid === 1'b1);
    @(negedge ring_clk);
    rst_n = 1'b0;
    do @(negedge clk); while (rst !== 1'b1);
    expect_true("core_ready low before E4", core_ready === 1'b1);
    @(negedge clk);
    expect_setup("E4 is the last core edge", same_time(core_e4_time, $realtime - core_half_period));
    expect_true("core_ready high after E4", core_ready === 1'b0);
    expect_true("control_valid high after E4", control_valid === 1'b0);
    wait_until(core_e4_time + 250);
    expect_equal("STATUS[8] rises after the core reset", status8_rises.size(), 1);
    if (status8_rises.size() > 0) begin
      expect_time("STATUS[8] rise", status8_rises[0], core_e4_time, core_e4_time + 250);
    end

    // the snapshot registers keep their last values
    expect_register("STATUS in core reset", 8'h08, 32'h101);
    expect_register("BLOCKS_IN in core reset", 8'h0C, 32'(blocks_in_count));
    expect_register("BYTES_OUT in core reset", 8'h14, 32'(bytes_out_count));
    expect_equal("transfers during the core reset", transfer_times.size(), 0);
    expect_true("core_ready rose in reset", core_ready === 1'b0);
  endtask

  task automatic case_release_alone();
    realtime release_time;
    start_case("core release: ready at the 16th edge, fixing edge 2 to 3 ring cycles later");
    clear_records();
    @(negedge clk);
    rst_n = 1'b1;
    release_time = $realtime;
    wait_core_ready();
    expect_time("core_ready rise", ready_time, core_r4_time + 15 * core_period(), core_r4_time + 15 * core_period());
    wait_fixing_edges(1);
    if (fix_times.size() > 0) begin
      expect_time("fixing edge", fix_times[0], ready_time + 2 * ring_period(), ready_time + 3 * ring_period());
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h3);
      expect_equal("STATUS[8] falls", status8_falls.size(), 1);
      if (status8_falls.size() > 0) begin
        expect_time("STATUS[8] fall", status8_falls[0], fix_times[0], fix_times[0] + ring_half_period);
      end
    end
    expect_first_mask(3'b011);
    $display("release to control_valid: %.0f ns", valid_time - release_time);

    settle();
    blocks_in_count = 0;
    blocks_out_count = 0;
    bytes_out_count = 0;
    expect_register("BLOCKS_IN after the core reset", 8'h0C, 32'h0);
    expect_register("BYTES_OUT after the core reset", 8'h14, 32'h0);
    ring_write(8'h04, 32'h6);
    ring_write(8'h04, 32'h3);
    settle();
    expect_status8("after the fixing edge and two writes", 1'b0);
    expect_equal("transfers after the release", transfer_times.size(), 3);
    expect_equal("fixing edges until the next reset", fix_times.size(), 1);
    expect_equal("STATUS[8] rises after the fixing edge", status8_rises.size(), 0);
    check_masks_agree(3'b011);
  endtask

  task automatic case_write_in_reset();
    int first_capture;
    start_case("write during a core reset: request from before the release taken first");
    clear_records();
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    expect_register("STATUS in core reset", 8'h08, 32'h101);
    ring_write(8'h04, 32'h6);
    expect_register("STATUS with a write waiting", 8'h08, 32'h301);
    expect_register("CONTROL in core reset", 8'h04, 32'h6);
    expect_setup("the request is up at the release", control_req === 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    expect_first_mask(3'b110);
    first_capture = capture_after(core_r4_time);
    expect_setup("a capture after the release", first_capture >= 0);
    if (first_capture >= 0) begin
      expect_time("capture of the request from before the release", capture_times[first_capture], core_r4_time, core_r4_time);
      expect_equal("mask taken from the request before the release", 32'(capture_masks[first_capture]), 32'h6);
      expect_true("the request from before the release is taken while ready", capture_ready[first_capture] === 1'b0);
    end
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() > 0) begin
      expect_true("fixing edge before the core is ready", fix_times[0] > ready_time);
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h6);
    end
    settle();
    check_masks_agree(3'b110);
  endtask

  // The node takes a fixing edge for the earlier release just after E4 of
  // the next core reset, before its synchronizer has seen the reset.
  task automatic case_fix_after_e4_fast();
    int marked_capture;
    start_case("fixing edge in the first 250 ns after E4, before the node sees the reset");
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready_at_ring();
    clear_records();
    hold_core_reset(8);
    expect_first_mask(3'b110);
    settle();

    expect_equal("fixing edges", fix_times.size(), 2);
    if (fix_times.size() == 2) begin
      expect_setup("the first fixing edge comes after E4", fix_times[0] > core_e4_time);
      expect_time("first fixing edge", fix_times[0], core_e4_time, core_e4_time + 250);
      expect_true("STATUS[8] does not rise exactly once after the early fixing edge", status8_rises.size() == 1);
      if (status8_rises.size() > 0) begin
        expect_time("STATUS[8] rise after the early fixing edge", status8_rises[0], fix_times[0], fix_times[0] + 3 * ring_period());
      end
      expect_true("second fixing edge before the core is ready", fix_times[1] > ready_time);
      marked_capture = capture_after(core_r4_time);
      expect_setup("the early marked transfer reaches the core", marked_capture >= 0 && capture_marks[marked_capture] === 1'b1);
      if (marked_capture >= 0) begin
        expect_true("the early marked transfer is taken while ready", capture_ready[marked_capture] === 1'b0);
        expect_equal("mask taken from the early marked transfer", 32'(capture_masks[marked_capture]), 32'h6);
      end
      $display("fixing edge %.1f ns after E4, STATUS[8] high again %.1f ns after it", fix_times[0] - core_e4_time,
               status8_rises.size() > 0 ? status8_rises[0] - fix_times[0] : -1.0);
    end
    check_masks_agree(3'b110);
  endtask

  // At a ring clock of 10 MHz the fixing edge comes almost 200 ns after E4,
  // and its request is still up when the core has waited its 16 cycles.
  task automatic case_fix_after_e4_slow();
    realtime anchor;
    realtime ready_edge;
    realtime release_planned;
    int      marked_capture;
    int      edges = 0;

    start_case("marked request from before the release, ring clock at 10 MHz");
    @(negedge ring_clk);
    ring_half_period = 50ns;
    ring_write(8'h04, 32'h5);
    settle();
    rst_n = 1'b0;
    repeat (12) @(posedge clk);

    @(negedge ring_clk);
    anchor = $realtime;
    do begin
      edges++;
      ready_edge = anchor + (edges - 0.5) * ring_period();
      release_planned = ready_edge - ring_period() + 10 - 18.5 * core_period();
    end while (release_planned < anchor);
    wait_until(release_planned);
    @(negedge clk);
    rst_n = 1'b1;
    wait_until(ready_edge - 3 * core_period() + 2);
    clear_records();
    hold_core_reset(8);
    expect_first_mask(3'b101);
    settle();

    expect_equal("fixing edges", fix_times.size(), 2);
    if (fix_times.size() == 2) begin
      expect_setup("the first fixing edge comes after E4", fix_times[0] > core_e4_time);
      expect_time("first fixing edge", fix_times[0], core_e4_time, core_e4_time + 250);
      expect_setup("the request holds core_ready low at the 16th edge", ready_blocked);
      expect_true("core_ready rose while the request was up", ready_time > core_r4_time + 15.5 * core_period());
      expect_true("STATUS[8] does not rise exactly once after the early fixing edge", status8_rises.size() == 1);
      if (status8_rises.size() > 0) begin
        expect_time("STATUS[8] rise after the early fixing edge", status8_rises[0], fix_times[0], fix_times[0] + 3 * ring_period());
      end
      marked_capture = capture_after(core_r4_time);
      expect_setup("the early marked transfer reaches the core", marked_capture >= 0 && capture_marks[marked_capture] === 1'b1);
      if (marked_capture >= 0) begin
        expect_true("the early marked transfer is taken while ready", capture_ready[marked_capture] === 1'b0);
        expect_equal("mask taken from the early marked transfer", 32'(capture_masks[marked_capture]), 32'h5);
      end
      $display("fixing edge %.1f ns after E4, core_ready %.1f ns after R4", fix_times[0] - core_e4_time, ready_time - core_r4_time);
    end

    @(negedge ring_clk);
    ring_half_period = 25ns;
    settle();
    check_masks_agree(3'b101);
  endtask

  task automatic case_fix_behind_transfer();
    realtime write_time;
    int      unmarked_capture;
    start_case("fixing edge delayed while an earlier transfer ends");
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    clear_records();
    write_around_release(0, 3'b010, write_time);
    expect_first_mask(3'b010);
    settle();

    expect_setup("an unmarked transfer starts after the write", transfer_times.size() == 2 && transfer_marks[0] === 1'b0);
    expect_equal("fixing edges", fix_times.size(), 1);
    if (transfer_times.size() == 2 && fix_times.size() == 1) begin
      expect_setup("the transfer is in flight when the node sees the core ready",
                   transfer_times[0] < ready_time + 2 * ring_period() + 0.1);
      expect_true("fixing edge before the earlier transfer ended", fix_times[0] > ready_time + 3 * ring_period() + 0.1);
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h2);
      expect_true("STATUS[8] fell before the fixing edge", status8_falls.size() == 1 && status8_falls[0] > fix_times[0]);
      $display("fixing edge %.1f ns after core_ready", fix_times[0] - ready_time);
      unmarked_capture = capture_after(transfer_times[0]);
      expect_setup("the core takes the unmarked transfer while ready",
                   unmarked_capture >= 0 && capture_marks[unmarked_capture] === 1'b0 && capture_ready[unmarked_capture] === 1'b1);
    end
    check_masks_agree(3'b010);
  endtask

  task automatic case_write_before_fix();
    realtime write_time;
    start_case("write completing one edge before the fixing edge");
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    clear_records();
    write_around_release(1, 3'b100, write_time);
    expect_first_mask(3'b100);
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_setup("the write completes one edge before the fixing edge", same_time(fix_times[0], write_time + ring_period()));
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h4);
    end
    expect_equal("transfers after the write", transfer_times.size(), 1);
    expect_register("STATUS after the marked transfer", 8'h08, 32'h1);
    check_masks_agree(3'b100);
  endtask

  task automatic case_write_at_fix();
    realtime write_time;
    start_case("write completing at the fixing edge");
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    clear_records();
    write_around_release(2, 3'b001, write_time);
    expect_true("CONTROL marked pending by a write at the fixing edge", dut_ring.control_pending === 1'b0);
    expect_first_mask(3'b001);
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_setup("the write completes at the fixing edge", same_time(fix_times[0], write_time));
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h1);
    end
    expect_equal("transfers after the write", transfer_times.size(), 1);
    expect_register("STATUS after the marked transfer", 8'h08, 32'h1);
    check_masks_agree(3'b001);
  endtask

  task automatic case_write_after_fix();
    realtime write_time;
    start_case("write completing one edge after the fixing edge");
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    clear_records();
    write_around_release(3, 3'b110, write_time);
    expect_status8("just after the fixing edge", 1'b0);
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_setup("the write completes one edge after the fixing edge", same_time(fix_times[0], write_time - ring_period()));
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h1);
    end
    expect_equal("transfers", transfer_times.size(), 2);
    if (transfer_times.size() == 2) begin
      expect_true("the write's own transfer is marked", transfer_marks[1] === 1'b0);
      expect_equal("mask of the write's own transfer", 32'(transfer_masks[1]), 32'h6);
      expect_true("the write's own transfer starts before the first block's mask arrives", transfer_times[1] > valid_time);
    end
    expect_equal("captures", capture_times.size(), 2);
    if (capture_times.size() == 2) begin
      expect_true("the first block's mask arrives with a later transfer", same_time(capture_times[0], valid_time));
      expect_equal("mask of the first block", 32'(capture_masks[0]), 32'h1);
    end
    check_masks_agree(3'b110);
  endtask

  task automatic case_core_reset_in_fix();
    int marked_capture;
    start_case("core reset during the transfer that fixes the mask");
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready_at_ring();
    @(negedge ring_clk);
    clear_records();
    hold_core_reset(8);
    expect_first_mask(3'b110);
    settle();

    expect_equal("fixing edges", fix_times.size(), 2);
    if (fix_times.size() == 2) begin
      expect_setup("the core reset acts during the fixing transfer", fix_times[0] < core_e4_time && fix_times[0] > core_e4_time - ring_period());
      expect_true("STATUS[8] does not rise exactly once after the core reset", status8_rises.size() == 1);
      if (status8_rises.size() > 0) begin
        expect_time("STATUS[8] rise", status8_rises[0], core_e4_time, core_e4_time + 250);
      end
      marked_capture = capture_after(core_r4_time);
      expect_setup("the marked transfer reaches the core after the release", marked_capture >= 0 && capture_marks[marked_capture] === 1'b1);
      if (marked_capture >= 0) begin
        expect_true("the interrupted marked transfer is taken while ready", capture_ready[marked_capture] === 1'b0);
      end
      expect_true("second fixing edge before the core is ready", fix_times[1] > ready_time);
    end
    check_masks_agree(3'b110);
  endtask

  task automatic case_core_reset_in_transfer();
    start_case("core reset during a control transfer");
    clear_records();
    ring_write(8'h04, 32'h3);
    wait_request();
    hold_core_reset(10);
    expect_first_mask(3'b011);
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h3);
    end
    check_masks_agree(3'b011);
  endtask

  task automatic case_ring_reset_holding();
    start_case("ring reset alone, core holding a mask");
    ring_write(8'h04, 32'h2);
    settle();
    ring_access(2'b10, 6'd0, 8'h00, 32'h0, 3);
    expect_register("ERRORS before the ring reset", 8'h18, 32'h10);
    clear_records();
    hold_ring_reset(8);
    @(negedge ring_rst);
    expect_register("CONTROL in the first cycle after the ring reset", 8'h04, 32'h7);
    expect_status8("after a ring reset with the core holding a mask", 1'b0);
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_time("fixing edge", fix_times[0], ring_r4_time, ring_r4_time);
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h7);
    end
    expect_equal("STATUS[8] rises", status8_rises.size(), 0);
    expect_equal("control_valid falls", valid_falls, 0);
    expect_register("ERRORS after the ring reset", 8'h18, 32'h0);
    check_masks_agree(3'b111);
  endtask

  // The core clock stops with the acknowledge high, so the handshake is
  // still open when the ring logic runs again.
  task automatic case_ring_reset_in_transfer();
    logic [ENGINES-1:0] mask_in_reset;
    start_case("ring reset during a control transfer");
    clear_records();
    ring_write(8'h04, 32'h5);
    wait_acknowledge();
    core_clock_on = 1'b0;
    hold_ring_reset(8);
    @(negedge ring_rst);
    mask_in_reset = engine_mask;
    repeat (4) @(negedge ring_clk);
    expect_setup("the acknowledge is still high after the ring reset", ack_stages[1] === 1'b1);
    expect_status8("after a ring reset during a transfer", 1'b0);
    expect_equal("fixing edges while the acknowledge is high", fix_times.size(), 0);
    expect_equal("core mask during the ring reset", 32'(mask_in_reset), 32'h5);
    @(negedge ring_clk);
    core_clock_on = 1'b1;
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_true("fixing edge while the acknowledge was high", fix_times[0] > ring_r4_time + 4 * ring_period());
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h7);
    end
    expect_equal("STATUS[8] rises", status8_rises.size(), 0);
    expect_equal("control_valid falls", valid_falls, 0);
    check_masks_agree(3'b111);
  endtask

  task automatic case_ring_reset_in_fix_taken();
    int falls;
    int rises;
    start_case("ring reset during the fixing transfer, taken by the core");
    ring_write(8'h04, 32'h4);
    settle();
    hold_core_reset(10);
    clear_records();
    wait_fixing_edges(1);
    falls = valid_falls;
    rises = status8_rises.size();
    hold_ring_reset(8);
    @(negedge ring_rst);
    expect_setup("the core took the marked transfer before the ring reset", valid_time > fix_times[0] && valid_time < ring_e4_time);
    expect_status8("after the ring reset", 1'b0);
    settle();
    expect_equal("fixing edges", fix_times.size(), 2);
    if (fix_times.size() == 2) begin
      expect_equal("mask of the first marked transfer", 32'(fix_masks[0]), 32'h4);
      expect_time("second fixing edge", fix_times[1], ring_r4_time, ring_r4_time);
      expect_equal("mask of the second marked transfer", 32'(fix_masks[1]), 32'h7);
    end
    expect_equal("STATUS[8] rises after the fixing edge", status8_rises.size(), rises);
    expect_equal("control_valid falls after the fixing edge", valid_falls, falls);
    check_masks_agree(3'b111);
  endtask

  // The core clock stops once the core is ready, so the core cannot take
  // the marked transfer before the ring reset ends it.
  task automatic case_ring_reset_in_fix_missed();
    start_case("ring reset during the fixing transfer, not taken by the core");
    ring_write(8'h04, 32'h2);
    settle();
    hold_core_reset(10);
    wait_core_ready();
    core_clock_on = 1'b0;
    clear_records();
    wait_fixing_edges(1);
    hold_ring_reset(8);
    repeat (8) @(negedge ring_clk);
    expect_setup("the core took nothing while its clock was stopped", capture_times.size() == 0);
    core_clock_on = 1'b1;
    expect_first_mask(3'b111);
    settle();
    expect_equal("fixing edges", fix_times.size(), 2);
    if (fix_times.size() == 2) begin
      expect_equal("mask of the first marked transfer", 32'(fix_masks[0]), 32'h2);
      expect_time("second fixing edge", fix_times[1], ring_r4_time, ring_r4_time);
      expect_equal("mask of the second marked transfer", 32'(fix_masks[1]), 32'h7);
    end
    expect_equal("captures", capture_times.size(), 1);
    check_masks_agree(3'b111);
  endtask

  task automatic case_ring_reset_core_waiting();
    start_case("ring reset while the core waits, core ready at R4");
    ring_write(8'h04, 32'h1);
    settle();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    clear_records();
    hold_core_reset(8);
    wait_core_ready();
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    expect_first_mask(3'b111);
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_time("fixing edge", fix_times[0], ring_r4_time, ring_r4_time);
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h7);
    end
    check_masks_agree(3'b111);
  endtask

  task automatic case_both_resets();
    start_case("both resets at once, a write while STATUS[8] reads 1");
    clear_records();
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_rst);
    repeat (4) @(negedge ring_clk);
    expect_status8("with the core in reset", 1'b1);
    ring_write(8'h04, 32'h3);
    expect_status8("after the write", 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    expect_first_mask(3'b011);
    settle();
    expect_equal("fixing edges", fix_times.size(), 1);
    if (fix_times.size() == 1) begin
      expect_equal("mask of the marked transfer", 32'(fix_masks[0]), 32'h3);
    end
    check_masks_agree(3'b011);
  endtask

  // SEQUENCE
  initial begin
    case_power_on();
    case_id();

    start_case("registers, frames, snapshots and counters");
    register_checks();

    case_core_reset_seen();
    case_release_alone();
    case_write_in_reset();
    case_fix_after_e4_fast();
    case_fix_after_e4_slow();
    case_fix_behind_transfer();
    case_write_before_fix();
    case_write_at_fix();
    case_write_after_fix();
    case_core_reset_in_fix();
    case_core_reset_in_transfer();
    case_ring_reset_holding();
    case_ring_reset_in_transfer();
    case_ring_reset_in_fix_taken();
    case_ring_reset_in_fix_missed();
    case_ring_reset_core_waiting();
    case_both_resets();

    start_case("random writes");
    random_control_writes(40);

    // The handshake must not depend on the core being the faster side.
    core_half_period = 60ns;
    settle();
    random_control_writes(40);

    finish_run("t1_ring_node_eco1", 32'h0);
  end

  initial begin
    #4ms;
    $fatal(1, "watchdog: the test did not finish, in case %s", case_name);
  end

endmodule
