`timescale 1ns / 1ps

module t1_merger_tb;

  localparam int ENGINES = 3;
  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [ENGINES-1:0]       eng_valid = '0;
  logic [ENGINES-1:0]       eng_ready;
  logic [ENGINES-1:0][31:0] eng_data;
  logic [ENGINES-1:0][3:0]  eng_keep;
  logic [ENGINES-1:0]       eng_first;
  logic [ENGINES-1:0]       eng_last;
  logic [ENGINES-1:0]       eng_pass_valid;
  logic [ENGINES-1:0][15:0] eng_pass_length;
  logic [ENGINES-1:0][7:0]  eng_tag;
  logic                     out_valid;
  logic                     out_ready = 1'b0;
  logic [31:0]              out_data;
  logic [3:0]               out_keep;
  logic [7:0]               out_tag;
  logic                     out_first;
  logic                     out_last;
  logic                     out_pass_valid;
  logic [15:0]              out_pass_length;
  logic                     trailer_sent;
  logic [2:0]               bytes_sent;

  t1_merger #(
    .ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .eng_valid(eng_valid),
    .eng_ready(eng_ready),
    .eng_data(eng_data),
    .eng_keep(eng_keep),
    .eng_first(eng_first),
    .eng_last(eng_last),
    .eng_pass_valid(eng_pass_valid),
    .eng_pass_length(eng_pass_length),
    .eng_tag(eng_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_tag(out_tag),
    .out_first(out_first),
    .out_last(out_last),
    .out_pass_valid(out_pass_valid),
    .out_pass_length(out_pass_length),
    .trailer_sent(trailer_sent),
    .bytes_sent(bytes_sent)
  );

  // CHECKING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ENGINE STREAMS
  // The tag's top two bits name the engine, so every output beat can be
  // matched against the head of its own engine's stream.
  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic [7:0]  tag;
    logic        first;
    logic        last;
    logic        pass_valid;
    logic [15:0] pass_length;
  } beat_t;

  beat_t stream [ENGINES][MAX_BEATS];
  int    stream_count [ENGINES];
  int    stream_sent [ENGINES];
  int    stream_checked [ENGINES];
  int    gap_percent = 0;
  int    expected_bytes = 0;
  int    expected_trailers = 0;

  task automatic add_block(input int engine, input int block);
    int words = $urandom_range(12);
    int records = 1 + $urandom_range(4);
    int total = words + records + 1;
    int record = 0;
    int word = 0;
    for (int beat = 0; beat < total; beat++) begin
      beat_t item;
      item.data = $urandom;
      item.tag = {2'(engine), 6'(block)};
      item.first = beat == 0;
      item.last = beat == total - 1;
      item.pass_valid = 1'b0;
      item.pass_length = 16'($urandom);
      item.keep = 4'b0000;
      if (beat == total - 1) begin
        expected_trailers++;
      end else if (word < words && (record >= records || $urandom_range(1) == 0)) begin
        word++;
        item.keep = word == words ? 4'b1111 << $urandom_range(3) : 4'b1111;
        expected_bytes += $countones(item.keep);
      end else begin
        record++;
        item.pass_valid = 1'b1;
      end
      stream[engine][stream_count[engine]] = item;
      stream_count[engine]++;
    end
  endtask

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_source
    always @(posedge clk) begin
      automatic int next = stream_sent[engine] + ((eng_valid[engine] && eng_ready[engine]) ? 1 : 0);
      if (eng_valid[engine] && eng_ready[engine]) begin
        stream_sent[engine] <= next;
      end
      if (rst) begin
        eng_valid[engine] <= 1'b0;
      end else if (eng_valid[engine] && !eng_ready[engine]) begin
        eng_valid[engine] <= 1'b1;
      end else if (next < stream_count[engine] && $urandom_range(99) >= gap_percent) begin
        eng_valid[engine] <= 1'b1;
        eng_data[engine] <= stream[engine][next].data;
        eng_keep[engine] <= stream[engine][next].keep;
        eng_tag[engine] <= stream[engine][next].tag;
        eng_first[engine] <= stream[engine][next].first;
        eng_last[engine] <= stream[engine][next].last;
        eng_pass_valid[engine] <= stream[engine][next].pass_valid;
        eng_pass_length[engine] <= stream[engine][next].pass_length;
      end else begin
        eng_valid[engine] <= 1'b0;
      end
    end
  end

  // OUTPUT CHECK
  int    ready_percent = 100;
  beat_t held;
  logic  held_valid = 1'b0;
  int    previous_engine = -1;
  int    repeats = 0;
  int    saturated_beats [ENGINES];
  int    counted_bytes = 0;
  int    counted_trailers = 0;
  logic  saturated = 1'b0;

  always @(posedge clk) begin
    out_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (!rst) begin
      beat_t seen;
      seen = '{data: out_data, keep: out_keep, tag: out_tag, first: out_first, last: out_last,
               pass_valid: out_pass_valid, pass_length: out_pass_length};

      if (held_valid && !out_valid) begin
        fail("out_valid fell before the beat was taken");
      end
      if (held_valid && out_valid && seen !== held) begin
        fail("the offered beat changed before it was taken");
      end
      held_valid <= out_valid && !out_ready;
      held <= seen;

      if (out_valid && out_ready) begin
        check_output(seen);
      end

      counted_bytes += int'(bytes_sent);
      counted_trailers += int'(trailer_sent);
    end
  end

  task automatic check_output(input beat_t seen);
    int engine = int'(seen.tag[7:6]);
    beat_t expected;

    if (engine >= ENGINES || stream_checked[engine] >= stream_count[engine]) begin
      fail($sformatf("unexpected beat with tag %h", seen.tag));
      return;
    end

    expected = stream[engine][stream_checked[engine]];
`ifdef WRONG_EXPECTATION
    if (stream_checked[engine] == 100) begin
      expected.keep = ~expected.keep;
    end
