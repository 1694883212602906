// Engine bench that checks the entry stream at the MQ coder input against expected files.
`timescale 1ns / 1ps

module coder_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_WORDS = 1 << 22;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.6665 clk = ~clk;

  // ENGINE
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [7:0]  in_tag;
  logic [1:0]  in_band;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic        out_first;
  logic        out_last;
  logic        out_pass_valid;
  logic [15:0] out_pass_length;
  logic [7:0]  out_tag;
  logic        busy;

  t1_engine #(
    .ENGINE_INDEX(0)
  ) u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_band(in_band),
    .in_flags(4'd0),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_first(out_first),
    .out_last(out_last),
    .out_pass_valid(out_pass_valid),
    .out_pass_length(out_pass_length),
    .out_tag(out_tag),
    .busy(busy)
  );

  // FILES
  logic [71:0] beats [MAX_BEATS];
  logic [31:0] expected [MAX_WORDS];
  string       input_file;
  string       expect_file;
  int unsigned gap_percent;
  int unsigned out_ready_percent;
  int          beat_total;
  int          block_total;
  int          cycle = 0;

  initial begin
    if (!$value$plusargs("input=%s", input_file))
      $fatal(1, "no +input= file");
    if (!$value$plusargs("expect=%s", expect_file))
      $fatal(1, "no +expect= file");
    if (!$value$plusargs("gap_percent=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("out_ready_percent=%d", out_ready_percent))
      out_ready_percent = 100;
    $readmemh(input_file, beats);
    $readmemh(expect_file, expected);
    beat_total = int'(beats[0]);
    block_total = int'(expected[0]);
  end

  // BEAT DRIVER
  int beat_index = 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready)
        beat_index <= beat_index + 1;
      if (!(in_valid && !in_ready)) begin
        int next_index;
        next_index = beat_index + int'(in_valid && in_ready);
        if (next_index <= beat_total && $urandom_range(99) >= gap_percent) begin
          in_valid <= 1'b1;
          in_data <= beats[next_index][63:0];
          in_first <= beats[next_index][67];
          in_last <= beats[next_index][66];
          in_band <= beats[next_index][65:64];
          in_tag <= 8'((next_index - 1) / 256);
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // OUTPUT BACKPRESSURE
  always_ff @(posedge clk) begin
    out_ready <= ($urandom_range(99) < out_ready_percent);
  end

  // ENTRY CHECK
  int expect_pointer = 1;
  int block_remaining = -1;
  int block_index = 0;
  int mismatches = 0;
  int rule_errors = 0;
  int entries_seen = 0;

  function automatic bit is_marker(logic [5:0] value);
    return value[5:2] == 4'b1111;
  endfunction

  task automatic check_entry(logic [5:0] value);
    if (block_remaining < 0) begin
      expect_pointer = expect_pointer + 1;
      block_remaining = int'(expected[expect_pointer]);
      expect_pointer = expect_pointer + 1;
    end
    if (block_remaining == 0 || value != expected[expect_pointer][5:0]) begin
      if (mismatches < 10)
        $display("MISMATCH block %0d entry %0d: got cx %0d d %0d, expected cx %0d d %0d",
                 block_index, entries_seen, value[5:1], value[0],
                 expected[expect_pointer][5:1], expected[expect_pointer][0]);
      mismatches = mismatches + 1;
    end
    expect_pointer = expect_pointer + 1;
    block_remaining = block_remaining - 1;
    entries_seen = entries_seen + 1;
    if (value == 6'b111111 || value == 6'b111100) begin
      if (block_remaining != 0) begin
        $display("MISMATCH block %0d ended with %0d entries missing", block_index, block_remaining);
        mismatches = mismatches + 1;
      end
      block_remaining = -1;
      block_index = block_index + 1;
      entries_seen = 0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst && u_engine.mq_ready && u_engine.fifo_count != 2'd0) begin
      if (u_engine.fifo_count == 2'd2 && is_marker(u_engine.fifo_entry0)) begin
        $display("RULE marker offered as the first of two entries");
        rule_errors = rule_errors + 1;
      end
      check_entry(u_engine.fifo_entry0);
      if (u_engine.fifo_count == 2'd2)
        check_entry(u_engine.fifo_entry1);
    end
  end

  // UNKNOWN CONTROL CHECK
  // Only a four-state simulator can see these, from the first edge after reset.
  always @(posedge clk) begin
    if (!rst && $isunknown({in_ready, out_valid, busy, u_engine.fifo_count, u_engine.entry_valid,
                            u_engine.fifo_in_ready, u_engine.desc_valid, u_engine.buffer_busy})) begin
      if (rule_errors < 10)
        $display("RULE unknown control value at cycle %0d", cycle);
      rule_errors = rule_errors + 1;
    end
  end

  // ENTRY COUNT CHECK
  always @(posedge clk) begin
    if (!rst && u_engine.entry_count != 4'($countones(u_engine.entry_valid))) begin
      if (rule_errors < 10)
        $display("RULE entry count %0d for %0d valid slots", u_engine.entry_count,
                 $countones(u_engine.entry_valid));
      rule_errors = rule_errors + 1;
    end
  end

  // PLANE COUNT CHECK
  int plane_pointer = 1;
  int started = 0;

  always @(posedge clk) begin
    if (!rst && u_engine.u_coder.start) begin
      if (u_engine.u_coder.desc_planes != 4'(expected[plane_pointer])) begin
        $display("MISMATCH block %0d: P %0d, expected %0d", started,
                 u_engine.u_coder.desc_planes, expected[plane_pointer]);
        mismatches = mismatches + 1;
      end
      plane_pointer = plane_pointer + 2 + int'(expected[plane_pointer + 1]);
      started = started + 1;
    end
  end

  // CYCLE COUNTS
  int block_cycles = 0;
  int stall_cycles = 0;
  int full_spill_stalls = 0;
  int head_room_stalls = 0;
  int starve_cycles = 0;
  int total_stalls = 0;

  always @(posedge clk) begin
    if (!rst && u_engine.u_coder.block_active) begin
      block_cycles = block_cycles + 1;
      if (u_engine.u_coder.center_valid
          && (u_engine.u_coder.right_valid || u_engine.u_coder.last_column)
          && !u_engine.u_coder.fifo_ready) begin
        stall_cycles = stall_cycles + 1;
        if (!u_engine.u_fifo.spill_room)
          full_spill_stalls = full_spill_stalls + 1;
        else if (u_engine.u_fifo.spill_empty)
          head_room_stalls = head_room_stalls + 1;
      end
      else if (!u_engine.u_coder.advance && !u_engine.u_coder.empty_block)
        starve_cycles = starve_cycles + 1;
      if (u_engine.u_coder.block_done) begin
        $display("BLOCK %0d cycles %0d stalls %0d (spill full %0d, spill not started %0d) starved %0d",
                 started - 1, block_cycles, stall_cycles, full_spill_stalls, head_room_stalls,
                 starve_cycles);
        full_spill_stalls = 0;
        head_room_stalls = 0;
        total_stalls = total_stalls + stall_cycles;
        block_cycles = 0;
        stall_cycles = 0;
        starve_cycles = 0;
      end
    end
  end

  // RUN
  int trailers = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst && out_valid && out_ready && out_last)
      trailers = trailers + 1;
  end

  initial begin
    // +no_reset skips the reset, which a four-state run must report as unknown control.
    if ($test$plusargs("no_reset"))
      rst = 1'b0;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    wait (trailers == block_total || cycle > 200000 * (block_total + 1));
    repeat (20) @(posedge clk);
    if (trailers != block_total) begin
      $display("TIMEOUT after %0d cycles with %0d of %0d blocks", cycle, trailers, block_total);
      mismatches = mismatches + 1;
    end
    if (busy) begin
      $display("BUSY still asserted after the last block");
      mismatches = mismatches + 1;
    end
    $display("TOTAL blocks %0d cycles %0d stalls %0d", block_total, cycle, total_stalls);
    if (mismatches == 0 && rule_errors == 0) begin
      $display("RESULT PASS");
      $finish;
    end else begin
      $display("RESULT FAIL mismatches %0d rule errors %0d", mismatches, rule_errors);
      $fatal(1, "entry stream differs");
    end
  end

endmodule
