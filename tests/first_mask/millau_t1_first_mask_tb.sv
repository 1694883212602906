// White-box testbench of the first block's mask after a core reset.
`timescale 1ns/1ps

module millau_t1_first_mask_tb;

  localparam int ENGINES = 3;
  localparam int ERROR_LIMIT = 5000;
  localparam int REPORT_LIMIT = 4;
  localparam real RING_PHASE_NS = 17.3;
  localparam real SETTLE_NS = 0.1;
  localparam real STATUS_RISE_NS = 250.0;
  localparam int READY_WAIT_CYCLES = 16;
  localparam int STALE_WINDOW_EDGES = 3;
  localparam real FIRST_BLOCK_TIMEOUT_NS = 8000.0;
  localparam real WATCHDOG_US = 4000.0;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [1:0] OP_WRITE = 2'b01;

  // CLOCKS
  real period_ns = 13.333;
  real ring_period_ns = 50.0;
  real ring_shift_ns = 0.0;    // stretches the next ring half period once
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  realtime last_clk_edge = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    real stretch;

    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(RING_PHASE_NS);
    forever begin
      ring_clk = ~ring_clk;
      stretch = ring_shift_ns;
      ring_shift_ns = 0.0;
      #(ring_period_ns / 2.0 + stretch);
    end
  end

  always @(posedge clk) begin
    last_clk_edge = $realtime;
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        ring_rst_n;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [7:0]  master_data;
  logic        master_frame;
  logic [7:0]  ring_in_data;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic [7:0]  out_tag;
  logic        out_first;
  logic        out_last;
  logic        out_pass_valid;
  logic [15:0] out_pass_length;

  // Idle ring bytes carry the STATUS address, so that the node's read value at
  // every idle edge is what a read whose address byte arrived there would return.
  assign ring_in_data = master_frame ? master_data : ADDRESS_STATUS;

  millau_t1 dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (64'd0),
    .in_first        (1'b1),
    .in_last         (1'b1),
    .in_band         (2'd2),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (master_frame),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .out_valid       (out_valid),
    .out_ready       (1'b1),
    .out_data        (out_data),
    .out_keep        (out_keep),
    .out_tag         (out_tag),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_pass_valid  (out_pass_valid),
    .out_pass_length (out_pass_length),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

  millau_t1_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (master_data),
    .ring_in_frame  (master_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // REPORTING
  localparam int CHECKS = 16;
  localparam int STATUS8_RISE = 0;
  localparam int STATUS8_OPEN = 1;
  localparam int STATUS8_FIXED = 2;
  localparam int STATUS8_HELD = 3;
  localparam int FIX = 4;
  localparam int MARK = 5;
  localparam int CARRY = 6;
  localparam int HOLD = 7;
  localparam int COUNT = 8;
  localparam int WAIT = 9;
  localparam int READY = 10;
  localparam int VALID = 11;
  localparam int IN_READY = 12;
  localparam int FIRST_BLOCK = 13;
  localparam int COVERAGE = 14;
  localparam int RING = 15;

  string check_names[CHECKS] = '{"status8_rise", "status8_open", "status8_fixed", "status8_held", "fix", "mark",
                                 "carry", "hold", "count", "wait", "ready", "valid", "in_ready", "first_block",
                                 "coverage", "ring"};
  int check_failures[CHECKS] = '{default: 0};
  int errors = 0;
  string run_name = "resets";

  function automatic void fail(input int check, input string message);
    check_failures[check]++;
    errors++;
    if (check_failures[check] <= REPORT_LIMIT) begin
      $display("CHECK %s at %0.2f ns: %s", check_names[check], $realtime, message);
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic int lowest_engine(input logic [2:0] mask);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (mask[engine]) begin
        return engine;
      end
    end
    return -1;
  endfunction

  // RING DOMAIN MODEL
  // Each ring edge is judged from the levels sampled at the falling edge before it
  // and those settled just after it. The model follows the interface: the fixing
  // edge, the transfers that may start, and the STATUS[8] value a read would see.
  typedef struct packed {
    logic       rst;
    logic       req;
    logic       ack_sync;
    logic       ready_sync;
    logic       valid_sync;
    logic       write;
    logic [2:0] value;
    logic [2:0] mask;
    logic       first;
    logic       open;
    logic [7:0] byte_data;
    logic       read_bit;
  } ring_sample_t;

  function automatic ring_sample_t ring_sample();
    ring_sample_t sample;

    sample.rst = dut.ring_rst;
    sample.req = dut.u_ring_node.control_req;
    sample.ack_sync = dut.u_ring_node.control_ack_sync;
    sample.ready_sync = dut.u_ring_node.core_ready_sync;
    sample.valid_sync = dut.u_ring_node.control_valid_sync;
    sample.write = dut.u_ring_node.write_control;
    sample.value = dut.u_ring_node.control_value;
    sample.mask = dut.u_ring_node.control_mask;
    sample.first = dut.u_ring_node.control_first;
    sample.open = dut.u_ring_node.first_mask_open;
    sample.byte_data = dut.u_ring_node.byte_data;
    sample.read_bit = dut.u_ring_node.read_value[8];
    return sample;
  endfunction

  ring_sample_t ring_before;
  bit ring_sampled = 1'b0;
  int ring_edges = 0;

  bit open_model = 1'b1;
  bit pending_model = 1'b1;
  bit pending_from_ring_reset = 1'b1;
  int transfer_id = 0;
  int stale_edge = -100;

  // core reset episode, from E4 on
  realtime core_e4_time = -1.0e9;
  bit episode_active = 1'b0;
  int edges_after_e4 = 0;
  bit episode_fixed = 1'b0;
  int episode_fix_id = -1;
  logic [2:0] episode_fix_mask;
  realtime episode_fix_time = 0.0;
  bit rise_pending = 1'b0;
  real latest_rise = 0.0;
  int late_rises = 0;
  bit late_rise_seen = 1'b0;

  // figures
  int status_read_samples = 0;
  int status_expression_samples = 0;
  int status_free_samples = 0;
  int status_held_samples = 0;
  int transfers = 0;
  int fix_transfers = 0;
  int write_transfers = 0;
  int ring_reset_transfers = 0;
  int stale_fixes = 0;
  int stale_fixes_early = 0;
  int writes = 0;
  int writes_at_fix = 0;
  int ring_reset_edges_held = 0;
  bit fix_bins[14] = '{default: 1'b0};

  always @(negedge ring_clk) begin : ring_sampler
    ring_before = ring_sample();
    ring_sampled = 1'b1;
  end

  always @(posedge ring_clk) begin : ring_monitor
    realtime edge_time;
    real phase;
    ring_sample_t settled;

    edge_time = $realtime;
    phase = edge_time - last_clk_edge;
    #(SETTLE_NS);
    if (ring_sampled) begin
      settled = ring_sample();
      ring_edge(ring_before, settled, edge_time, phase);
    end
  end

  function automatic void judge_status(input ring_sample_t pre, input realtime edge_time);
    logic value;
    bit free;
    bit expected;
    int check;

    if (pre.byte_data == ADDRESS_STATUS) begin
      value = pre.read_bit;
      status_read_samples++;
    end else begin
      value = pre.open && !pre.valid_sync;
      status_expression_samples++;
    end
    if (rise_pending && value === 1'b1 && edge_time > core_e4_time) begin
      rise_pending = 1'b0;
      latest_rise = edge_time - core_e4_time > latest_rise ? edge_time - core_e4_time : latest_rise;
    end

    free = episode_active && !episode_fixed && edges_after_e4 < 4 && edge_time < core_e4_time + STATUS_RISE_NS;
    free = free || ring_edges - stale_edge <= STALE_WINDOW_EDGES;
    if (pre.valid_sync === 1'b1) begin
      expected = 1'b0;
      check = STATUS8_HELD;
      status_held_samples++;
    end else if (free) begin
      status_free_samples++;
      return;
    end else if (episode_active && !episode_fixed && edges_after_e4 < 4) begin
      expected = 1'b1;
      check = STATUS8_RISE;
    end else if (episode_active && !episode_fixed) begin
      expected = 1'b1;
      check = STATUS8_OPEN;
    end else begin
      expected = open_model;
      check = expected ? STATUS8_OPEN : STATUS8_FIXED;
    end
    if (value !== expected && check == STATUS8_RISE && !late_rise_seen) begin
      late_rise_seen = 1'b1;
      late_rises++;
    end
    if (value !== expected) begin
      fail(check, $sformatf("STATUS[8] would read %b at the ring edge at %0.2f ns, expected %b (E4 at %0.2f ns)",
                            value, edge_time, expected, core_e4_time));
    end
  endfunction

  function automatic void ring_edge(input ring_sample_t pre, input ring_sample_t post, input realtime edge_time,
                                    input real phase);
    bit idle;
    bit fix;
    bit start;
    bit stale;

    // The synchronizer's output shows a sample taken after E4 from the third edge
    // on, and STATUS[8] can follow it from the fourth.
    ring_edges++;
    if (episode_active && edge_time > core_e4_time) begin
      edges_after_e4++;
    end

    // logic in reset at this edge
    if (pre.rst !== 1'b0) begin
      open_model = 1'b1;
      pending_model = 1'b1;
      pending_from_ring_reset = 1'b1;
      rise_pending = 1'b0;
      return;
    end

    judge_status(pre, edge_time);
    if (pre.valid_sync === 1'b1 && pre.open === 1'b1) begin
      ring_reset_edges_held++;
    end

    idle = pre.req === 1'b0 && pre.ack_sync === 1'b0;
    fix = idle && open_model && pre.ready_sync === 1'b1;
    start = pre.req === 1'b0 && post.req === 1'b1;
    stale = fix && episode_active && edges_after_e4 >= 1 && edges_after_e4 < 3;
    if (pre.write === 1'b1) begin
      writes++;
    end

    // held word
    if (pre.req === 1'b1 && (post.mask !== pre.mask || post.first !== pre.first)) begin
      fail(HOLD, $sformatf("held word changed from %b/%b to %b/%b while the request was up",
                           pre.mask, pre.first, post.mask, post.first));
    end
    if (fix && !start) begin
      fail(FIX, "no transfer started at the fixing edge");
    end

    if (start) begin
      transfers++;
      transfer_id++;
      if (pre.ack_sync !== 1'b0) begin
        fail(HOLD, "a transfer started while the acknowledge of the last one was still seen");
      end
      if (post.first !== fix) begin
        fail(MARK, $sformatf("transfer %0d starts with mark %b, and the edge %s a fixing edge", transfer_id,
                             post.first, fix ? "is" : "is not"));
      end
      if (post.mask !== post.value) begin
        fail(CARRY, $sformatf("transfer %0d carries %b while CONTROL holds %b after its edge", transfer_id,
                              post.mask, post.value));
      end
      if (!fix && !pending_model && pre.write !== 1'b1) begin
        fail(COUNT, $sformatf("transfer %0d starts with no write to carry, no fixing edge and no ring reset",
                              transfer_id));
      end
      if (fix) begin
        fix_transfers++;
        writes_at_fix += pre.write === 1'b1;
        fix_bins[int'(phase) % 14] = 1'b1;
      end else if (pending_from_ring_reset) begin
        ring_reset_transfers++;
      end else begin
        write_transfers++;
      end
      pending_model = 1'b0;
      pending_from_ring_reset = 1'b0;
    end else begin
      if (pending_model && idle) begin
        fail(WAIT, "a write waits to be sent while no transfer is in flight");
      end
      pending_model = pending_model || pre.write === 1'b1;
    end

    // fixing edge
    if (pre.ready_sync !== 1'b1) begin
      open_model = 1'b1;
    end else if (fix) begin
      open_model = 1'b0;
      if (stale) begin
        stale_fixes++;
        stale_fixes_early += edge_time < core_e4_time + STATUS_RISE_NS;
        stale_edge = ring_edges;
      end else begin
        episode_fixed = 1'b1;
        episode_fix_id = transfer_id;
        episode_fix_mask = post.mask;
        episode_fix_time = edge_time;
      end
    end
  endfunction

  // CORE DOMAIN MODEL
  typedef struct packed {
    logic       rst;
    logic       req_sync;
    logic       ack;
    logic       first;
    logic [2:0] mask;
    logic       ready;
    logic       valid;
    logic       in_ready;
    logic [2:0] engine_valid;
    logic [2:0] engine_ready;
    logic       engine_first;
  } core_sample_t;

  function automatic core_sample_t core_sample();
    core_sample_t sample;

    sample.rst = dut.core_rst;
    sample.req_sync = dut.u_ring_core.control_req_sync;
    sample.ack = dut.u_ring_core.control_ack;
    sample.first = dut.control_first;
    sample.mask = dut.control_mask;
    sample.ready = dut.u_ring_core.core_ready;
    sample.valid = dut.u_ring_core.control_valid;
    sample.in_ready = in_ready;
    sample.engine_valid = dut.dist_valid;
    sample.engine_ready = dut.dist_ready;
    sample.engine_first = dut.dist_first;
    return sample;
  endfunction

  core_sample_t core_before;
  bit core_sampled = 1'b0;
  bit core_in_reset = 1'b0;
  int release_edges = 0;
  bit episode_taken = 1'b0;
  int captures_since_take = 0;
  bit first_block_pending = 1'b0;
  int first_block_engine = -1;

  int core_resets = 0;
  int first_blocks = 0;
  int first_blocks_judged = 0;
  int unready_marked_captures = 0;
  int early_captures = 0;
  int waits_with_request = 0;
  int latest_unready_capture = 0;

  always @(negedge clk) begin : core_sampler
    core_before = core_sample();
    core_sampled = 1'b1;
  end

  always @(posedge clk) begin : core_monitor
    realtime edge_time;
    core_sample_t settled;

    edge_time = $realtime;
    #(SETTLE_NS);
    if (core_sampled) begin
      settled = core_sample();
      core_edge(core_before, settled, edge_time);
    end
  end

  function automatic void core_edge(input core_sample_t pre, input core_sample_t post, input realtime edge_time);
    bit capture;
    bit take;
    bit ready_expected;
    int engine;

    // E4 of a core reset opens an episode
    if (pre.rst === 1'b1) begin
      if (!core_in_reset) begin
        core_resets++;
        core_e4_time = edge_time;
        episode_active = 1'b1;
        edges_after_e4 = 0;
        episode_fixed = 1'b0;
        episode_fix_id = -1;
        episode_taken = 1'b0;
        first_block_pending = 1'b1;
        rise_pending = 1'b1;
        late_rise_seen = 1'b0;
      end
      core_in_reset = 1'b1;
      release_edges = 0;
      return;
    end
    if (pre.rst !== 1'b0) begin
      return;
    end
    core_in_reset = 1'b0;
    release_edges++;

    // readiness: 16 cycles after the release, then the first cycle with no request seen
    ready_expected = pre.ready === 1'b1 || (release_edges >= READY_WAIT_CYCLES && pre.req_sync === 1'b0);
    if (post.ready !== ready_expected) begin
      fail(READY, $sformatf("core_ready is %b in cycle %0d after the release, with the request seen %b",
                            post.ready, release_edges, pre.req_sync));
    end
    if (release_edges == READY_WAIT_CYCLES && pre.req_sync === 1'b1) begin
      waits_with_request++;
    end

    // captures and the first block's mask
    capture = pre.req_sync === 1'b1 && pre.ack === 1'b0;
    take = capture && pre.first === 1'b1 && pre.ready === 1'b1;
    if (capture && pre.first === 1'b1 && pre.ready !== 1'b1) begin
      unready_marked_captures++;
      latest_unready_capture = release_edges > latest_unready_capture ? release_edges : latest_unready_capture;
    end
    if (capture && !take && pre.ready === 1'b1 && pre.valid === 1'b0) begin
      early_captures++;
    end
    if (pre.valid === 1'b0 && post.valid === 1'b1 && !take) begin
      fail(VALID, $sformatf("control_valid rose on a capture %b of a transfer with mark %b, core_ready %b",
                            capture, pre.first, pre.ready));
    end
    if (take && pre.valid === 1'b0 && post.valid !== 1'b1) begin
      fail(VALID, "the core took a marked transfer while ready and control_valid stayed low");
    end
    if (take && !episode_taken) begin
      if (transfer_id != episode_fix_id) begin
        fail(VALID, $sformatf("the core took transfer %0d as the first block's mask, the fixing edge started %0d",
                              transfer_id, episode_fix_id));
      end else if (pre.mask !== episode_fix_mask) begin
        fail(VALID, $sformatf("the core took mask %b, the fixing edge fixed %b", pre.mask, episode_fix_mask));
      end else begin
        episode_taken = 1'b1;
        captures_since_take = 0;
      end
    end else if (capture) begin
      captures_since_take++;
    end

    if (pre.in_ready === 1'b1 && !episode_taken) begin
      fail(IN_READY, "in_ready is high before the core took the transfer of the fixing edge");
    end

    // first block after the reset
    if (first_block_pending && pre.engine_first === 1'b1 && |(pre.engine_valid & pre.engine_ready)) begin
      first_block_pending = 1'b0;
      first_blocks++;
      engine = pre.engine_valid[2] ? 2 : pre.engine_valid[1] ? 1 : 0;
      first_block_engine = engine;
      if (!episode_taken) begin
        fail(FIRST_BLOCK, $sformatf("the first block started on engine %0d before the core took the marked transfer",
                                    engine));
      end else if (captures_since_take == 0) begin
        first_blocks_judged++;
        if (engine != lowest_engine(episode_fix_mask)) begin
          fail(FIRST_BLOCK, $sformatf("the first block went to engine %0d, the mask fixed at %0.2f ns is %b", engine,
                                      episode_fix_time, episode_fix_mask));
        end
      end
    end
  endfunction

  // COEFFICIENT SOURCE
  // One-beat blocks, offered from E4 of a core reset until taken.
  bit block_wanted = 1'b0;

  always @(negedge clk) begin : source
    in_valid = block_wanted;
  end

  always @(posedge clk) begin : source_taken
    if (in_valid && in_ready === 1'b1) begin
      block_wanted = 1'b0;
    end
  end

  // STIMULUS HELPERS
  int write_edge_cycles = 8;    // calibrated at power-on
  logic [2:0] mask_turns[6] = '{3'b110, 3'b001, 3'b100, 3'b011, 3'b010, 3'b101};
  int mask_turn = 0;
  int points = 0;

  // the next mask whose first block goes to another engine than mask's
  function automatic logic [2:0] other_mask(input logic [2:0] mask);
    logic [2:0] next;

    do begin
      next = mask_turns[mask_turn % 6];
      mask_turn++;
    end while (lowest_engine(next) == lowest_engine(mask));
    return next;
  endfunction

  // Moves an edge that would meet a clk edge by 0.25 ns.
  task automatic clear_of_clk();
    realtime phase;

    phase = $realtime - last_clk_edge;
    if (phase < 0.1 || phase > period_ns - 0.1) begin
      #0.25;
    end
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  task automatic assert_core_reset();
    clear_of_clk();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    clear_of_clk();
    rst_n = 1'b1;
  endtask

  task automatic wait_core_e4(input int resets_before);
    while (core_resets == resets_before) begin
      @(posedge clk);
    end
  endtask

  // asserted now, with the first block offered from E4 on
  task automatic start_core_reset();
    int resets_before;

    resets_before = core_resets;
    assert_core_reset();
    wait_core_e4(resets_before);
    #(SETTLE_NS);
    block_wanted = 1'b1;
  endtask

  task automatic wait_first_block();
    realtime start;

    start = $realtime;
    while (first_block_pending) begin
      @(posedge clk);
      if ($realtime - start > FIRST_BLOCK_TIMEOUT_NS) begin
        fail(FIRST_BLOCK, $sformatf("no first block %0.0f ns after the release", FIRST_BLOCK_TIMEOUT_NS));
        first_block_pending = 1'b0;
        block_wanted = 1'b0;
      end
    end
  endtask

  task automatic wait_master_quiet();
    while (ring.transmit_queue.size() > 0 || ring.completed < ring.issued || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    repeat (4) begin
      @(posedge ring_clk);
    end
  endtask

  // until the master is done and the node has no transfer in flight or waiting
  task automatic wait_ring_quiet();
    int quiet;

    quiet = 0;
    while (quiet < 4) begin
      @(posedge ring_clk);
      if (ring.transmit_queue.size() == 0 && ring.completed >= ring.issued && dut.u_ring_node.control_req === 1'b0
          && dut.u_ring_node.control_ack_sync === 1'b0 && dut.u_ring_node.control_pending === 1'b0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic queue_control_write(input logic [2:0] mask, input int gap, output int transaction);
    ring.queue_gap(gap);
    ring.queue_packet(OP_WRITE, 6'd0, ADDRESS_CONTROL, {29'd0, mask}, 1, transaction);
  endtask

  // Shifts the ring clock against clk by a fraction of a core period that spreads
  // the phases of successive points.
  task automatic shift_ring_phase();
    ring_shift_ns = period_ns * 0.382;
    repeat (2) begin
      @(posedge ring_clk);
    end
  endtask

  // completion edge of the last write
  realtime last_write_time = 0.0;

  always @(posedge ring_clk) begin : write_times
    if (dut.u_ring_node.write_control === 1'b1) begin
      last_write_time = $realtime;
    end
  end

  // POWER-ON
  // Both resets from time zero and the core released after the ring. A write while
  // the core is still in reset must reach the first block. The write's latency from
  // a queue at a ring edge to its completion is measured here for the sweeps.
  task automatic power_on();
    int transaction;
    logic [31:0] value;
    realtime queued;
    int resets_before;

    ring.guard_release = 1'b1;
    resets_before = core_resets;
    wait_core_e4(resets_before);
    block_wanted = 1'b1;
    ring.wait_reset_released();
    wait_master_quiet();
    @(posedge ring_clk);
    queued = $realtime;
    queue_control_write(3'b110, 0, transaction);
    ring.wait_for(transaction, value);
    write_edge_cycles = int'((last_write_time - queued) / ring_period_ns + 0.5);
    repeat (3) begin
      @(posedge ring_clk);
    end
    release_core_reset();
    wait_first_block();
    if (first_block_engine != 1) begin
      fail(FIRST_BLOCK, $sformatf("the first block after power-on went to engine %0d, not under 110",
                                  first_block_engine));
    end
    wait_ring_quiet();
  endtask

  // WRITE AGAINST THE FIXING EDGE
  // The write completes lead_ns after the release. A gap ahead of the write keeps
  // the release after the queueing edge.
  int carried_points = 0;
  int missed_points = 0;
  real last_carried_lead = -1.0e9;
  real first_missed_lead = 1.0e9;

  task automatic write_point(input real lead_ns);
    logic [2:0] mask;
    int transaction;
    int gap;
    realtime queued;
    realtime write_edge;
    logic [31:0] value;

    shift_ring_phase();
    wait_ring_quiet();
    mask = other_mask(dut.u_ring_node.control_value);
    start_core_reset();
    repeat (2) begin
      @(posedge clk);
    end
    @(posedge ring_clk);
    queued = $realtime;
    gap = 0;
    while ((write_edge_cycles + gap) * ring_period_ns - lead_ns < ring_period_ns) begin
      gap++;
    end
    write_edge = queued + (write_edge_cycles + gap) * ring_period_ns;
    queue_control_write(mask, gap, transaction);
    wait_until(write_edge - lead_ns);
    release_core_reset();
    wait_first_block();
    ring.wait_for(transaction, value);
    points++;
    if (first_block_engine == lowest_engine(mask)) begin
      carried_points++;
      last_carried_lead = lead_ns > last_carried_lead ? lead_ns : last_carried_lead;
    end else begin
      missed_points++;
      first_missed_lead = lead_ns < first_missed_lead ? lead_ns : first_missed_lead;
    end
    wait_ring_quiet();
  endtask

  // AN UNMARKED TRANSFER BEFORE THE MARKED ONE
  // The first write's transfer starts between the core becoming ready and the ring
  // node seeing it, so its request reaches a ready core unmarked. The second write
  // follows as closely as the ring allows and is carried by the marked transfer.
  task automatic early_point(input real lead_ns);
    logic [2:0] early_mask;
    logic [2:0] late_mask;
    int early_write;
    int late_write;
    int gap;
    realtime queued;
    logic [31:0] value;

    shift_ring_phase();
    wait_ring_quiet();
    early_mask = other_mask(dut.u_ring_node.control_value);
    late_mask = other_mask(early_mask);
    start_core_reset();
    repeat (2) begin
      @(posedge clk);
    end
    @(posedge ring_clk);
    queued = $realtime;
    gap = 0;
    while ((write_edge_cycles + gap) * ring_period_ns - lead_ns < ring_period_ns) begin
      gap++;
    end
    queue_control_write(early_mask, gap, early_write);
    queue_control_write(late_mask, 0, late_write);
    wait_until(queued + (write_edge_cycles + gap) * ring_period_ns - lead_ns);
    release_core_reset();
    wait_first_block();
    ring.wait_for(late_write, value);
    points++;
    wait_ring_quiet();
  endtask

  // CORE RESET DURING THE FIXING
  // A second core reset lands delay_ns after the release of the first. A long second
  // reset takes a write, which must reach the first block. A short one is held for
  // 8 to 12 cycles, so that a fixing edge from before it can still be taken.
  task automatic second_reset_point(input real delay_ns, input int hold_cycles, input bit write);
    logic [2:0] mask;
    realtime released;
    int transaction;
    logic [31:0] value;

    shift_ring_phase();
    wait_ring_quiet();
    start_core_reset();
    repeat (12) begin
      @(posedge clk);
    end
    release_core_reset();
    released = $realtime;
    wait_until(released + delay_ns);
    block_wanted = 1'b0;
    start_core_reset();
    if (write) begin
      mask = other_mask(dut.u_ring_node.control_value);
      queue_control_write(mask, 0, transaction);
      ring.wait_for(transaction, value);
    end else begin
      repeat (hold_cycles - 3) begin
        @(posedge clk);
      end
    end
    release_core_reset();
    wait_first_block();
    if (write && first_block_engine != lowest_engine(mask)) begin
      fail(FIRST_BLOCK, $sformatf("a write during a core reset %0.2f ns into the fixing missed the first block",
                                  delay_ns));
    end
    points++;
    wait_ring_quiet();
  endtask

  // SHORT RESETS ACROSS THE FIXING EDGE
  // The first reset is released at a planned time, and the second, held for
  // hold_cycles, follows delay_ns later. A write completes 300 ns after the second
  // reset's assertion, after a fixing edge taken in its first ring cycles and before
  // the one after its release, so a stale mark taken as the first block's shows in
  // the first block's engine.
  task automatic short_reset_point(input real delay_ns, input int hold_cycles);
    logic [2:0] mask;
    realtime queued;
    realtime first_release;
    int transaction;
    int gap;
    logic [31:0] value;

    shift_ring_phase();
    wait_ring_quiet();
    mask = other_mask(dut.u_ring_node.control_value);
    start_core_reset();
    @(posedge ring_clk);
    queued = $realtime;
    first_release = queued + 6.0 * ring_period_ns + 20.0 * period_ns;
    gap = int'((first_release + delay_ns + 300.0 - queued) / ring_period_ns) - write_edge_cycles;
    gap = gap < 0 ? 0 : gap;
    queue_control_write(mask, gap, transaction);
    wait_until(first_release);
    release_core_reset();
    wait_until(first_release + delay_ns);
    block_wanted = 1'b0;
    start_core_reset();
    repeat (hold_cycles - 3) begin
      @(posedge clk);
    end
    release_core_reset();
    wait_first_block();
    ring.wait_for(transaction, value);
    points++;
    wait_ring_quiet();
  endtask

  // RING RESETS
  // The ring reset lands lead_ns after the core's release, around the fixing edge.
  task automatic ring_reset_point(input real lead_ns, input int cycles);
    realtime released;

    shift_ring_phase();
    wait_ring_quiet();
    start_core_reset();
    repeat (12) begin
      @(posedge clk);
    end
    release_core_reset();
    released = $realtime;
    wait_until(released + lead_ns);
    @(negedge ring_clk);
    ring.start_reset(cycles);
    ring.wait_reset_released();
    wait_first_block();
    points++;
    wait_ring_quiet();
  endtask

  // A ring reset with the core holding its mask.
  task automatic ring_reset_alone(input int cycles);
    shift_ring_phase();
    wait_ring_quiet();
    ring.start_reset(cycles);
    ring.wait_reset_released();
    points++;
    wait_ring_quiet();
  endtask

  // Both resets together, either released first, with a write in the first cycle
  // the ring allows after its release.
  task automatic both_resets_point(input bit core_first);
    logic [2:0] mask;
    int transaction;
    logic [31:0] value;

    shift_ring_phase();
    wait_ring_quiet();
    @(negedge ring_clk);
    ring.start_reset(core_first ? 30 : 10);
    @(negedge ring_rst_n);
    start_core_reset();
    if (core_first) begin
      repeat (12) begin
        @(posedge clk);
      end
      release_core_reset();
      ring.wait_reset_released();
    end else begin
      ring.wait_reset_released();
      mask = other_mask(dut.u_ring_node.control_value);
      queue_control_write(mask, 0, transaction);
      ring.wait_for(transaction, value);
      release_core_reset();
    end
    wait_first_block();
    if (!core_first && first_block_engine != lowest_engine(mask)) begin
      fail(FIRST_BLOCK, "a write after the ring's release, with the core in reset, missed the first block");
    end
    points++;
    wait_ring_quiet();
  endtask

  // RUNS
  task automatic run_resets();
    for (real lead = -150.0; lead <= 650.0; lead += ring_period_ns / 12.0) begin
      write_point(lead);
    end
    for (int point = 0; point < 72; point++) begin
      second_reset_point(40.0 + 10.0 * point, 8 + point % 5, point % 2 == 0);
    end
    for (int point = 0; point < 12; point++) begin
      ring_reset_alone(8 + point);
    end
    for (int point = 0; point < 42; point++) begin
      ring_reset_point(-25.0 + 15.0 * point, 8 + point % 3);
    end
    for (int point = 0; point < 8; point++) begin
      both_resets_point(point % 2 == 0);
    end
  endtask

  task automatic run_early();
    for (real lead = 100.0; lead <= 450.0; lead += ring_period_ns / 24.0) begin
      early_point(lead);
    end
  endtask

  task automatic run_slow_ring();
    for (real delay = 150.0; delay <= 750.0; delay += ring_period_ns / 24.0) begin
      short_reset_point(delay, 8 + points % 5);
    end
    for (real lead = 150.0; lead <= 700.0; lead += ring_period_ns / 12.0) begin
      early_point(lead);
    end
    for (real lead = -150.0; lead <= 900.0; lead += ring_period_ns / 8.0) begin
      write_point(lead);
    end
    for (int point = 0; point < 21; point++) begin
      ring_reset_point(-50.0 + 30.0 * point, 8 + point % 3);
    end
    for (int point = 0; point < 4; point++) begin
      ring_reset_alone(8 + point);
    end
  endtask

  // The least that each run must reach for its checks to mean anything.
  task automatic require(input bit reached, input string what);
    if (!reached) begin
      fail(COVERAGE, what);
    end
  endtask

  function automatic void finish_run();
    int bins_hit;
    string failed;

    bins_hit = 0;
    foreach (fix_bins[i]) begin
      bins_hit += fix_bins[i];
    end
    $display("first_mask %s: %0d points in %0.1f us at a %0.1f ns ring period, %0d core resets, %0d first blocks (%0d judged), writes complete %0d ring cycles after queueing",
             run_name, points, $realtime / 1000.0, ring_period_ns, core_resets, first_blocks, first_blocks_judged,
             write_edge_cycles);
    $display("first_mask %s: STATUS[8] judged at %0d ring edges (%0d by the read value, %0d by its expression, %0d with the core holding a mask), %0d free after E4",
             run_name, status_read_samples + status_expression_samples, status_read_samples,
             status_expression_samples, status_held_samples, status_free_samples);
    $display("first_mask %s: %0d transfers (%0d fixing, %0d for writes, %0d after ring resets) for %0d writes, %0d at a fixing edge",
             run_name, transfers, fix_transfers, write_transfers, ring_reset_transfers, writes, writes_at_fix);
    $display("first_mask %s: %0d stale fixing edges (%0d within 250 ns of E4), %0d marked transfers taken unready, %0d unmarked taken ready first, %0d waits ended with a request up",
             run_name, stale_fixes, stale_fixes_early, unready_marked_captures, early_captures, waits_with_request);
    $display("first_mask %s: fixing edges in %0d of 14 one-ns bins after clk, %0d ring edges held open by a ring reset",
             run_name, bins_hit, ring_reset_edges_held);
    $display("first_mask %s: STATUS[8] read 1 at most %0.1f ns after E4 (still 0 at 250 ns after %0d resets), latest marked transfer taken unready in cycle %0d after a release",
             run_name, latest_rise, late_rises, latest_unready_capture);
    if (carried_points + missed_points > 0) begin
      $display("first_mask %s: writes carried to the first block at %0d points (latest lead %0.2f ns), missed at %0d (earliest %0.2f ns)",
               run_name, carried_points, last_carried_lead, missed_points, first_missed_lead);
    end
    check_failures[RING] += ring.errors;
    failed = "";
    foreach (check_failures[i]) begin
      if (check_failures[i] > 0) begin
        failed = {failed, $sformatf(" %s=%0d", check_names[i], check_failures[i])};
      end
    end
    if (failed == "") begin
      $display("FIRST_MASK PASS");
    end else begin
      $display("FIRST_MASK FAIL %s:%s", run_name, failed);
    end
    $finish;
  endfunction

  // MAIN
  initial begin : main
    void'($value$plusargs("run=%s", run_name));
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        fail(COVERAGE, $sformatf("watchdog: %s still running after %0.0f us", run_name, WATCHDOG_US));
        finish_run();
      end
    join_none

    power_on();
    case (run_name)
      "resets": begin
        run_resets();
        require(stale_fixes > 0, "no fixing edge was taken before the node saw a core reset");
        require(writes_at_fix > 0, "no write completed at a fixing edge");
        require(carried_points > 0 && missed_points > 0, "the writes did not fall on both sides of the fixing edge");
        require(ring_reset_edges_held > 0, "no ring reset ended with the core holding its mask");
        require(ring_reset_transfers > 0, "no transfer followed a ring reset");
      end
      "early": begin
        run_early();
        require(early_captures > 0, "no unmarked transfer reached a ready core before the marked one");
      end
      "slow_ring": begin
        run_slow_ring();
        require(stale_fixes_early > 0, "no fixing edge fell within 250 ns of E4 before the node saw the reset");
        require(waits_with_request > 0, "no wait of the core ended with a request up");
      end
      default: fail(COVERAGE, $sformatf("unknown run %s", run_name));
    endcase
    require(first_blocks_judged > 0 && fix_transfers > 0, "no first block was judged against a fixing edge");
    require(status_read_samples > 100, "too few ring edges showed the STATUS read value");
    finish_run();
  end

endmodule
