`timescale 1ns / 1ps

module t1_distributor_tb;

  localparam int ENGINES = 3;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_BEATS = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  logic rst_early;

  always #5 clk = ~clk;

  t1_reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early(rst_early),
    .rst(rst)
  );

  logic               control_valid;
  logic               control_grant = 1'b0;
  logic [ENGINES-1:0] engine_mask = '1;
  logic               in_valid = 1'b0;
  logic               in_ready;
  logic [63:0]        in_data = '0;
  logic               in_first = 1'b0;
  logic               in_last = 1'b0;
  logic [1:0]         in_band = '0;
  logic [ENGINES-1:0] eng_valid;
  logic [ENGINES-1:0] eng_ready = '0;
  logic [63:0]        eng_data;
  logic               eng_first;
  logic               eng_last;
  logic [7:0]         eng_tag;
  logic [1:0]         eng_band;
  logic [3:0]         eng_flags;
  logic               block_started;
  logic [3:0]         error_events;

  t1_distributor #(
    .ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .control_valid(control_valid),
    .engine_mask(engine_mask),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_band(in_band),
    .eng_valid(eng_valid),
    .eng_ready(eng_ready),
    .eng_data(eng_data),
    .eng_first(eng_first),
    .eng_last(eng_last),
    .eng_tag(eng_tag),
    .eng_band(eng_band),
    .eng_flags(eng_flags),
    .block_started(block_started),
    .error_events(error_events)
  );

  // Like the core side of the ring: cleared by the synchronized reset, set
  // when the bench lets the mask arrive.
  always @(posedge clk) begin
    if (rst) begin
      control_valid <= 1'b0;
    end else if (control_grant) begin
      control_valid <= 1'b1;
    end
  end

  // CHECKING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // SOURCE QUEUE
  logic [63:0] source_data [MAX_BEATS];
  logic        source_first [MAX_BEATS];
  logic        source_last [MAX_BEATS];
  logic [1:0]  source_band [MAX_BEATS];
  int          source_count = 0;
  int          source_next = 0;
  int          gap_percent = 0;

  task automatic push_beat(input logic first, input logic last, input logic [1:0] band);
    source_data[source_count] = {$urandom, $urandom};
    source_first[source_count] = first;
    source_last[source_count] = last;
    source_band[source_count] = band;
    source_count++;
  endtask

  // A block of the given length; with_last puts in_last on its final beat.
  task automatic push_block(input int length, input logic with_last, input logic [1:0] band);
    for (int beat = 0; beat < length; beat++) begin
      push_beat(beat == 0, with_last && beat == length - 1, band);
    end
  endtask

  task automatic push_stray(input int length);
    for (int beat = 0; beat < length; beat++) begin
      push_beat(1'b0, 1'b0, 2'($urandom));
    end
  endtask

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      source_next <= source_next + 1;
    end
  end

  // Hold a beat until it is taken, with random gaps between beats.
  always @(posedge clk) begin
    automatic int next = source_next + ((in_valid && in_ready) ? 1 : 0);
    if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (next < source_count && $urandom_range(99) >= gap_percent) begin
      in_valid <= 1'b1;
      in_data <= source_data[next];
      in_first <= source_first[next];
      in_last <= source_last[next];
      in_band <= source_band[next];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // REFERENCE FRAMING
  logic [63:0] expect_data [MAX_BLOCKS][256];
  int          expect_real [MAX_BLOCKS];       // beats that came from the input
  logic [7:0]  expect_tag [MAX_BLOCKS];
  logic [1:0]  expect_band [MAX_BLOCKS];
  logic [3:0]  expect_flags [MAX_BLOCKS];
  int          expect_engine [MAX_BLOCKS];
  int          expect_count = 0;
  logic        model_open = 1'b0;
  int          model_beats = 0;
  int          model_last_engine = ENGINES - 1;
  logic [7:0]  model_tag = '0;
  logic        model_stray = 1'b0;

  function automatic int model_next_engine();
    for (int step = 1; step <= ENGINES; step++) begin
      int candidate = (model_last_engine + step) % ENGINES;
      if (engine_mask[candidate]) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  task automatic model_close(input logic padded, input logic cut, input logic no_last);
    int block = expect_count - 1;
    for (int beat = model_beats; beat < 256; beat++) begin
      expect_data[block][beat] = '0;
    end
    expect_real[block] = model_beats;
    expect_flags[block][0] = padded;
    expect_flags[block][1] = cut;
    expect_flags[block][2] = no_last;
    model_open = 1'b0;
  endtask

  task automatic model_beat(input logic [63:0] data, input logic first, input logic last, input logic [1:0] band);
    if (model_open && first) begin
      model_close(1'b1, 1'b1, 1'b0);
    end

    if (!model_open && !first) begin
      model_stray = 1'b1;
      return;
    end

    if (!model_open) begin
      int engine = model_next_engine();
      if (engine < 0) begin
        fail("a block was accepted with no engine enabled");
        engine = 0;
      end
      expect_engine[expect_count] = engine;
      expect_tag[expect_count] = model_tag;
      expect_band[expect_count] = band;
      expect_flags[expect_count] = {model_stray, 3'b000};
      expect_real[expect_count] = 256;
      expect_count++;
      model_last_engine = engine;
      model_tag++;
      model_stray = 1'b0;
      model_open = 1'b1;
      model_beats = 0;
    end

    expect_data[expect_count - 1][model_beats] = data;
    model_beats++;

    if (model_beats == 256) begin
      model_close(1'b0, 1'b0, !last);
    end else if (last) begin
      model_close(1'b1, 1'b0, 1'b0);
    end
  endtask

  // BUS MONITOR
  int bus_block = 0;
  int bus_beat = 0;
  int blocks_checked = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    if (rst) begin
      expect_count = bus_block;
      model_open = 1'b0;
      model_beats = 0;
      model_last_engine = ENGINES - 1;
      model_tag = '0;
      model_stray = 1'b0;
      bus_beat = 0;
    end else begin
      // Zero beats are being added while the bus shows a pad beat that is not the
      // last. Checked ahead of this edge's updates, which belong to the next cycle.
      if (|eng_valid && bus_block < expect_count && bus_beat >= expect_real[bus_block] && !eng_last && in_ready) begin
        fail($sformatf("in_ready high while block %0d is padded", bus_block));
      end

      if (in_valid && in_ready) begin
        model_beat(in_data, in_first, in_last, in_band);
        beats_taken++;
      end

      if (|(eng_valid & eng_ready)) begin
        check_bus_beat();
      end
    end
  end

  task automatic check_bus_beat();
    int engine = -1;
    logic [63:0] expected_data;
    logic [7:0]  expected_tag;

    for (int index = 0; index < ENGINES; index++) begin
      if (eng_valid[index]) begin
        if (engine >= 0) begin
          fail("two engines offered a beat at once");
        end
        engine = index;
      end
    end

    if (bus_block >= expect_count) begin
      fail($sformatf("beat %0d of block %0d sent before its block was taken", bus_beat, bus_block));
      return;
    end

    expected_data = bus_beat < expect_real[bus_block] ? expect_data[bus_block][bus_beat] : 64'd0;
    if (eng_data !== expected_data) begin
      fail($sformatf("block %0d beat %0d data %h, expected %h", bus_block, bus_beat, eng_data, expected_data));
    end
    if (engine != expect_engine[bus_block]) begin
      fail($sformatf("block %0d beat %0d went to engine %0d, expected %0d", bus_block, bus_beat, engine, expect_engine[bus_block]));
    end
    if (eng_first !== (bus_beat == 0) || eng_last !== (bus_beat == 255)) begin
      fail($sformatf("block %0d beat %0d first %b last %b", bus_block, bus_beat, eng_first, eng_last));
    end
    expected_tag = expect_tag[bus_block];
`ifdef WRONG_EXPECTATION
    expected_tag = expected_tag + 8'd1;
