`timescale 1ns / 1fs

module t1_crossing_timing_tb;

  localparam int ENGINES = 3;
  localparam int REPORT_LIMIT = 4;        // violations printed per direction and configuration

  // The held words' paths are constrained at 12.0 ns whatever the core clock.
`ifdef WRONG_EXPECTATION
  localparam realtime REQUIRED_HOLD = 36.0;
`else
  localparam realtime REQUIRED_HOLD = 12.0;
`endif

  // CLOCKS
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  realtime core_period = 12.0;
  realtime ring_period = 50.0;
  realtime ring_stretch = 0.0;            // added once to the next ring high phase

  always #(core_period / 2) clk = ~clk;

  always begin
    #(ring_period / 2) ring_clk = 1'b1;
    #(ring_period / 2 + ring_stretch) ring_clk = 1'b0;
    ring_stretch = 0.0;
  end

  // RESETS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic rst_early;
  logic ring_rst;
  logic ring_rst_early;

  t1_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early(rst_early),
    .rst(rst)
  );

  t1_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_early(ring_rst_early),
    .rst(ring_rst)
  );

  // DESIGN
  logic [7:0]         ring_in_data = '0;
  logic               ring_in_frame = 1'b0;
  logic [7:0]         ring_out_data;
  logic               ring_out_frame;
  logic               control_req;
  logic [ENGINES-1:0] control_mask;
  logic               control_first;
  logic               control_ack;
  logic               control_valid;
  logic               core_ready;
  logic [ENGINES-1:0] engine_mask;
  logic               status_req;
  logic [ENGINES-1:0] status_busy;
  logic [31:0]        status_blocks_in;
  logic [31:0]        status_blocks_out;
  logic [31:0]        status_bytes_out;
  logic [3:0]         status_errors;
  logic               status_ack;
  logic [ENGINES-1:0] engine_busy = '0;
  logic               block_started = 1'b0;
  logic               trailer_sent = 1'b0;
  logic [2:0]         bytes_sent = '0;
  logic [3:0]         error_events = '0;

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

  // CHECKING
  int    errors = 0;
  string configuration = "power-on";

  task automatic fail(input string message);
    errors++;
    $display("ERROR %.3f ns [%s]: %s", $realtime, configuration, message);
  endtask

  // CORE EVENTS
  // Driven on the falling edge, away from the core's sampling edge.
  always @(negedge clk) begin
    block_started <= $urandom_range(3) == 0;
    trailer_sent <= $urandom_range(3) == 0;
    bytes_sent <= 3'($urandom_range(4));
    error_events <= $urandom_range(63) == 0 ? 4'(1 << $urandom_range(3)) : 4'd0;
    if ($urandom_range(15) == 0) begin
      engine_busy <= 3'($urandom);
    end
  end

  // HELD WORD CHANGES
  // The last two changes of each word are kept, because a capture is judged
  // half a cycle after its edge and a change can fall between the two.
  localparam int STATUS_WORDS = 5;
  localparam int CONTROL_WORDS = 2;

  string   status_names [STATUS_WORDS] = '{"status_busy", "status_blocks_in", "status_blocks_out",
                                           "status_bytes_out", "status_errors"};
  string   control_names [CONTROL_WORDS] = '{"control_mask", "control_first"};
  realtime status_last [STATUS_WORDS];
  realtime status_previous [STATUS_WORDS];
  realtime control_last [CONTROL_WORDS];
  realtime control_previous [CONTROL_WORDS];

  initial begin
    foreach (status_last[word]) begin
      status_last[word] = 0.0;
      status_previous[word] = 0.0;
    end
    foreach (control_last[word]) begin
      control_last[word] = 0.0;
      control_previous[word] = 0.0;
    end
  end

  task automatic status_changed(input int word);
    status_previous[word] = status_last[word];
    status_last[word] = $realtime;
  endtask

  task automatic control_changed(input int word);
    control_previous[word] = control_last[word];
    control_last[word] = $realtime;
  endtask

  always @(status_busy) status_changed(0);
  always @(status_blocks_in) status_changed(1);
  always @(status_blocks_out) status_changed(2);
  always @(status_bytes_out) status_changed(3);
  always @(status_errors) status_changed(4);
  always @(control_mask) control_changed(0);
  always @(control_first) control_changed(1);

  // A change in the same time step as the capturing edge counts as zero
  // hold, whichever order the simulator ran them in.
  function automatic realtime held_for(input realtime edge_time, input realtime last, input realtime previous);
    if (last <= edge_time) begin
      return edge_time - last;
    end
    return edge_time - previous;
  endfunction

  // CAPTURE RECORDS
  localparam int KIND_CORE = 0;
  localparam int KIND_CORE_LONG = 1;
  localparam int KIND_RING = 2;
  localparam int KIND_BOTH = 3;

  int      last_kind = KIND_BOTH;         // the reset before the present capture
  int      status_violations_after [4];
  int      status_captures = 0;
  int      status_violations = 0;
  realtime status_minimum = 1.0e9;
  string   status_minimum_word = "";
  realtime status_minimum_edge = 0.0;
  int      control_captures = 0;
  int      control_violations = 0;
  realtime control_minimum = 1.0e9;
  string   control_minimum_word = "";
  realtime control_minimum_edge = 0.0;

  task automatic clear_records();
    status_captures = 0;
    status_violations = 0;
    status_minimum = 1.0e9;
    status_minimum_word = "";
    status_violations_after = '{0, 0, 0, 0};
    control_captures = 0;
    control_violations = 0;
    control_minimum = 1.0e9;
    control_minimum_word = "";
  endtask

  // STATUS CAPTURES
  // The enables are read at the edge, before the edge's own updates, and a
  // domain in reset takes nothing.
  realtime status_edge = 0.0;
  bit      status_due = 1'b0;

  always @(posedge ring_clk) begin
    if (dut_ring.status_capture && !ring_rst) begin
      status_edge = $realtime;
      status_due = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (status_due) begin
      realtime held;
      realtime shortest;
      string   word_name;
      status_due = 1'b0;
      status_captures++;
      shortest = 1.0e9;
      for (int word = 0; word < STATUS_WORDS; word++) begin
        held = held_for(status_edge, status_last[word], status_previous[word]);
        if (held < shortest) begin
          shortest = held;
          word_name = status_names[word];
        end
      end
      if (shortest < status_minimum) begin
        status_minimum = shortest;
        status_minimum_word = word_name;
        status_minimum_edge = status_edge;
      end
      if (shortest < REQUIRED_HOLD) begin
        status_violations++;
        status_violations_after[last_kind]++;
        if (status_violations <= REPORT_LIMIT) begin
          fail($sformatf("ring edge at %.3f ns captures %s, which changed %.3f ns before it", status_edge,
                         word_name, shortest));
        end
      end
    end
  end

  // CONTROL CAPTURES
  realtime control_edge = 0.0;
  bit      control_due = 1'b0;

  always @(posedge clk) begin
    if (dut_core.control_capture && !rst) begin
      control_edge = $realtime;
      control_due = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (control_due) begin
      realtime held;
      realtime shortest;
      string   word_name;
      control_due = 1'b0;
      control_captures++;
      shortest = 1.0e9;
      for (int word = 0; word < CONTROL_WORDS; word++) begin
        held = held_for(control_edge, control_last[word], control_previous[word]);
        if (held < shortest) begin
          shortest = held;
          word_name = control_names[word];
        end
      end
      if (shortest < control_minimum) begin
        control_minimum = shortest;
        control_minimum_word = word_name;
        control_minimum_edge = control_edge;
      end
      if (shortest < REQUIRED_HOLD) begin
        control_violations++;
        if (control_violations <= REPORT_LIMIT) begin
          fail($sformatf("core edge at %.3f ns captures %s, which changed %.3f ns before it", control_edge,
                         word_name, shortest));
        end
      end
    end
  end

  // RING MASTER
  int ring_quiet = 0;                     // ring cycles since the ring reset ended

  always @(posedge ring_clk) begin
    if (ring_rst || !ring_rst_n) begin
      ring_quiet <= 0;
    end else if (ring_quiet < 1000) begin
      ring_quiet <= ring_quiet + 1;
    end
  end

  task automatic wait_ring_quiet();
    while (ring_quiet < 4) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic write_control(input logic [ENGINES-1:0] mask);
    logic [7:0] frame [6];
    frame = '{8'h40, 8'h04, 8'h00, 8'h00, 8'h00, 8'(mask)};
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_data = frame[index];
      ring_in_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // RESET PULSES
  // Each pulse lasts an exact number of periods from wherever it starts.
  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    #(cycles * core_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    #(cycles * ring_period);
    ring_rst_n = 1'b1;
  endtask

  // The core pulse starts anywhere from eight core cycles before the ring
  // pulse to the end of it, so that the two always overlap.
  task automatic pulse_both_resets();
    realtime span;
    realtime offset;
    span = 8 * core_period + 8 * ring_period;
    offset = span * $urandom_range(0, 999_999) / 1.0e6 - 8 * core_period;
    fork
      begin
        if (offset > 0) #(offset);
        pulse_core_reset(8);
      end
      begin
        if (offset < 0) #(-offset);
        pulse_ring_reset(8);
      end
    join
  endtask

  function automatic realtime random_time(input realtime low, input realtime high);
    return low + (high - low) * $urandom_range(0, 999_999) / 1.0e6;
  endfunction

  // CONFIGURATION RUN
  logic [ENGINES-1:0] expected_mask = '1;

  // Lets the handshakes run between resets. The ring clock is stretched only
  // well after the reset, where a long ring cycle cannot stand in for a
  // slower ring_clk during the reset's own window.
  task automatic run_handshakes();
    wait_ring_quiet();
    #(random_time(1000.0, 1200.0));
    ring_stretch = random_time(0.0, ring_period);
    if ($urandom_range(2) == 0) begin
      expected_mask = 3'($urandom);
      write_control(expected_mask);
    end
    #(random_time(800.0, 1800.0));
    if (engine_mask !== expected_mask) begin
      fail($sformatf("the core holds mask %b, CONTROL was %b", engine_mask, expected_mask));
    end
  endtask

  task automatic run_configuration(input realtime core, input realtime ring, input int core_resets,
                                   input int long_resets, input int ring_resets, input int both_resets);
    int kinds [$];

    // power-on, ring reset released first
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    last_kind = KIND_BOTH;
    core_period = core;
    ring_period = ring;
    configuration = $sformatf("clk %.3f ns, ring_clk %.3f ns", core, ring);
    clear_records();
    repeat (10) @(posedge ring_clk);
    #(random_time(0.0, ring));
    ring_rst_n = 1'b1;
    #(random_time(0.0, 4 * ring));
    rst_n = 1'b1;
    expected_mask = '1;
    run_handshakes();

    repeat (core_resets) kinds.push_back(KIND_CORE);
    repeat (long_resets) kinds.push_back(KIND_CORE_LONG);
    repeat (ring_resets) kinds.push_back(KIND_RING);
    repeat (both_resets) kinds.push_back(KIND_BOTH);
    kinds.shuffle();

    foreach (kinds[index]) begin
      last_kind = kinds[index];
      case (kinds[index])
        KIND_CORE:      pulse_core_reset(8);
        KIND_CORE_LONG: pulse_core_reset(16);
        KIND_RING:      pulse_ring_reset(8);
        default:        pulse_both_resets();
      endcase
      if (kinds[index] == KIND_RING || kinds[index] == KIND_BOTH) begin
        expected_mask = '1;
      end
      run_handshakes();
    end

    $display("SUMMARY %s: %0d core resets of 8 cycles, %0d of 16, %0d ring, %0d both; status %0d captures, minimum %.3f ns (%s at %.3f ns), %0d under %.1f ns; control %0d captures, minimum %.3f ns (%s at %.3f ns), %0d under %.1f ns",
             configuration, core_resets, long_resets, ring_resets, both_resets,
             status_captures, status_minimum, status_minimum_word, status_minimum_edge, status_violations, REQUIRED_HOLD,
             control_captures, control_minimum, control_minimum_word, control_minimum_edge, control_violations, REQUIRED_HOLD);

    if (status_captures < core_resets + long_resets || control_captures < core_resets + long_resets) begin
      fail($sformatf("too few captures to judge: %0d status, %0d control", status_captures, control_captures));
    end
    if (status_violations > 0) begin
      fail($sformatf("%0d status captures of a word held under %.1f ns, after core resets of 8 cycles %0d, of 16 cycles %0d, ring resets %0d, both %0d",
                     status_violations, REQUIRED_HOLD, status_violations_after[KIND_CORE],
                     status_violations_after[KIND_CORE_LONG], status_violations_after[KIND_RING],
                     status_violations_after[KIND_BOTH]));
    end
    if (control_violations > 0) begin
      fail($sformatf("%0d control captures of a word held under %.1f ns", control_violations, REQUIRED_HOLD));
    end
  endtask

  // SEQUENCE
  initial begin
    run_configuration(12.0, 50.0, 2000, 0, 100, 100);
    run_configuration(12.0, 62.5, 2000, 0, 100, 100);
    run_configuration(12.0, 100.0, 2000, 2000, 100, 100);
    run_configuration(13.333, 50.0, 2000, 0, 100, 100);
    run_configuration(13.333, 62.5, 2000, 0, 100, 100);

    if (errors != 0) begin
      $fatal(1, "t1_crossing_timing: %0d errors", errors);
    end
    $display("UNIT PASS t1_crossing_timing");
    $finish;
  end

  initial begin
    #60ms;
    $fatal(1, "watchdog: the run did not finish, in configuration %s", configuration);
  end

endmodule