`endif
    if (seen !== expected) begin
      fail($sformatf("engine %0d beat %0d is %h, expected %h", engine, stream_checked[engine], seen, expected));
    end
    stream_checked[engine]++;

    // Beat-granular round robin: with every engine loaded, no engine sends twice in a row.
    if (saturated && engine == previous_engine) begin
      repeats++;
    end
    if (saturated) begin
      saturated_beats[engine]++;
    end
    previous_engine = engine;
  endtask

  // SEQUENCE
  task automatic wait_drained();
    int quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = (eng_valid == '0 && !out_valid) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      stream_count[engine] = 0;
      stream_sent[engine] = 0;
      stream_checked[engine] = 0;
      saturated_beats[engine] = 0;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // every engine loaded, output always ready
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int block = 0; block < 10; block++) begin
        add_block(engine, block);
      end
    end
    repeat (20) @(posedge clk);
    saturated = 1'b1;
    repeat (150) @(posedge clk);
    saturated = 1'b0;
    wait_drained();
    if (repeats != 0) begin
      fail($sformatf("%0d repeated grants with every engine loaded", repeats));
    end
    for (int engine = 1; engine < ENGINES; engine++) begin
      if (saturated_beats[engine] - saturated_beats[0] > 1 || saturated_beats[0] - saturated_beats[engine] > 1) begin
        fail($sformatf("engine %0d sent %0d beats with every engine loaded, engine 0 sent %0d",
                       engine, saturated_beats[engine], saturated_beats[0]));
      end
    end

    // random gaps and random backpressure, with long stalls
    gap_percent = 50;
    ready_percent = 30;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int block = 10; block < 60; block++) begin
        add_block(engine, block);
      end
    end
    repeat (3000) @(posedge clk);
    ready_percent = 0;
    repeat (200) @(posedge clk);
    ready_percent = 90;
    wait_drained();

    // one engine alone
    gap_percent = 0;
    ready_percent = 100;
    for (int block = 60; block < 64; block++) begin
      add_block(1, block);
    end
    wait_drained();

    repeat (5) @(posedge clk);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (stream_checked[engine] != stream_count[engine]) begin
        fail($sformatf("engine %0d: %0d of %0d beats came out", engine, stream_checked[engine], stream_count[engine]));
      end
    end
    if (counted_bytes != expected_bytes || counted_trailers != expected_trailers) begin
      fail($sformatf("counted %0d bytes and %0d trailers, expected %0d and %0d",
                     counted_bytes, counted_trailers, expected_bytes, expected_trailers));
    end

    $display("merger: %0d, %0d and %0d beats checked, %0d bytes", stream_checked[0], stream_checked[1],
             stream_checked[2], counted_bytes);
    if (errors != 0) begin
      $fatal(1, "merger: %0d errors", errors);
    end
    $display("UNIT PASS t1_merger");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog: the test did not finish");
  end

endmodule