`endif
    if (eng_tag !== expected_tag) begin
      fail($sformatf("block %0d tag %0d, expected %0d", bus_block, eng_tag, expected_tag));
    end
    if (bus_beat == 0 && eng_band !== expect_band[bus_block]) begin
      fail($sformatf("block %0d band %0d, expected %0d", bus_block, eng_band, expect_band[bus_block]));
    end
    if (bus_beat == 255 && eng_flags !== expect_flags[bus_block]) begin
      fail($sformatf("block %0d flags %b, expected %b", bus_block, eng_flags, expect_flags[bus_block]));
    end

    bus_beat++;
    if (bus_beat == 256) begin
      bus_beat = 0;
      bus_block++;
      blocks_checked++;
    end
  endtask

  // CORE RESET WINDOWS
  // Edges are counted from the first that samples rst_n low, and again from the
  // first that samples it high.
  int low_edges = 0;
  int high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges <= (high_edges > 0) ? 1 : low_edges + 1;
      high_edges <= 0;
    end else if (high_edges < 4) begin
      high_edges <= high_edges + 1;
    end
  end

  function automatic bit ready_held_low();
    return low_edges >= 3 && high_edges <= 3;
  endfunction

  function automatic bit logic_in_reset();
    return low_edges >= 4 && high_edges <= 3;
  endfunction

  // PORT RULES
  logic                control_valid_before = 1'b0;
  logic [ENGINES+77:0] bus_word;
  logic [ENGINES+77:0] bus_word_before = '0;
  logic                bus_stalled = 1'b0;

  assign bus_word = {eng_valid, eng_data, eng_first, eng_last, eng_tag, eng_flags};

  // Each check reads the ports as the previous edge left them.
  always @(posedge clk) begin
    if (ready_held_low() && in_ready !== 1'b0) begin
      fail("in_ready high during the core reset");
    end
    if (logic_in_reset() && (eng_valid !== '0 || block_started !== 1'b0 || error_events !== '0)) begin
      fail($sformatf("eng_valid %b block_started %b error_events %b during the core reset", eng_valid, block_started, error_events));
    end
    if (bus_stalled && !logic_in_reset() && bus_word !== bus_word_before) begin
      fail("engine bus changed before its beat was taken");
    end
    if (in_ready && !control_valid_before) begin
      fail("in_ready high before control arrived");
    end
    control_valid_before <= control_valid;
    bus_stalled <= |eng_valid && !(|(eng_valid & eng_ready));
    bus_word_before <= bus_word;
  end

  // ENGINE READY
  int ready_percent = 70;

  always @(posedge clk) begin
    for (int index = 0; index < ENGINES; index++) begin
      eng_ready[index] <= $urandom_range(99) < ready_percent;
    end
  end

  // STATUS EVENTS
  int started_count = 0;
  int started_base = 0;
  int event_counts [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst) begin
      started_count = 0;
      started_base = bus_block;
    end else begin
      started_count += int'(block_started);
      for (int flag = 0; flag < 4; flag++) begin
        event_counts[flag] += int'(error_events[flag]);
      end
    end
  end

  // SEQUENCE
  task automatic wait_drained();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (source_next == source_count && !in_valid && eng_valid == '0) ? quiet + 1 : 0;
    end
  endtask

  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    control_grant <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4 + $urandom_range(20)) @(posedge clk);
    control_grant <= 1'b1;
  endtask

  // A short block without in_last stays open until the next first beat, so a
  // round ends on a whole block to leave nothing open when the bus drains.
  task automatic push_random(input int blocks);
    for (int block = 0; block < blocks; block++) begin
      case ($urandom_range(19))
        0: push_stray(1 + $urandom_range(5));
        1: push_block(1 + $urandom_range(254), 1'b1, 2'($urandom));
        2: push_block(1 + $urandom_range(254), 1'b0, 2'($urandom));
        3: push_block(256, 1'b0, 2'($urandom));
        default: push_block(256, 1'b1, 2'($urandom));
      endcase
    end
    push_block(256, 1'b1, 2'($urandom));
  endtask

  task automatic wait_taken(input int count);
    while (source_next < count) begin
      @(posedge clk);
    end
  endtask

  initial begin
    // reset with a beat already offered, taken in the first ready cycle
    push_block(256, 1'b1, 2'd1);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);
    control_grant <= 1'b1;
    wait_drained();

    // framing cases
    push_block(256, 1'b1, 2'd0);
    push_stray(3);
    push_block(100, 1'b1, 2'd2);
    push_block(100, 1'b0, 2'd3);
    push_block(256, 1'b1, 2'd1);
    push_block(256, 1'b0, 2'd2);
    push_stray(10);
    push_block(1, 1'b1, 2'd3);
    push_block(40, 1'b0, 2'd0);
    push_block(1, 1'b1, 2'd1);
    push_block(256, 1'b1, 2'd2);
    push_block(256, 1'b1, 2'd3);
    wait_drained();

    // mask change while idle, then inside an open block
    engine_mask <= 3'b010;
    repeat (3) @(posedge clk);
    push_block(256, 1'b1, 2'd0);
    push_block(256, 1'b1, 2'd1);
    push_block(256, 1'b1, 2'd2);
    wait_taken(source_count - 100);
    engine_mask <= 3'b101;
    push_block(256, 1'b1, 2'd3);
    push_block(256, 1'b1, 2'd0);
    push_block(256, 1'b1, 2'd1);
    wait_drained();

    // no engine enabled: nothing is taken
    engine_mask <= 3'b000;
    repeat (3) @(posedge clk);
    push_block(256, 1'b1, 2'd2);
    repeat (300) begin
      @(posedge clk);
      if (in_ready) begin
        fail("in_ready high with no engine enabled");
      end
    end
    engine_mask <= 3'b110;
    wait_drained();
    engine_mask <= 3'b111;

    // core reset at beat 130; the source goes on with the rest of the block
    push_block(256, 1'b1, 2'd0);
    push_block(256, 1'b1, 2'd1);
    push_block(256, 1'b1, 2'd2);
    wait_taken(source_count - 256 - 256 + 130);
    core_reset(8);
    push_block(256, 1'b1, 2'd3);
    push_block(100, 1'b1, 2'd0);
    wait_drained();

    // core reset with the engine bus stalled, so that a clear before the fourth
    // edge shows as a lost beat
    push_block(256, 1'b1, 2'd1);
    push_block(256, 1'b1, 2'd2);
    wait_taken(source_count - 256 - 256 + 60);
    ready_percent = 0;
    core_reset(10);
    ready_percent = 70;
    push_block(256, 1'b1, 2'd3);
    wait_drained();

    // random traffic past the tag wrap
    gap_percent = 20;
    ready_percent = 40;
    push_random(140);
    wait_drained();
    engine_mask <= 3'b011;
    push_random(140);
    wait_drained();

    if (expect_count != bus_block) begin
      fail($sformatf("%0d blocks expected, %0d seen", expect_count, bus_block));
    end
    if (started_count != expect_count - started_base) begin
      fail($sformatf("%0d block starts counted, %0d expected", started_count, expect_count - started_base));
    end
    for (int flag = 0; flag < 4; flag++) begin
      if (event_counts[flag] == 0) begin
        fail($sformatf("no error event %0d seen", flag));
      end
    end

    $display("distributor: %0d blocks checked, %0d beats taken", blocks_checked, beats_taken);
    if (errors != 0) begin
      $fatal(1, "distributor: %0d errors", errors);
    end
    $display("UNIT PASS t1_distributor");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog: the test did not finish");
  end

endmodule
