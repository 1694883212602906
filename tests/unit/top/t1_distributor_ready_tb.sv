`timescale 1ns / 1ps

module t1_distributor_ready_tb;

  localparam int ENGINES = 3;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_BEATS = 40000;
  localparam int LOADER_BEATS = 8;      // beats an engine takes before it writes
  localparam int LOADER_WRITE = 16;     // cycles an engine holds eng_ready low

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
  logic [ENGINES-1:0] eng_ready = '1;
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
    .scan_en(1'b0),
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

  // The mask is driven from a register, as in the core. Set straight from the
  // sequence, it would change inside the edge and the gated bus registers
  // would miss the beat that the ungated ones take.
  logic [ENGINES-1:0] mask_setting = '1;

  always @(posedge clk) begin
    engine_mask <= mask_setting;
  end

  // Cleared by the synchronized reset, set when the mask is let through
  always @(posedge clk) begin
    if (rst) begin
      control_valid <= 1'b0;
    end else if (control_grant) begin
      control_valid <= 1'b1;
    end
  end

  // CHECKING
  string case_name = "startup";
  int    errors = 0;
  int    case_errors = 0;
  int    case_count = 0;
  int    failed_count = 0;
  int    cycle = 0;

  // Only the first few errors of a case are printed, so that a failing run
  // still shows every case.
  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= 8) begin
      $display("FAIL case %s: cycle %0d: %s", case_name, cycle, message);
    end
    if (errors > 2000) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    case_count++;
  endtask

  task automatic end_case();
    if (case_errors != 0) begin
      $display("case %s: %0d errors", case_name, case_errors);
      failed_count++;
    end
  endtask

  // SOURCE QUEUE
  logic [63:0] source_data [MAX_BEATS];
  logic        source_first [MAX_BEATS];
  logic        source_last [MAX_BEATS];
  logic [1:0]  source_band [MAX_BEATS];
  int          source_count = 0;
  int          source_next = 0;
  int          gap_cycles = 0;
  int          gap_left = 0;

  task automatic push_beat(input logic first, input logic last, input logic [1:0] band);
    source_data[source_count] = {$urandom, $urandom};
    source_first[source_count] = first;
    source_last[source_count] = last;
    source_band[source_count] = band;
    source_count++;
  endtask

  // Beats from..to-1 of a block of the given length, in_last on its final beat
  task automatic push_part(input int from, input int to, input int length, input logic [1:0] band);
    for (int beat = from; beat < to; beat++) begin
      push_beat(beat == 0, beat == length - 1, band);
    end
  endtask

  task automatic push_block(input int length, input logic [1:0] band);
    push_part(0, length, length, band);
  endtask

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      source_next <= source_next + 1;
    end
  end

  // Hold a beat until it is taken, then leave gap_cycles idle cycles
  always @(posedge clk) begin
    automatic int next = source_next + ((in_valid && in_ready) ? 1 : 0);
    if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (in_valid && gap_cycles > 0) begin
      in_valid <= 1'b0;
      gap_left <= gap_cycles - 1;
    end else if (gap_left > 0) begin
      in_valid <= 1'b0;
      gap_left <= gap_left - 1;
    end else if (next < source_count) begin
      in_valid <= 1'b1;
      in_data <= source_data[next];
      in_first <= source_first[next];
      in_last <= source_last[next];
      in_band <= source_band[next];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // ENGINES
  // Like the tile's engine loader, an engine takes eight beats and then holds
  // eng_ready low while it writes them. The other mode draws eng_ready at random.
  logic loader_mode = 1'b1;
  int   ready_percent = 50;
  int   loader_beats [ENGINES] = '{default: 0};
  int   loader_wait [ENGINES] = '{default: 0};

  always @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (rst) begin
        loader_beats[engine] <= 0;
        loader_wait[engine] <= 0;
        eng_ready[engine] <= 1'b1;
      end else if (!loader_mode) begin
        loader_beats[engine] <= 0;
        loader_wait[engine] <= 0;
        eng_ready[engine] <= $urandom_range(99) < ready_percent;
      end else if (eng_valid[engine] && eng_ready[engine]) begin
        if (loader_beats[engine] == LOADER_BEATS - 1) begin
          loader_beats[engine] <= 0;
          loader_wait[engine] <= LOADER_WRITE;
          eng_ready[engine] <= 1'b0;
        end else begin
          loader_beats[engine] <= loader_beats[engine] + 1;
        end
      end else if (loader_wait[engine] > 1) begin
        loader_wait[engine] <= loader_wait[engine] - 1;
      end else begin
        loader_wait[engine] <= 0;
        eng_ready[engine] <= 1'b1;
      end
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
  int          padded_block = -1;    // block ended by an early in_last, zero beats pending
  int          padded_cycle = 0;

  function automatic int model_next_engine();
    for (int step = 1; step <= ENGINES; step++) begin
      int candidate = (model_last_engine + step) % ENGINES;
      if (engine_mask[candidate]) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  task automatic model_close(input logic padded);
    int block = expect_count - 1;
    for (int beat = model_beats; beat < 256; beat++) begin
      expect_data[block][beat] = '0;
    end
    expect_real[block] = model_beats;
    expect_flags[block][0] = padded;
    model_open = 1'b0;
    if (padded) begin
      padded_block = block;
      padded_cycle = cycle;
    end
  endtask

  task automatic model_beat(input logic [63:0] data, input logic first, input logic last, input logic [1:0] band);
    if (!model_open && !first) begin
      model_stray = 1'b1;
      return;
    end

    if (!model_open) begin
      int engine = model_next_engine();
      if (engine < 0) begin
        fail("a block was taken with no engine enabled");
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
      model_close(1'b0);
    end else if (last) begin
      model_close(1'b1);
    end
  endtask

  // CAPTURE AFTER A CORE RESET
  logic        capture_armed = 1'b0;
  int          capture_count = 0;
  logic [63:0] capture_data [256];
  int          capture_engine [256];
  logic        capture_first [256];
  logic        capture_last [256];
  logic [7:0]  capture_tag [256];
  logic [3:0]  capture_flags [256];

  task automatic capture_bus_beat(input int engine);
    if (capture_count < 256) begin
      capture_data[capture_count] = eng_data;
      capture_engine[capture_count] = engine;
      capture_first[capture_count] = eng_first;
      capture_last[capture_count] = eng_last;
      capture_tag[capture_count] = eng_tag;
      capture_flags[capture_count] = eng_flags;
    end
    capture_count++;
  endtask

  // BUS MONITOR AND READY RULES
  int                 bus_block = 0;
  int                 bus_beat = 0;
  int                 blocks_checked = 0;
  int                 beats_taken = 0;
  logic [ENGINES-1:0] mask_before = '1;

  // Every rule reads the ports as the previous edge left them, and the mask
  // that in_ready was registered from.
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      expect_count = bus_block;
      model_open = 1'b0;
      model_beats = 0;
      model_last_engine = ENGINES - 1;
      model_tag = '0;
      model_stray = 1'b0;
      padded_block = -1;
      bus_beat = 0;
    end else begin
      if (|eng_valid && bus_block < expect_count && bus_beat >= expect_real[bus_block] && !eng_last && in_ready) begin
        fail($sformatf("in_ready high while block %0d is padded", bus_block));
      end

      // From the in_last beat until the block's 256th beat is on the bus
      if (padded_block >= 0 && (bus_block > padded_block || (bus_block == padded_block && |eng_valid && bus_beat == 255))) begin
        padded_block = -1;
      end
      if (padded_block >= 0 && in_ready) begin
        fail($sformatf("in_ready high %0d cycles after the in_last beat of block %0d, before its zero beats%s",
                       cycle - padded_cycle, padded_block, in_valid ? ", beat taken" : ""));
      end

      if (mask_before == '0 && !model_open && in_ready) begin
        fail($sformatf("in_ready high with no engine enabled and no block open%s", in_valid ? ", beat taken" : ""));
      end

      if (in_valid && in_ready) begin
        model_beat(in_data, in_first, in_last, in_band);
        beats_taken++;
      end

      if (|(eng_valid & eng_ready)) begin
        check_bus_beat();
      end
    end
    mask_before <= engine_mask;
  end

  task automatic check_bus_beat();
    int engine = -1;
    logic [63:0] expected_data;

    for (int index = 0; index < ENGINES; index++) begin
      if (eng_valid[index]) begin
        if (engine >= 0) begin
          fail("two engines offered a beat at once");
        end
        engine = index;
      end
    end

    if (capture_armed) begin
      capture_bus_beat(engine);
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
    if (eng_tag !== expect_tag[bus_block]) begin
      fail($sformatf("block %0d tag %0d, expected %0d", bus_block, eng_tag, expect_tag[bus_block]));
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

  // PORT RULES
  logic control_valid_before = 1'b0;

  always @(posedge clk) begin
    if (in_ready && !control_valid_before) begin
      fail("in_ready high before control arrived");
    end
    control_valid_before <= control_valid;
  end

  // SEQUENCE
  task automatic wait_drained();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (source_next == source_count && !in_valid && eng_valid == '0) ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_taken(input int count);
    while (source_next < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_bus_block(input int block);
    while (bus_block <= block) begin
      @(posedge clk);
    end
  endtask

  task automatic check_dealt(input int first_block, input int blocks);
    if (expect_count != bus_block) begin
      fail($sformatf("%0d blocks taken, %0d seen on the engine bus", expect_count, bus_block));
    end
    if (bus_block - first_block != blocks) begin
      fail($sformatf("%0d blocks dealt, expected %0d", bus_block - first_block, blocks));
    end
  endtask

  // Case A: a block that ends early is followed at once by the next block,
  // whose first beat stays offered while the zero beats are added.
  task automatic run_early_last(input logic [ENGINES-1:0] mask, input int length, input logic loader);
    int first_block;

    start_case($sformatf("early_last_mask%b_length%0d_%s", mask, length, loader ? "loader" : "random"));
    loader_mode = loader;
    mask_setting = mask;
    repeat (2) @(posedge clk);
    first_block = bus_block;

    gap_cycles = 0;
    push_block(length, 2'($urandom));
    push_block(256, 2'($urandom));
    wait_drained();

    check_dealt(first_block, 2);
    end_case();
  endtask

  // Cases B and C: the mask goes to zero inside a slow block, and the rest of
  // it and the next block's first beat then come back to back. With a core
  // reset the next block must be dealt whole after it.
  task automatic run_mask_zero(input string name, input int length, input logic with_reset);
    int open_block;
    int next_first;
    logic [7:0] expected_tag;

    start_case(name);
    loader_mode = 1'b1;
    mask_setting = 3'b111;
    repeat (2) @(posedge clk);
    open_block = bus_block;

    // slow start of the open block
    gap_cycles = 5;
    push_part(0, 100, length, 2'd1);
    wait_taken(source_count);
    repeat (3) @(posedge clk);
    mask_setting = '0;
    repeat (12) @(posedge clk);

    // rest of it back to back with the next block
    gap_cycles = 0;
    push_part(100, length, length, 2'd1);
    next_first = source_count;
    push_block(256, 2'd2);
    wait_bus_block(open_block);
    repeat (40) @(posedge clk);
    if (source_next != next_first) begin
      fail($sformatf("next block: beats taken with no engine enabled %0d, expected 0", source_next - next_first));
    end

    if (!with_reset) begin
      mask_setting = 3'b011;
      wait_drained();
      check_dealt(open_block, 2);
      end_case();
      return;
    end

    // core reset, then the mask and control come back
    rst_n <= 1'b0;
    control_grant <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    if (source_next != next_first) begin
      fail($sformatf("next block: beats taken before the reset %0d, expected 0", source_next - next_first));
    end
    capture_count = 0;
    capture_armed = 1'b1;
    repeat (4) @(posedge clk);
    mask_setting = 3'b110;
    repeat (6) @(posedge clk);
    control_grant <= 1'b1;
    wait_drained();
    capture_armed = 1'b0;

    // one whole block, to the lowest enabled engine, with tag 0
    expected_tag = 8'd0;
`ifdef WRONG_EXPECTATION
    expected_tag = 8'd1;
