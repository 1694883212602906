// Self-checking top-level testbench of the Millau-T1 tile.
`timescale 1ns/1ps

module millau_t1_tb;

  localparam int ENGINES = 3;
  localparam int BEATS = 256;
  localparam int SEGMENTS = 2;
  localparam int SEGMENT_BEATS = 16384;
  localparam int SEGMENT_WORDS = 65536;
  localparam int POOL = 128;
  localparam int SERIALS = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam real RING_HALF_PERIOD_NS = 25.0;
  localparam real RING_PHASE_NS = 17.3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_BLOCKS_IN = 8'h0C;
  localparam logic [7:0] REG_BLOCKS_OUT = 8'h10;
  localparam logic [7:0] REG_BYTES_OUT = 8'h14;
  localparam logic [7:0] REG_ERRORS = 8'h18;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_DONE = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h4D54_3100 | ENGINES;
  localparam logic [2:0] ALL_ENGINES = 3'((1 << ENGINES) - 1);

  localparam int STATE_OPEN = 1;
  localparam int STATE_ENDED = 2;
  localparam int STATE_DONE = 3;
  localparam int STATE_LOST = 4;

  // CLOCKS
  real period_ns = 13.333;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  bit ring_locked = 1'b0;

  // odd phase against clk
  initial begin
    #(RING_PHASE_NS);
    while (!ring_locked) begin
      ring_clk = ~ring_clk;
      #(RING_HALF_PERIOD_NS);
    end
  end

  // LOCKED RING CLOCK
  // Four ring periods to fifteen core periods, with every ring edge placed from a
  // clk edge, so that the crossings repeat exactly from one round to the next. The
  // ring edges fall at least 1/16 of a core period from every clk edge.
  always @(posedge clk) begin
    if (ring_locked && cycle % 15 == 0) begin
      for (int k = 0; k < 8; k++) begin
        fork
          automatic int toggle = k;
          begin
            #(period_ns * (0.0625 + 1.875 * toggle));
            ring_clk = ~ring_clk;
          end
        join_none
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        ring_rst_n;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [1:0]  in_band = '0;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic [7:0]  out_tag;
  logic        out_first;
  logic        out_last;
  logic        out_pass_valid;
  logic [15:0] out_pass_length;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  millau_t1 dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_band         (in_band),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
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
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // REPORTING
  string test_name = "bands";
  int errors = 0;
  longint beats_accepted = 0;
  longint blocks_done = 0;
  longint blocks_lost = 0;
  longint first_accept_cycle = -1;
  longint last_done_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    int total;

    total = errors + ring.errors;
    $display("%s: %0d blocks checked, %0d lost to core resets, %0d beats taken",
             test_name, blocks_done, blocks_lost, beats_accepted);
    if (first_accept_cycle >= 0) begin
      $display("FIGURE cycles %0d", last_done_cycle - first_accept_cycle);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endfunction

  always @(negedge clk) begin
    if (errors + ring.errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      finish_run();
    end
  end

  // CORE RESET WINDOWS
  // Counted in rising edges: in_ready is held low from the third edge of a reset
  // and the other outputs from the fourth, until three edges after the release.
  int reset_edges = 0;
  int release_edges = 0;
  bit outputs_defined = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= (release_edges > 0) ? 1 : reset_edges + 1;
      release_edges <= 0;
      if (reset_edges >= 3) begin
        outputs_defined <= 1'b1;
      end
    end else if (release_edges < 1000) begin
      release_edges <= release_edges + 1;
    end
  end

  function automatic bit ready_held_low();
    return reset_edges >= 3 && release_edges <= 2;
  endfunction

  function automatic bit output_held_low();
    return reset_edges >= 4 && release_edges <= 3;
  endfunction

  // CASE FILES
  string cases_dir = "tests/cases";
  logic [71:0] input_memory[SEGMENTS * SEGMENT_BEATS];
  logic [31:0] expect_memory[SEGMENTS * SEGMENT_WORDS];
  int beat_pool[SEGMENTS * SEGMENT_BEATS];
  int segment_base[SEGMENTS];
  int segment_beats[SEGMENTS];
  int segment_first_pool[SEGMENTS];
  int segment_blocks[SEGMENTS];
  int segment_opened[SEGMENTS];
  int block_first_beat[POOL];
  int pool_count = 0;
  logic [31:0] pool_trailer[POOL];
  int pool_words[POOL];
  int pool_records[POOL];
  int pool_word_base[POOL];
  int pool_record_base[POOL];

  function automatic bit file_exists(input string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void load_case(input string name, input string suffix, input int segment);
    string input_path;
    string expect_path;
    int beats;
    int blocks;
    int index;
    int beat_base;
    int word_base;
    int length;
    int planes;

    input_path = {cases_dir, "/", name, "/input", suffix, ".hex"};
    expect_path = {cases_dir, "/", name, "/expect", suffix, ".hex"};
    if (!file_exists(input_path) || !file_exists(expect_path)) begin
      fail($sformatf("case files %s and %s cannot be read", input_path, expect_path));
      finish_run();
    end
    beat_base = segment * SEGMENT_BEATS;
    word_base = segment * SEGMENT_WORDS;
    $readmemh(input_path, input_memory, beat_base);
    $readmemh(expect_path, expect_memory, word_base);

    // first beats and their blocks
    beats = int'(input_memory[beat_base]);
    if (beats <= 0 || beats >= SEGMENT_BEATS) begin
      fail($sformatf("%s: beat count %0d out of range", input_path, beats));
      finish_run();
    end
    segment_base[segment] = beat_base + 1;
    segment_beats[segment] = beats;
    segment_first_pool[segment] = pool_count;
    blocks = 0;
    for (int i = 0; i < beats; i++) begin
      beat_pool[beat_base + 1 + i] = -1;
      if (input_memory[beat_base + 1 + i][67]) begin
        beat_pool[beat_base + 1 + i] = pool_count + blocks;
        block_first_beat[pool_count + blocks] = i;
        blocks++;
      end
    end
    segment_opened[segment] = blocks;

    // expected blocks in tag order
    // no expectation for an unfinished block
    if (int'(expect_memory[word_base]) > blocks || pool_count + blocks > POOL) begin
      fail($sformatf("%s: %0d blocks, the input opens %0d", expect_path, expect_memory[word_base], blocks));
      finish_run();
    end
    for (int i = int'(expect_memory[word_base]); i < blocks; i++) begin
      beat_pool[beat_base + 1 + block_first_beat[pool_count + i]] = -1;
    end
    blocks = int'(expect_memory[word_base]);
    index = word_base + 1;
    for (int b = 0; b < blocks; b++) begin
      pool_trailer[pool_count + b] = expect_memory[index];
      pool_records[pool_count + b] = int'(expect_memory[index + 1][31:16]);
      pool_words[pool_count + b] = int'(expect_memory[index + 1][15:0]);
      pool_word_base[pool_count + b] = index + 2;
      pool_record_base[pool_count + b] = index + 2 + pool_words[pool_count + b];
      length = int'(expect_memory[index][15:0]);
      planes = int'(expect_memory[index][19:16]);
      if (pool_words[pool_count + b] != (length + 3) / 4
          || pool_records[pool_count + b] != (planes == 0 ? 0 : 3 * planes - 2)) begin
        fail($sformatf("%s: block %0d is not self-consistent", expect_path, b));
      end
      index += 2 + pool_words[pool_count + b] + pool_records[pool_count + b];
      if (index >= word_base + SEGMENT_WORDS) begin
        fail($sformatf("%s: too long", expect_path));
        finish_run();
      end
    end
    segment_blocks[segment] = blocks;
    pool_count += segment_opened[segment];
  endfunction

  function automatic logic [7:0] pool_byte(input int pool, input int position);
    logic [31:0] word;

    word = expect_memory[pool_word_base[pool] + position / 4];
    return word[31 - 8 * (position % 4) -: 8];
  endfunction

  function automatic logic [15:0] pool_record(input int pool, input int position);
    return expect_memory[pool_record_base[pool] + position][15:0];
  endfunction

  // EMPTY BLOCKS
  // An all-zero block has P = 0, no pass and no codeword, so the bench writes its
  // expectation itself: one trailer with L = 0.
  function automatic int add_empty_block(input logic [1:0] band, input logic [3:0] flags);
    int pool;

    if (pool_count >= POOL) begin
      fail("no room for another expected block");
      finish_run();
    end
    pool = pool_count;
    pool_count++;
    pool_trailer[pool] = {4'd0, flags, 2'd0, band, 4'd0, 16'd0};
    pool_words[pool] = 0;
    pool_records[pool] = 0;
    pool_word_base[pool] = 0;
    pool_record_base[pool] = 0;
    return pool;
  endfunction

  // SOURCE
  typedef struct packed {
    logic [31:0] pool;
    logic [71:0] beat;
  } queued_beat_t;

  queued_beat_t source_queue[$];
  queued_beat_t offered;
  bit source_holding = 1'b0;
  bit source_taken = 1'b0;
  bit hold_block_starts = 1'b0;
  bit idle_noise = 1'b0;
  int gap_percent = 0;
  int gap_max = 1;
  int gap_left = 0;
  int source_seed = 1;

  function automatic int source_random(input int limit);
    return int'({$random(source_seed)} % limit);
  endfunction

  task automatic queue_beats(input int segment, input int first, input int count);
    int index;
    queued_beat_t item;

    for (int i = 0; i < count; i++) begin
      index = segment_base[segment] + first + i;
      item.pool = beat_pool[index];
      item.beat = input_memory[index];
      source_queue.push_back(item);
    end
  endtask

  task automatic queue_strays(input int count);
    queued_beat_t item;

    for (int i = 0; i < count; i++) begin
      item.pool = -1;
      item.beat = {6'd0, 2'(source_random(4)), $random(source_seed), $random(source_seed)};
      source_queue.push_back(item);
    end
  endtask

  task automatic queue_segment(input int segment);
    queue_beats(segment, 0, segment_beats[segment]);
  endtask

  // one block with the beats after it
  task automatic queue_block(input int segment, input int block);
    int first;
    int last;

    first = block_first_beat[segment_first_pool[segment] + block];
    if (block + 1 < segment_opened[segment]) begin
      last = block_first_beat[segment_first_pool[segment] + block + 1];
    end else begin
      last = segment_beats[segment];
    end
    queue_beats(segment, first, last - first);
  endtask

  // A short block without in_last is cut by the next block's first beat, which the
  // caller must queue next.
  task automatic queue_empty_block(input logic [1:0] band, input int length, input bit last);
    queued_beat_t item;
    logic [3:0] flags;

    flags = '0;
    flags[0] = length < BEATS;
    flags[1] = length < BEATS && !last;
    flags[2] = length == BEATS && !last;
    for (int i = 0; i < length; i++) begin
      item.pool = (i == 0) ? add_empty_block(band, flags) : -1;
      item.beat = {4'd0, i == 0, last && i == length - 1, band, 64'd0};
      source_queue.push_back(item);
    end
  endtask

  // drive on the falling edge
  always @(negedge clk) begin : source
    if (source_taken) begin
      source_holding = 1'b0;
    end

    // next beat or gap
    if (!source_holding) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (source_queue.size() > 0 && !(hold_block_starts && source_queue[0].beat[67])) begin
        if (gap_percent > 0 && source_random(100) < gap_percent) begin
          gap_left = source_random(gap_max);
        end else begin
          offered = source_queue.pop_front();
          source_holding = 1'b1;
        end
      end
    end

    // port levels
    if (source_holding) begin
      in_valid = 1'b1;
      in_data = offered.beat[63:0];
      in_first = offered.beat[67];
      in_last = offered.beat[66];
      in_band = offered.beat[65:64];
      if (idle_noise && !offered.beat[67]) begin
        in_band = 2'(source_random(4));
      end
    end else begin
      in_valid = 1'b0;
      in_data = idle_noise ? {$random(source_seed), $random(source_seed)} : 64'h0;
      in_first = idle_noise ? 1'(source_random(2)) : 1'b0;
      in_last = idle_noise ? 1'(source_random(2)) : 1'b0;
      in_band = idle_noise ? 2'(source_random(4)) : 2'b00;
    end

    // in_ready checks
    if (outputs_defined && in_ready !== 1'b0 && in_ready !== 1'b1) begin
      fail("in_ready is unknown");
    end
    if (ready_held_low() && in_ready !== 1'b0) begin
      fail("in_ready high while the core is in reset");
    end

    // handshake at the coming edge
    source_taken = in_valid && (in_ready === 1'b1);
    if (source_taken) begin
      beats_accepted++;
      last_progress = $realtime;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle + 1;
      end
      if (rst_n) begin
        note_beat(offered, cycle + 1);
      end
    end
  end

  // FRAMING REFERENCE
  int serial_pool[SERIALS];
  int serial_tag[SERIALS];
  int serial_engine[SERIALS];
  int serial_state[SERIALS];
  logic [3:0] serial_flags[SERIALS];
  logic [1:0] serial_band[SERIALS];
  int tag_serial[256];
  int serials = 0;
  int outstanding = 0;
  int blocks_since_reset = 0;

  // every value of BLOCKS_IN, BLOCKS_OUT and BYTES_OUT with the time it was reached
  localparam int COUNTER_BLOCKS_IN = 0;
  localparam int COUNTER_BLOCKS_OUT = 1;
  localparam int COUNTER_BYTES_OUT = 2;

  typedef struct {
    int      counter;
    realtime reached;
    longint  value;
  } counter_note_t;

  counter_note_t counter_history[$];

  function automatic void note_counter(input int counter, input longint value);
    counter_note_t note;

    note.counter = counter;
    note.reached = $realtime;
    note.value = value;
    counter_history.push_back(note);
  endfunction

  bit frame_open = 1'b0;
  int frame_count = 0;
  int frame_serial = -1;
  int frame_strays = 0;
  int strays_in_ring_reset = 0;
  longint last_accept_cycle = 0;
  longint padding_due_cycle = 0;
  int padding_check_left = 0;

  logic [2:0] core_mask = ALL_ENGINES;
  bit mask_known = 1'b1;
  int last_engine = ENGINES - 1;
  bit verbatim = 1'b1;
  logic [4:0] expected_errors = '0;

  function automatic int predict_engine();
    int engine;

    if (!mask_known || last_engine < 0) begin
      last_engine = -1;
      return -1;
    end
    for (int i = 1; i <= ENGINES; i++) begin
      engine = (last_engine + i) % ENGINES;
      if (core_mask[engine]) begin
        last_engine = engine;
        return engine;
      end
    end
    fail("a block started while no engine was enabled");
    last_engine = -1;
    return -1;
  endfunction

  function automatic void start_block(input int pool, input logic [1:0] band);
    int serial;
    int tag;
    int previous;

    serial = serials;
    serials++;
    tag = blocks_since_reset % 256;
    blocks_since_reset++;
    note_counter(COUNTER_BLOCKS_IN, longint'(blocks_since_reset));
    previous = tag_serial[tag];
    if (previous >= 0 && (serial_state[previous] == STATE_OPEN || serial_state[previous] == STATE_ENDED)) begin
      fail($sformatf("tag %0d reused while block %0d is outstanding", tag, previous));
    end
    if (pool < 0) begin
      fail("a block started that the case holds no expectation for");
    end else if (pool_trailer[pool][21:20] != band) begin
      fail($sformatf("case block %0d has band %0d in its input and %0d in its trailer",
                     pool, band, pool_trailer[pool][21:20]));
    end
    tag_serial[tag] = serial;
    serial_pool[serial] = pool;
    serial_tag[serial] = tag;
    serial_band[serial] = band;
    serial_flags[serial] = {frame_strays > 0, 3'b000};
    serial_engine[serial] = predict_engine();
    serial_state[serial] = STATE_OPEN;
    frame_strays = 0;
    frame_open = 1'b1;
    frame_serial = serial;
    frame_count = 1;
    outstanding++;
  endfunction

  function automatic void end_block(input bit padded, input bit cut, input bit no_last);
    serial_flags[frame_serial][0] = padded;
    serial_flags[frame_serial][1] = cut;
    serial_flags[frame_serial][2] = no_last;
    serial_state[frame_serial] = STATE_ENDED;
    expected_errors[2:0] = expected_errors[2:0] | {no_last, cut, padded};
    frame_open = 1'b0;
  endfunction

  // Zero beats go to an engine at most one a cycle with in_ready low, so the second
  // beat after a short block's last real beat cannot move before the padding is done.
  function automatic void expect_padding(input longint from_cycle, input int real_beats, input int checks);
    longint due;

    due = from_cycle + (BEATS - real_beats) - 2;
    if (padding_check_left == 0 || due > padding_due_cycle) begin
      padding_due_cycle = due;
    end
    padding_check_left = checks;
  endfunction

  function automatic void note_beat(input queued_beat_t item, input longint when);
    bit first;
    bit last;

    first = item.beat[67];
    last = item.beat[66];
    if (padding_check_left > 0) begin
      padding_check_left--;
      if (padding_check_left == 0 && when < padding_due_cycle) begin
        fail($sformatf("beat accepted in cycle %0d while zero beats were due until cycle %0d",
                       when, padding_due_cycle));
      end
    end

    if (first) begin
      if (frame_open) begin
        end_block(1'b1, 1'b1, 1'b0);
        expect_padding(last_accept_cycle, frame_count, 1);
      end
      start_block(int'(item.pool), item.beat[65:64]);
      if (last) begin
        end_block(1'b1, 1'b0, 1'b0);
        expect_padding(when, 1, 2);
      end
    end else if (frame_open) begin
      frame_count++;
      if (last || frame_count == BEATS) begin
        if (frame_count < BEATS) begin
          expect_padding(when, frame_count, 2);
        end
        end_block(frame_count < BEATS, 1'b0, frame_count == BEATS && !last);
      end
    end else begin
      frame_strays++;
      expected_errors[3] = 1'b1;
      if (!ring_rst_n) begin
        strays_in_ring_reset++;
      end
    end
    last_accept_cycle = when;
  endfunction

  // RECEIVER
  // One receiver per tag. A first beat drops whatever the tag still holds, which is
  // an error unless a core reset cut that block.
  bit rx_open[256];
  bit rx_data_done[256];
  int rx_serial[256];
  int rx_bytes[256];
  int rx_records[256];
  int rx_mismatches[256];
  string rx_problem[256];

  int stall_per_mille = 0;
  int stall_max = 1;
  int stall_left = 0;
  int receiver_seed = 2;
  longint trailers_since_reset = 0;
  longint bytes_since_reset = 0;
  longint partial_drops = 0;
  realtime done_time[$];
  realtime last_progress = 0;

  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic        previous_rst_n = 1'b0;
  logic [31:0] previous_data;
  logic [3:0]  previous_keep;
  logic [7:0]  previous_tag;
  logic        previous_first;
  logic        previous_last;
  logic        previous_pass_valid;
  logic [15:0] previous_pass_length;

  initial begin
    for (int t = 0; t < 256; t++) begin
      tag_serial[t] = -1;
      rx_open[t] = 1'b0;
      rx_data_done[t] = 1'b0;
      rx_mismatches[t] = 0;
    end
  end

  function automatic void note_problem(input int tag, input string problem);
    rx_mismatches[tag]++;
    if (rx_mismatches[tag] == 1) begin
      rx_problem[tag] = problem;
    end
  endfunction

  function automatic void take_data(input int tag);
    int pool;
    int count;

    pool = serial_pool[rx_serial[tag]];
    count = out_keep == 4'b1111 ? 4 : out_keep == 4'b1110 ? 3 : out_keep == 4'b1100 ? 2 : 1;
    if (out_pass_length !== 16'h0) begin
      note_problem(tag, $sformatf("data beat with out_pass_length %04h", out_pass_length));
    end
    if (rx_data_done[tag]) begin
      note_problem(tag, $sformatf("data beat after a partial data beat at byte %0d", rx_bytes[tag]));
    end
    for (int i = 0; i < count; i++) begin
      if (rx_bytes[tag] >= pool_words[pool] * 4
          || rx_bytes[tag] >= int'(pool_trailer[pool][15:0])) begin
        note_problem(tag, $sformatf("byte %0d beyond the codeword length %0d",
                                     rx_bytes[tag], pool_trailer[pool][15:0]));
      end else if (out_data[31 - 8 * i -: 8] !== pool_byte(pool, rx_bytes[tag])) begin
        note_problem(tag, $sformatf("byte %0d is %02h, expected %02h", rx_bytes[tag],
                                     out_data[31 - 8 * i -: 8], pool_byte(pool, rx_bytes[tag])));
      end
      rx_bytes[tag]++;
    end
    if (out_keep != 4'b1111) begin
      rx_data_done[tag] = 1'b1;
    end
    if (rst_n) begin
      bytes_since_reset += count;
      note_counter(COUNTER_BYTES_OUT, bytes_since_reset);
    end
  endfunction

  function automatic void take_record(input int tag);
    int pool;

    pool = serial_pool[rx_serial[tag]];
    if (out_data !== 32'h0) begin
      note_problem(tag, $sformatf("record beat with out_data %08h", out_data));
    end
    if (rx_records[tag] >= pool_records[pool]) begin
      note_problem(tag, $sformatf("record %0d beyond the %0d passes", rx_records[tag], pool_records[pool]));
    end else if (out_pass_length !== pool_record(pool, rx_records[tag])) begin
      note_problem(tag, $sformatf("record %0d is %0d, expected %0d", rx_records[tag],
                                   out_pass_length, pool_record(pool, rx_records[tag])));
    end
    rx_records[tag]++;
  endfunction

  function automatic void take_trailer(input int tag);
    int serial;
    int pool;
    logic [31:0] expected;

    serial = rx_serial[tag];
    pool = serial_pool[serial];
    expected = pool_trailer[pool];
    if (verbatim && expected[27:24] != serial_flags[serial]) begin
      fail($sformatf("case block %0d carries flags %04b, the framing rules give %04b",
                     pool, expected[27:24], serial_flags[serial]));
    end
    expected[27:24] = serial_flags[serial];
    expected[23:22] = serial_engine[serial] >= 0 ? 2'(serial_engine[serial]) : out_data[23:22];
    if (out_data !== expected) begin
      note_problem(tag, $sformatf("trailer %08h, expected %08h", out_data, expected));
    end
    if (out_pass_length !== 16'h0) begin
      note_problem(tag, $sformatf("trailer with out_pass_length %04h", out_pass_length));
    end
    if (rx_bytes[tag] != int'(expected[15:0])) begin
      note_problem(tag, $sformatf("%0d codeword bytes, expected %0d", rx_bytes[tag], expected[15:0]));
    end
    if (rx_records[tag] != pool_records[pool]) begin
      note_problem(tag, $sformatf("%0d records, expected %0d", rx_records[tag], pool_records[pool]));
    end
    if (serial_state[serial] != STATE_ENDED) begin
      note_problem(tag, "trailer before the block's input ended");
    end

    if (rx_mismatches[tag] > 0) begin
      fail($sformatf("block %0d (tag %0d, case block %0d, engine %0d): %0d faults, first: %s",
                     serial, tag, pool, out_data[23:22], rx_mismatches[tag], rx_problem[tag]));
    end
    rx_open[tag] = 1'b0;
    if (serial_state[serial] == STATE_OPEN || serial_state[serial] == STATE_ENDED) begin
      outstanding--;
    end
    serial_state[serial] = STATE_DONE;
    blocks_done++;
    done_time.push_back($realtime);
    last_done_cycle = cycle + 1;
    if (rst_n) begin
      trailers_since_reset++;
      note_counter(COUNTER_BLOCKS_OUT, trailers_since_reset);
    end
  endfunction

  function automatic void take_beat();
    int tag;
    int serial;

    tag = int'(out_tag);
    if (out_first) begin
      if (rx_open[tag] && serial_state[rx_serial[tag]] != STATE_LOST) begin
        fail($sformatf("tag %0d: first beat while block %0d is still open", tag, rx_serial[tag]));
      end else if (rx_open[tag]) begin
        partial_drops++;
      end
      serial = tag_serial[tag];
      rx_open[tag] = 1'b0;
      if (serial < 0 || serial_state[serial] == STATE_DONE || serial_state[serial] == STATE_LOST) begin
        fail($sformatf("tag %0d: first beat with no block outstanding under that tag", tag));
        return;
      end
      rx_open[tag] = 1'b1;
      rx_serial[tag] = serial;
      rx_bytes[tag] = 0;
      rx_records[tag] = 0;
      rx_mismatches[tag] = 0;
      rx_data_done[tag] = 1'b0;
    end else if (!rx_open[tag]) begin
      fail($sformatf("tag %0d: beat without out_first and no block open", tag));
      return;
    end

    // beat kind
    if (out_last && out_keep == 4'b0000 && !out_pass_valid) begin
      take_trailer(tag);
    end else if (!out_last && out_keep == 4'b0000 && out_pass_valid) begin
      take_record(tag);
    end else if (!out_last && !out_pass_valid
                 && (out_keep == 4'b1000 || out_keep == 4'b1100 || out_keep == 4'b1110 || out_keep == 4'b1111)) begin
      take_data(tag);
    end else begin
      fail($sformatf("tag %0d: illegal beat with keep %04b, pass_valid %b, last %b",
                     tag, out_keep, out_pass_valid, out_last));
    end
  endfunction

  // PORT CHECKS
  function automatic void check_output_port();
    bit stalled;

    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
      return;
    end
    if (output_held_low()) begin
      assert (out_valid == 1'b0) else fail("out_valid high while the core is in reset");
    end
    if (out_valid) begin
      assert (!$isunknown({out_keep, out_tag, out_first, out_last, out_pass_valid}))
        else fail("out_ sideband unknown on a valid beat");
      assert (!out_pass_valid || !$isunknown(out_pass_length)) else fail("out_pass_length unknown on a record");
      assert (!(out_last || out_keep[3]) || !$isunknown(out_data[31:24])) else fail("out_data unknown");
      assert (!(out_last || out_keep[2]) || !$isunknown(out_data[23:16])) else fail("out_data unknown");
      assert (!(out_last || out_keep[1]) || !$isunknown(out_data[15:8])) else fail("out_data unknown");
      assert (!(out_last || out_keep[0]) || !$isunknown(out_data[7:0])) else fail("out_data unknown");
    end

    // beat held until taken
    stalled = previous_valid && !previous_ready && rst_n && previous_rst_n && release_edges > 3;
    if (stalled) begin
      assert (out_valid == 1'b1) else fail("out_valid withdrawn before the beat was taken");
      assert (out_valid == 1'b0
              || (out_data === previous_data && out_keep === previous_keep && out_tag === previous_tag
                  && out_first === previous_first && out_last === previous_last
                  && out_pass_valid === previous_pass_valid && out_pass_length === previous_pass_length))
        else fail("out_ beat changed while out_ready was low");
    end
  endfunction

  always @(negedge clk) begin : receiver
    if (outputs_defined) begin
      check_output_port();
    end

    // backpressure
    if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if (stall_per_mille > 0 && {$random(receiver_seed)} % 1000 < stall_per_mille) begin
      stall_left = int'({$random(receiver_seed)} % stall_max);
      out_ready = 1'b0;
    end else begin
      out_ready = 1'b1;
    end

    // beat taken at the coming edge
    if (outputs_defined && out_valid === 1'b1 && out_ready) begin
      take_beat();
      last_progress = $realtime;
    end

    previous_valid = out_valid;
    previous_ready = out_ready;
    previous_rst_n = rst_n;
    previous_data = out_data;
    previous_keep = out_keep;
    previous_tag = out_tag;
    previous_first = out_first;
    previous_last = out_last;
    previous_pass_valid = out_pass_valid;
    previous_pass_length = out_pass_length;
  end

  // CORE RESET
  // The receivers keep their state: the tile itself must drop cut blocks by out_first.
  task automatic assert_core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    for (int s = 0; s < serials; s++) begin
      if (serial_state[s] == STATE_OPEN || serial_state[s] == STATE_ENDED) begin
        serial_state[s] = STATE_LOST;
        blocks_lost++;
      end
    end
    outstanding = 0;
    frame_open = 1'b0;
    frame_strays = 0;
    padding_check_left = 0;
    blocks_since_reset = 0;
    trailers_since_reset = 0;
    bytes_since_reset = 0;
    for (int counter = 0; counter < 3; counter++) begin
      note_counter(counter, 0);
    end
    last_engine = ENGINES - 1;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    assert_core_reset();
    repeat (cycles - 1) begin
      @(posedge clk);
    end
    release_core_reset();
  endtask

  // RING ACCESS
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    ring.read(address, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    ring.write(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;

    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
    end
  endtask

  // Status reaches the ring as repeated snapshots, so a register may lag for a while.
  task automatic poll_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input int timeout_us);
    logic [31:0] value;
    realtime start;

    start = $realtime;
    read_register(address, value);
    while ((value & mask) !== (expected & mask)) begin
      if ($realtime - start > timeout_us * 1000.0) begin
        fail($sformatf("register %02h still reads %08h after %0d us, expected %08h under mask %08h",
                       address, value, timeout_us, expected, mask));
        return;
      end
      read_register(address, value);
    end
  endtask

  task automatic set_mask(input logic [2:0] mask);
    write_register(REG_CONTROL, {29'd0, mask});
    expect_register(REG_CONTROL, {29'd0, mask}, 32'hFFFF_FFFF);
    poll_register(REG_STATUS, 32'h0, 32'h0000_0300, 20);
    core_mask = mask;
    mask_known = 1'b1;
  endtask

  // A read returns the last snapshot, which is less than 1 us old when the address
  // byte arrives. The read ends about 0.3 us after that, and the bench notes each
  // count a cycle or two before the tile does, so 1.5 us are allowed.
  function automatic bit counter_held(input int counter, input longint value, input realtime read_end);
    realtime next_reached;

    // newest first, each value held until the next one was reached
    next_reached = read_end;
    for (int i = counter_history.size() - 1; i >= 0; i--) begin
      if (counter_history[i].counter == counter) begin
        if (next_reached < read_end - 1500.0) begin
          return 1'b0;
        end
        if (counter_history[i].value == value && counter_history[i].reached <= read_end) begin
          return 1'b1;
        end
        next_reached = counter_history[i].reached;
      end
    end
    return value == 0 && next_reached >= read_end - 1500.0;
  endfunction

  // Reads the three counters while blocks move, until every block is done.
  task automatic watch_counters();
    logic [7:0] addresses[3] = '{REG_BLOCKS_IN, REG_BLOCKS_OUT, REG_BYTES_OUT};
    logic [31:0] value;
    logic [31:0] previous[3] = '{32'd0, 32'd0, 32'd0};
    int changes[3] = '{0, 0, 0};

    while (outstanding > 0 || source_queue.size() > 0 || source_holding) begin
      for (int counter = 0; counter < 3; counter++) begin
        read_register(addresses[counter], value);
        if (!counter_held(counter, longint'(value), $realtime)) begin
          fail($sformatf("register %02h reads %0d, which the counter did not hold in the last 1.5 us",
                         addresses[counter], value));
        end
        if (value < previous[counter]) begin
          fail($sformatf("register %02h went back from %0d to %0d", addresses[counter], previous[counter], value));
        end
        if (value != previous[counter]) begin
          changes[counter]++;
        end
        previous[counter] = value;
      end
    end
    if (changes[COUNTER_BYTES_OUT] < 10) begin
      fail($sformatf("BYTES_OUT changed only %0d times between reads", changes[COUNTER_BYTES_OUT]));
    end
  endtask

  task automatic check_counters();
    poll_register(REG_BLOCKS_IN, 32'(blocks_since_reset), 32'hFFFF_FFFF, 20);
    poll_register(REG_BLOCKS_OUT, 32'(trailers_since_reset), 32'hFFFF_FFFF, 20);
    poll_register(REG_BYTES_OUT, 32'(bytes_since_reset), 32'hFFFF_FFFF, 20);
    poll_register(REG_STATUS, 32'h0, 32'h0000_0307, 20);
    poll_register(REG_ERRORS, {27'd0, expected_errors}, 32'hFFFF_FFFF, 20);
  endtask

  // WAITING
  task automatic wait_quiet(input int timeout_us);
    realtime start;

    start = $realtime;
    while (source_queue.size() > 0 || source_holding || outstanding > 0) begin
      @(negedge clk);
      if ($realtime - start > timeout_us * 1000.0) begin
        fail($sformatf("%0d blocks and %0d beats still outstanding after %0d us",
                       outstanding, source_queue.size(), timeout_us));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // progress watchdog
  always @(negedge clk) begin : progress_watchdog
    if (outstanding == 0 && source_queue.size() == 0 && !source_holding) begin
      last_progress = $realtime;
    end else if ($realtime - last_progress > 400_000.0) begin
      fail($sformatf("no beat moved for 400 us with %0d blocks outstanding", outstanding));
      finish_run();
    end
  end

  function automatic void check_all_done();
    for (int s = 0; s < serials; s++) begin
      if (serial_state[s] == STATE_OPEN || serial_state[s] == STATE_ENDED) begin
        fail($sformatf("block %0d (tag %0d) never completed", s, serial_tag[s]));
      end
    end
  endfunction

  // TESTS
  task automatic start_run();
    ring.start_reset(12);
    rst_n = 1'b0;
    repeat (12) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    ring.wait_reset_released();
    repeat (8) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic run_case(input string name);
    load_case(name, "", 0);
    queue_segment(0);
    wait_quiet(4000);
    check_all_done();
    check_counters();
  endtask

  task automatic test_framing();
    logic [4:0] bit_value;
    int cut_block;
    int single_block;
    int first;
    int length;
    int first_seen;
    bit seen;

    load_case("framing", "", 0);
    queue_segment(0);
    wait_quiet(4000);
    check_all_done();
    check_counters();
    if (expected_errors[3:0] != 4'b1111) begin
      fail($sformatf("the framing case raised only error bits %04b", expected_errors[3:0]));
    end

    // clear one bit at a time
    write_register(REG_ERRORS, 32'h0);
    expect_register(REG_ERRORS, {27'd0, expected_errors}, 32'hFFFF_FFFF);
    for (int b = 0; b < 4; b++) begin
      bit_value = 5'(1 << b);
      write_register(REG_ERRORS, {27'd0, bit_value});
      expected_errors = expected_errors & ~bit_value;
      expect_register(REG_ERRORS, {27'd0, expected_errors}, 32'hFFFF_FFFF);
    end

    // ONE-BEAT BLOCK INSIDE AN OPEN BLOCK
    // A block's codeword does not depend on what ends it, so the case's own cut
    // block and one-beat block are sent again back to back.
    cut_block = -1;
    single_block = -1;
    for (int b = 0; b + 1 < segment_opened[0]; b++) begin
      first = segment_base[0] + block_first_beat[segment_first_pool[0] + b];
      length = block_first_beat[segment_first_pool[0] + b + 1] - block_first_beat[segment_first_pool[0] + b];
      if (input_memory[first][66]) begin
        single_block = b;
      end else if (length < BEATS && !input_memory[first + length - 1][66]) begin
        cut_block = b;
      end
    end
    if (cut_block < 0 || single_block < 0) begin
      fail("the framing case lacks a cut block or a one-beat block");
      return;
    end
    verbatim = 1'b0;
    queue_block(0, cut_block);
    queue_beats(0, block_first_beat[segment_first_pool[0] + single_block], 1);
    wait_quiet(2000);
    check_all_done();
    check_counters();

    // CLEAR OF ERRORS AS A NEW EVENT ARRIVES
    // A sweep of reads finds the first read that sees the stray event of a round.
    // The event arrived in the cycle before that read's address byte, or in that
    // cycle itself. A clear that takes effect in the cycle before must therefore
    // leave the bit set, whether it came first or met the event, and a clear that
    // takes effect in the cycle after that address byte must remove it.
    first_seen = -1;
    for (int offset = 0; offset < 64 && first_seen < 0; offset++) begin
      stray_round(1'b0, offset, seen);
      if (seen) begin
        first_seen = offset;
      end
    end
    if (first_seen < 8) begin
      fail($sformatf("the stray event of a round was first read at offset %0d, too early for the clears",
                     first_seen));
      return;
    end
    stray_round(1'b1, first_seen - 7, seen);
    if (!seen) begin
      fail("a clear before the stray event arrived removed it");
    end
    stray_round(1'b1, first_seen - 6, seen);
    if (!seen) begin
      fail("a clear in the cycle in which the stray event arrived removed it");
    end
    stray_round(1'b1, first_seen - 4, seen);
    if (seen) begin
      fail("a clear after the stray event arrived left ERRORS[3] set");
    end

    // the rounds must have repeated exactly
    stray_round(1'b0, first_seen - 1, seen);
    if (seen) begin
      fail("the stray event reached a read earlier than in the sweep");
    end
    stray_round(1'b0, first_seen, seen);
    if (!seen) begin
      fail("the stray event missed a read that saw it in the sweep");
    end
    expected_errors = 5'b01000;
    check_counters();
  endtask

  // One round: a core reset with ERRORS cleared, then a read or a clear of ERRORS
  // queued after offset idle ring cycles, and the release of the reset at the same
  // point of the locked clock pattern, with one stray beat waiting.
  task automatic stray_round(input bit clear, input int offset, output bit seen);
    localparam int RELEASE_SLOT = 8;
    logic [31:0] value;
    int transaction;
    int base;

    assert_core_reset();
    write_register(REG_ERRORS, 32'h0000_001F);
    do begin
      @(posedge ring_clk);
    end while (ring.slot % 4 != 0);
    base = ring.slot;
    ring.queue_gap(offset);
    if (clear) begin
      ring.queue_packet(OP_WRITE, 6'd0, REG_ERRORS, 32'h0000_0008, 1, transaction);
    end else begin
      ring.queue_packet(OP_READ, 6'd0, REG_ERRORS, 32'h0, 1, transaction);
    end
    while (ring.slot != base + RELEASE_SLOT) begin
      @(posedge ring_clk);
    end
    queue_strays(1);
    release_core_reset();
    ring.wait_for(transaction, value);
    seen = value[3];

    // the event has arrived before the next round
    repeat (40) begin
      @(negedge ring_clk);
    end
    if (clear) begin
      read_register(REG_ERRORS, value);
      seen = value[3];
    end
    wait_quiet(100);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int transaction;
    int first_serial;
    longint accepted_before;
    logic [7:0] unused_addresses[5] = '{8'h1C, 8'h20, 8'h80, 8'hFC, 8'h01};

    load_case("bands", "", 0);

    // READ EVERY REGISTER
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, {29'd0, ALL_ENGINES}, 32'hFFFF_FFFF);
    poll_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 20);
    expect_register(REG_BLOCKS_IN, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_BLOCKS_OUT, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_BYTES_OUT, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
    foreach (unused_addresses[i]) begin
      expect_register(unused_addresses[i], 32'h0, 32'hFFFF_FFFF);
    end

    // WRITES TO READ-ONLY AND UNUSED ADDRESSES
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_BLOCKS_IN, 32'h0000_0055);
    write_register(REG_BLOCKS_OUT, 32'h0000_0055);
    write_register(REG_BYTES_OUT, 32'h0000_0055);
    write_register(REG_ERRORS, 32'hFFFF_FFFF);
    foreach (unused_addresses[i]) begin
      write_register(unused_addresses[i], 32'hFFFF_FFFF);
    end
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_BLOCKS_IN, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_BLOCKS_OUT, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_BYTES_OUT, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, {29'd0, ALL_ENGINES}, 32'hFFFF_FFFF);
    foreach (unused_addresses[i]) begin
      expect_register(unused_addresses[i], 32'h0, 32'hFFFF_FFFF);
    end

    // CONTROL READ BACK
    for (int mask = 0; mask < 8; mask++) begin
      write_register(REG_CONTROL, 32'(mask));
      expect_register(REG_CONTROL, 32'(mask), 32'hFFFF_FFFF);
    end
    write_register(REG_CONTROL, 32'hFFFF_FFFA);
    expect_register(REG_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF);

    // write then read at once
    ring.queue_packet(OP_WRITE, 6'd0, REG_CONTROL, 32'h0000_0005, 1, transaction);
    ring.queue_packet(OP_READ, 6'd0, REG_CONTROL, 32'h0000_0000, 1, transaction);
    ring.wait_for(transaction, value);
    if (value !== 32'h0000_0005) begin
      fail($sformatf("CONTROL read %08h right after a write of 00000005", value));
    end
    write_register(REG_CONTROL, 32'h0000_0007);

    // PACKETS FOR OTHER NODES AND OTHER OPS PASS WITHOUT EFFECT
    ring.access(OP_WRITE, 6'd3, REG_CONTROL, 32'h0000_0001, value);
    ring.access(OP_READ, 6'd1, REG_ID, 32'hA5A5_0F0F, value);
    ring.access(OP_WRITE, 6'd63, REG_CONTROL, 32'h0000_0002, value);
    ring.access(OP_DONE, 6'd0, REG_CONTROL, 32'h0000_0003, value);
    ring.access(OP_NONE, 6'd0, REG_CONTROL, 32'h0000_0004, value);
    ring.access(OP_DONE, 6'd5, REG_CONTROL, 32'h0000_0005, value);
    expect_register(REG_CONTROL, 32'h0000_0007, 32'hFFFF_FFFF);
    expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);

    // FRAMES OF THE WRONG LENGTH
    ring.queue_bad_frame(OP_WRITE, REG_CONTROL, 7, transaction);
    ring.wait_for(transaction, value);
    expect_register(REG_CONTROL, 32'h0000_0007, 32'hFFFF_FFFF);
    expect_register(REG_ERRORS, 32'h0000_0010, 32'hFFFF_FFFF);
    write_register(REG_ERRORS, 32'h0000_000F);
    expect_register(REG_ERRORS, 32'h0000_0010, 32'hFFFF_FFFF);
    write_register(REG_ERRORS, 32'h0000_0010);
    expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
    ring.queue_bad_frame(OP_WRITE, REG_CONTROL, 5, transaction);
    ring.wait_for(transaction, value);
    ring.queue_bad_frame(OP_READ, REG_ID, 2, transaction);
    ring.wait_for(transaction, value);
    expect_register(REG_CONTROL, 32'h0000_0007, 32'hFFFF_FFFF);
    expect_register(REG_ERRORS, 32'h0000_0010, 32'hFFFF_FFFF);
    write_register(REG_ERRORS, 32'h0000_0010);
    expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);

    // BACK-TO-BACK CONTROL WRITES DURING A TRANSFER
    ring.queue_packet(OP_WRITE, 6'd0, REG_CONTROL, 32'h0000_0000, 1, transaction);
    ring.queue_packet(OP_WRITE, 6'd0, REG_CONTROL, 32'h0000_0003, 1, transaction);
    ring.wait_for(transaction, value);
    expect_register(REG_CONTROL, 32'h0000_0003, 32'hFFFF_FFFF);
    poll_register(REG_STATUS, 32'h0, 32'h0000_0300, 20);
    core_mask = 3'b011;
    first_serial = serials;
    for (int b = 0; b < 4; b++) begin
      queue_block(0, b);
    end

    // busy bit of the first engine
    while (serials == first_serial || serial_state[first_serial] == STATE_OPEN) begin
      wait_cycles(1);
    end
    poll_register(REG_STATUS, 32'(1 << serial_engine[first_serial]), 32'(1 << serial_engine[first_serial]), 20);

    // counters read while they move
    watch_counters();
    wait_quiet(2000);
    check_counters();

    // NO ENGINE ENABLED
    set_mask(3'b000);
    first_serial = serials;
    accepted_before = beats_accepted;
    queue_block(0, 0);
    repeat (1000) begin
      wait_cycles(1);
      if (in_ready !== 1'b0) begin
        fail("in_ready high while every engine is disabled");
        break;
      end
    end
    if (serials != first_serial || beats_accepted != accepted_before) begin
      fail("a beat was accepted while every engine was disabled");
    end
    core_mask = 3'b100;
    write_register(REG_CONTROL, 32'h0000_0004);
    wait_quiet(2000);

    // TWO ENGINES OF THREE
    set_mask(3'b101);
    queue_block(0, 1);
    queue_block(0, 2);
    wait_quiet(2000);
    check_all_done();

    // MASK CHANGE IN MID-BLOCK
    // the open block keeps its disabled engine
    set_mask(ALL_ENGINES);
    first_serial = serials;
    queue_block(0, 3);
    while (!(frame_open && frame_serial == first_serial && frame_count >= 100)) begin
      wait_cycles(1);
    end
    hold_block_starts = 1'b1;
    queue_block(0, 0);
    set_mask(3'(1 << ((serial_engine[first_serial] + 2) % ENGINES)));
    hold_block_starts = 1'b0;
    wait_quiet(2000);
    check_all_done();
    set_mask(ALL_ENGINES);
    check_counters();
  endtask

  task automatic test_core_reset();
    int cut_pool;
    logic [31:0] value;
    bit seen_in_reset;
    longint accepted_before;
    int blocks_in_before;
    longint blocks_out_before;
    longint bytes_out_before;
    logic [2:0] mask;
    int transaction;
    int header_slot;

    set_mask(3'b110);
    load_case("core_reset", "_0", 0);
    load_case("core_reset", "_1", 1);
    verbatim = 1'b0;

    // RESET IN MID-TRAFFIC
    // Blocks 0 and 1 are still being sent when block 2 is cut at its beat 130. The
    // sender goes on with the rest of block 2, which the tile drops as stray beats.
    for (int b = 0; b < 3; b++) begin
      queue_block(0, b);
    end
    cut_pool = segment_first_pool[0] + 2;
    while (!(frame_open && serial_pool[frame_serial] == cut_pool && frame_count >= 130)) begin
      wait_cycles(1);
      if (source_queue.size() == 0 && !source_holding) begin
        fail("block 2 of the core_reset case never reached its beat 130");
        finish_run();
      end
    end
    core_reset(10);
    for (int b = 3; b < segment_blocks[0]; b++) begin
      queue_block(0, b);
    end
    queue_segment(1);
    wait_quiet(4000);
    check_all_done();
    if (blocks_lost == 0 || partial_drops == 0) begin
      fail($sformatf("the reset cut %0d blocks and %0d partly received ones", blocks_lost, partial_drops));
    end
    expect_register(REG_CONTROL, 32'h0000_0006, 32'hFFFF_FFFF);
    check_counters();

    // RESET BETWEEN BLOCKS
    // Held long enough for ring accesses, with the next block offered throughout.
    // Stray beats stream in up to the reset, so the last snapshot before it carries
    // a stray event. No snapshot arrives while the core is in reset, so a clear of
    // ERRORS then must hold, and the counters keep their last values.
    accepted_before = beats_accepted;
    queue_strays(400);
    while (beats_accepted < accepted_before + 200) begin
      wait_cycles(1);
    end
    blocks_in_before = blocks_since_reset;
    blocks_out_before = trailers_since_reset;
    bytes_out_before = bytes_since_reset;
    assert_core_reset();
    seen_in_reset = 1'b0;
    repeat (3) begin
      read_register(REG_STATUS, value);
      seen_in_reset |= value[8];
    end
    if (!seen_in_reset) begin
      fail("STATUS[8] stayed low while the core was held in reset");
    end
    expect_register(REG_ERRORS, {27'd0, expected_errors}, 32'hFFFF_FFFF);
    write_register(REG_ERRORS, 32'h0000_001F);
    expected_errors = '0;
    repeat (2) begin
      expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
      expect_register(REG_BLOCKS_IN, 32'(blocks_in_before), 32'hFFFF_FFFF);
      expect_register(REG_BLOCKS_OUT, 32'(blocks_out_before), 32'hFFFF_FFFF);
      expect_register(REG_BYTES_OUT, 32'(bytes_out_before), 32'hFFFF_FFFF);
    end
    write_register(REG_CONTROL, 32'h0000_0003);
    core_mask = 3'b011;
    queue_block(1, 1);
    queue_block(1, 2);
    release_core_reset();
    wait_quiet(4000);
    check_all_done();
    expect_register(REG_CONTROL, 32'h0000_0003, 32'hFFFF_FFFF);
    check_counters();

    // RESET DURING A CONTROL TRANSFER
    // The reset falls one ring cycle later on each round, from just before the write
    // takes effect to just after its handshake has ended. The block offered from the
    // release on shows which mask the core started with: the new mask gives another
    // engine than the old one or the all-ones reset value.
    for (int round = 0; round < 10; round++) begin
      mask = round % 2 == 0 ? 3'b100 : 3'b010;
      @(posedge ring_clk);
      header_slot = ring.slot;
      ring.queue_packet(OP_WRITE, 6'd0, REG_CONTROL, {29'd0, mask}, 1, transaction);
      while (ring.slot < header_slot + 5 + round) begin
        @(posedge ring_clk);
      end
      core_mask = mask;
      assert_core_reset();
      repeat (round % 3 == 0 ? 9 : 40) begin
        @(posedge clk);
      end
      queue_empty_block(2'(round), 1, 1'b1);
      release_core_reset();
      ring.wait_for(transaction, value);
      wait_quiet(200);
    end
    expect_register(REG_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF);
    check_counters();
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    int transaction;
    int watched_pool;
    int first_serial;

    set_mask(3'b011);
    load_case("ring_reset", "", 0);
    verbatim = 1'b0;
    for (int b = 0; b < 3; b++) begin
      queue_block(0, b);
    end
    queue_strays(6);
    for (int b = 3; b < segment_blocks[0]; b++) begin
      queue_block(0, b);
    end

    // RING RESET WHILE A BLOCK COMES IN
    // The strays after block 2 fall into the reset, and their event must still
    // reach ERRORS. A frame started with the release loses its first three bytes.
    watched_pool = segment_first_pool[0] + 2;
    while (!(frame_open && serial_pool[frame_serial] == watched_pool && frame_count >= 240)) begin
      wait_cycles(1);
    end
    hold_block_starts = 1'b1;
    mask_known = 1'b0;
    expected_errors = '0;
    ring.start_reset(40);
    ring.queue_cut_packet(REG_CONTROL, 32'h0, 3, transaction);
    ring.wait_for(transaction, value);
    expected_errors[4] = 1'b1;

    // core follows the reset value
    expect_register(REG_CONTROL, {29'd0, ALL_ENGINES}, 32'hFFFF_FFFF);
    poll_register(REG_STATUS, 32'h0, 32'h0000_0300, 20);
    core_mask = ALL_ENGINES;
    mask_known = 1'b1;
    hold_block_starts = 1'b0;
    if (strays_in_ring_reset == 0) begin
      fail("the stray beats were not taken during the ring reset");
    end
    wait_quiet(4000);
    check_all_done();
    check_counters();

    // BOTH RESETS AT ONCE
    // The core must wait for the reset value of CONTROL, not take the old mask.
    set_mask(3'b110);
    first_serial = serials;
    for (int b = 0; b < 4; b++) begin
      queue_block(0, b);
    end
    while (!(frame_open && frame_serial == first_serial + 1 && frame_count >= 100)) begin
      wait_cycles(1);
    end
    expected_errors = '0;
    core_mask = ALL_ENGINES;
    ring.start_reset(10);
    core_reset(10);
    ring.wait_reset_released();
    wait_quiet(4000);
    check_all_done();
    check_counters();

    // RING RESET INSIDE A LONG CORE RESET
    // The ring copies restart from 0, and no snapshot arrives while the core is in
    // reset, so the counters read 0 until the core has left it, although the core
    // held other counts before.
    if (trailers_since_reset == 0 || bytes_since_reset == 0) begin
      fail("the counters are still 0 before the ring reset inside the core reset");
    end
    assert_core_reset();
    wait_cycles(20);
    expected_errors = '0;
    core_mask = ALL_ENGINES;
    ring.start_reset(10);
    ring.wait_reset_released();
    repeat (4) begin
      @(negedge ring_clk);
    end
    repeat (2) begin
      expect_register(REG_BLOCKS_IN, 32'h0, 32'hFFFF_FFFF);
      expect_register(REG_BLOCKS_OUT, 32'h0, 32'hFFFF_FFFF);
      expect_register(REG_BYTES_OUT, 32'h0, 32'hFFFF_FFFF);
      expect_register(REG_STATUS, 32'h0000_0300, 32'hFFFF_FFFF);
      expect_register(REG_CONTROL, {29'd0, ALL_ENGINES}, 32'hFFFF_FFFF);
    end
    release_core_reset();
    queue_block(0, 0);
    wait_quiet(4000);
    check_all_done();
    check_counters();
  endtask

  // The input backs up once no beat is taken for the given number of cycles.
  task automatic wait_input_blocked(input int cycles);
    longint accepted;
    int still;

    accepted = beats_accepted;
    still = 0;
    while (still < cycles) begin
      wait_cycles(1);
      if (source_queue.size() == 0 && !source_holding) begin
        fail("the tile took every beat, so the input never backed up");
        return;
      end
      if (beats_accepted == accepted) begin
        still++;
      end else begin
        accepted = beats_accepted;
        still = 0;
      end
    end
  endtask

  task automatic test_stall();
    localparam int EMPTY_LENGTHS = 6;
    int empty_lengths[EMPTY_LENGTHS] = '{1, 256, 40, 256, 100, 256};
    bit empty_lasts[EMPTY_LENGTHS] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};

    load_case("edge", "", 0);
    load_case("bands", "", 1);

    // EACH ENGINE BEHIND A STOPPED OUTPUT
    // The small blocks of the edge case are coded while the output is stopped, so
    // that the engine holds finished blocks and a loaded buffer at once.
    for (int engine = 0; engine < ENGINES; engine++) begin
      set_mask(3'(1 << engine));
      stall_left = 6000;
      for (int b = 0; b < segment_blocks[0]; b++) begin
        if (pool_trailer[segment_first_pool[0] + b][19:16] < 5) begin
          queue_block(0, b);
        end
      end
      wait_quiet(2000);
    end

    // EMPTY BLOCKS BEHIND A STOPPED OUTPUT
    // A block with P = 0 leaves its coder at once as a trailer alone, so the coders
    // go on starting blocks while the output is stopped, until every engine holds
    // two blocks behind its full output path and the input backs up.
    set_mask(ALL_ENGINES);
    stall_left = 1_000_000;
    for (int b = 0; b < 2 * EMPTY_LENGTHS; b++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        queue_empty_block(2'(b + engine), empty_lengths[b % EMPTY_LENGTHS], empty_lasts[b % EMPTY_LENGTHS]);
      end
    end
    wait_input_blocked(3000);
    stall_left = 0;
    wait_quiet(2000);
    check_all_done();

    // LONG RANDOM STALLS
    set_mask(ALL_ENGINES);
    stall_per_mille = 1;
    stall_max = 2000;
    queue_segment(1);
    wait_quiet(4000);
    check_all_done();
    check_counters();
  endtask

  task automatic test_workload();
    real samples;
    real span_ns;

    run_case("workload");
    if (done_time.size() < 12) begin
      fail($sformatf("workload completed only %0d blocks", done_time.size()));
      return;
    end
    samples = real'((done_time.size() - 3) * 1024);
    span_ns = done_time[done_time.size() - 1] - done_time[2];
    $display("FIGURE msamples_per_s %0.2f", samples * 1000.0 / span_ns);
  endtask

  // MAIN
  initial begin : main
    int seed = 1;
    int limit_us;
    int stall_chances[3] = '{1, 150, 10};
    int stall_lengths[3] = '{3000, 16, 200};

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed)) begin
      source_seed = seed;
      receiver_seed = seed * 7 + 3;
    end

    limit_us = 5000;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none

    // the ERRORS rounds of the framing run need crossings that repeat exactly
    ring_locked = test_name == "framing";
    start_run();
    case (test_name)
      "bands": run_case("bands");
      "edge": run_case("edge");
      "stress": begin
        gap_percent = 30;
        gap_max = 8;
        stall_per_mille = stall_chances[seed % 3];
        stall_max = stall_lengths[seed % 3];
        idle_noise = 1'b1;
        run_case("stress");
      end
      "framing": test_framing();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "stall": test_stall();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