`endif
    if (capture_count != 256) begin
      fail($sformatf("%0d beats dealt after the reset, expected one whole block of 256", capture_count));
    end
    for (int beat = 0; beat < capture_count && beat < 256; beat++) begin
      if (capture_data[beat] !== source_data[next_first + beat]) begin
        fail($sformatf("beat %0d after the reset data %h, expected %h", beat, capture_data[beat], source_data[next_first + beat]));
      end
      if (capture_first[beat] !== (beat == 0) || capture_last[beat] !== (beat == 255)) begin
        fail($sformatf("beat %0d after the reset first %b last %b", beat, capture_first[beat], capture_last[beat]));
      end
      if (capture_flags[beat] !== 4'b0000) begin
        fail($sformatf("beat %0d after the reset flags %b, expected 0000", beat, capture_flags[beat]));
      end
      if (capture_tag[beat] !== expected_tag) begin
        fail($sformatf("beat %0d after the reset tag %0d, expected %0d", beat, capture_tag[beat], expected_tag));
      end
      if (capture_engine[beat] != 1) begin
        fail($sformatf("beat %0d after the reset went to engine %0d, expected 1", beat, capture_engine[beat]));
      end
    end
    check_dealt(open_block, 2);
    end_case();
  endtask

  logic [ENGINES-1:0] masks [4] = '{3'b111, 3'b001, 3'b010, 3'b101};
  int                 lengths [5] = '{228, 1, 2, 100, 255};   // in_last on the final beat

  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);
    control_grant <= 1'b1;
    repeat (10) @(posedge clk);

    // early in_last with engines enabled
    for (int mode = 0; mode < 2; mode++) begin
      foreach (masks[index]) begin
        foreach (lengths[position]) begin
          run_early_last(masks[index], lengths[position], mode == 0);
        end
      end
    end

    // no engine enabled
    run_mask_zero("mask_zero_block_end", 256, 1'b0);
    run_mask_zero("mask_zero_early_last", 180, 1'b0);
    run_mask_zero("mask_zero_reset", 256, 1'b1);
    run_mask_zero("mask_zero_early_last_reset", 180, 1'b1);

    $display("distributor ready: %0d cases, %0d blocks checked, %0d beats taken", case_count, blocks_checked, beats_taken);
    if (errors != 0) begin
      $fatal(1, "distributor ready: %0d errors in %0d of %0d cases", errors, failed_count, case_count);
    end
    $display("UNIT PASS t1_distributor_ready");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog: the test did not finish");
  end

endmodule
