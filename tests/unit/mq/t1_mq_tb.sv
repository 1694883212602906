// Unit bench of the MQ coder and the engine output against model codewords.

module t1_mq_tb;

  localparam int ENGINE_INDEX = 2;
  localparam int MEMORY_WORDS = 1 << 20;
  localparam int MAX_BLOCKS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DUT

  logic [1:0]  fifo_count;
  logic [5:0]  fifo_entry0;
  logic [5:0]  fifo_entry1;
  logic        mq_ready;
  logic        mq_out_valid;
  logic        mq_out_ready;
  logic [2:0]  mq_byte_count;
  logic [31:0] mq_bytes;
  logic        mq_pass_valid;
  logic [15:0] mq_pass_length;
  logic        mq_block_end;
  logic [15:0] mq_block_length;

  logic        blk_valid;
  logic        blk_ready;
  logic [7:0]  blk_tag;
  logic [3:0]  blk_planes;
  logic [1:0]  blk_band;
  logic [3:0]  blk_flags;

  logic        o_valid;
  logic        o_ready;
  logic [31:0] o_data;
  logic [3:0]  o_keep;
  logic        o_first;
  logic        o_last;
  logic        o_pass_valid;
  logic [15:0] o_pass_length;
  logic [7:0]  o_tag;

  t1_mq_coder dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .fifo_count(fifo_count),
    .fifo_entry0(fifo_entry0),
    .fifo_entry1(fifo_entry1),
    .mq_ready(mq_ready),
    .mq_out_valid(mq_out_valid),
    .mq_out_ready(mq_out_ready),
    .mq_byte_count(mq_byte_count),
    .mq_bytes(mq_bytes),
    .mq_pass_valid(mq_pass_valid),
    .mq_pass_length(mq_pass_length),
    .mq_block_end(mq_block_end),
    .mq_block_length(mq_block_length)
  );

  t1_engine_output #(
    .ENGINE_INDEX(ENGINE_INDEX)
  ) output_stage (
    .clk(clk),
    .rst(rst),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_tag(blk_tag),
    .blk_planes(blk_planes),
    .blk_band(blk_band),
    .blk_flags(blk_flags),
    .mq_out_valid(mq_out_valid),
    .mq_out_ready(mq_out_ready),
    .mq_byte_count(mq_byte_count),
    .mq_bytes(mq_bytes),
    .mq_pass_valid(mq_pass_valid),
    .mq_pass_length(mq_pass_length),
    .mq_block_end(mq_block_end),
    .mq_block_length(mq_block_length),
    .o_valid(o_valid),
    .o_ready(o_ready),
    .o_data(o_data),
    .o_keep(o_keep),
    .o_first(o_first),
    .o_last(o_last),
    .o_pass_valid(o_pass_valid),
    .o_pass_length(o_pass_length),
    .o_tag(o_tag)
  );

  // VECTORS

  logic [31:0] entry_words [MEMORY_WORDS];
  logic [31:0] expect_words [MEMORY_WORDS];

  int block_count;
  int block_start [MAX_BLOCKS];      // index of the first entry word
  int block_length [MAX_BLOCKS];     // entries
  int block_planes [MAX_BLOCKS];
  int block_band [MAX_BLOCKS];
  int block_flags [MAX_BLOCKS];
  int expect_start [MAX_BLOCKS];
  int symbols_total;

  int stall_percent;
  int ready_percent;
  int seed;
  string entries_path;
  string expect_path;

  initial begin
    int index;
    int next_expect;

    if (!$value$plusargs("entries=%s", entries_path)) begin
      $fatal(1, "no +entries= file");
    end
    if (!$value$plusargs("expect=%s", expect_path)) begin
      $fatal(1, "no +expect= file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    void'($urandom(seed));

    for (int i = 0; i < MEMORY_WORDS; i++) begin
      entry_words[i] = 32'hxxxxxxxx;
      expect_words[i] = 32'hxxxxxxxx;
    end
    $readmemh(entries_path, entry_words);
    $readmemh(expect_path, expect_words);

    // block table from the entry file headers
    index = 0;
    block_count = 0;
    symbols_total = 0;
    while (entry_words[index][31:28] == 4'h1) begin
      block_planes[block_count] = int'(entry_words[index][27:24]);
      block_band[block_count] = int'(entry_words[index][23:20]);
      block_flags[block_count] = int'(entry_words[index][19:16]);
      block_length[block_count] = int'(entry_words[index][15:0]);
      block_start[block_count] = index + 1;
      symbols_total += block_length[block_count];
      index += block_length[block_count] + 1;
      block_count++;
    end
    if (entry_words[index] !== 32'h20000000) begin
      $fatal(1, "entry file ends without its end word at line %0d", index);
    end
    if (expect_words[0] != 32'(block_count)) begin
      $fatal(1, "expect file has %0d blocks, entry file %0d", expect_words[0], block_count);
    end

    next_expect = 1;
    for (int b = 0; b < block_count; b++) begin
      expect_start[b] = next_expect;
      next_expect += 1 + (int'(expect_words[next_expect][15:0]) + 3) / 4
          + int'(expect_words[next_expect][31:16]);
    end
  end

  // DESCRIPTORS

  int descriptors_sent;

  always @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      descriptors_sent <= 0;
    end else begin
      int sent;

      sent = descriptors_sent;
      if (blk_valid && blk_ready) begin
        sent++;
      end
      descriptors_sent <= sent;
      if (sent < block_count && ($urandom % 100) >= 20) begin
        blk_valid <= 1'b1;
        blk_tag <= 8'(sent);
        blk_planes <= 4'(block_planes[sent]);
        blk_band <= 2'(block_band[sent]);
        blk_flags <= 4'(block_flags[sent]);
      end else begin
        blk_valid <= 1'b0;
      end
    end
  end

  // ENTRY FEED

  // A block's entries start only after its descriptor was taken, and a
  // marker is only ever presented last.
  int feed_block;
  int feed_offset;
  int cycles;
  int busy_cycles;

  function automatic logic [5:0] entry_at(int block, int offset);
    return entry_words[block_start[block] + offset][25:20];
  endfunction

  function automatic logic is_marker(logic [5:0] entry);
    return entry[5:2] == 4'b1111;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      feed_block <= 0;
      feed_offset <= 0;
      cycles <= 0;
      busy_cycles <= 0;
    end else begin
      int block;
      int offset;
      int count;
      logic [5:0] first;
      logic [5:0] second;

      block = feed_block;
      offset = feed_offset;
      if (mq_ready && fifo_count != 2'd0) begin
        offset += int'(fifo_count);
        if (offset == block_length[block]) begin
          block++;
          offset = 0;
        end
      end
      feed_block <= block;
      feed_offset <= offset;
      cycles <= cycles + 1;
      if (block < block_count) begin
        busy_cycles <= busy_cycles + 1;
      end

      count = 0;
      first = 6'h00;
      second = 6'h00;
      if (block < block_count && block < descriptors_sent
          && ($urandom % 100) >= stall_percent) begin
        first = entry_at(block, offset);
        count = 1;
        if (!is_marker(first) && offset + 1 < block_length[block]
            && (stall_percent == 0 || ($urandom % 3) != 0)) begin
          second = entry_at(block, offset + 1);
          count = 2;
        end
      end
      fifo_count <= 2'(count);
      fifo_entry0 <= count >= 1 ? first : 6'($urandom);
      fifo_entry1 <= count == 2 ? second : 6'($urandom);
    end
  end

  // OUTPUT CHECK

  int errors;
  int blocks_checked;
  int blocks_failed;
  logic block_bad;
  int beat_block;
  int byte_position;
  int record_position;
  logic seen_short_beat;
  logic expect_first;

  function automatic logic [7:0] expected_byte(int block, int position);
    logic [31:0] word;

    word = expect_words[expect_start[block] + 1 + position / 4];
    return word[31 - 8 * (position % 4) -: 8];
  endfunction

  task automatic fail(string message);
    errors++;
    block_bad = 1'b1;
    if (errors <= 20) begin
      $display("ERROR block %0d: %s", beat_block, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      o_ready <= 1'b0;
    end else begin
      o_ready <= ($urandom % 100) < ready_percent;
    end
  end

  initial begin
    errors = 0;
    blocks_checked = 0;
    blocks_failed = 0;
    block_bad = 1'b0;
    beat_block = 0;
    byte_position = 0;
    record_position = 0;
    seen_short_beat = 1'b0;
    expect_first = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && o_valid && o_ready) begin
      int header;
      int byte_total;
      int record_total;
      int keep_bytes;

      header = expect_start[beat_block];
      byte_total = int'(expect_words[header][15:0]);
      record_total = int'(expect_words[header][31:16]);

      if (o_tag != 8'(beat_block)) begin
        fail($sformatf("tag %0d", o_tag));
      end
      if (o_first != expect_first) begin
        fail($sformatf("out first %0b", o_first));
      end
      expect_first = 1'b0;

      if (o_last) begin
        logic [31:0] trailer;

        trailer = {4'd0, 4'(block_flags[beat_block]), 2'(ENGINE_INDEX),
                   2'(block_band[beat_block]), 4'(block_planes[beat_block]), 16'(byte_total)};
        if (o_keep != 4'b0000 || o_pass_valid) begin
          fail("trailer beat with keep or record");
        end
        if (o_data != trailer) begin
          fail($sformatf("trailer %08x, expected %08x", o_data, trailer));
        end
        if (byte_position != byte_total) begin
          fail($sformatf("%0d codeword bytes, expected %0d", byte_position, byte_total));
        end
        if (record_position != record_total) begin
          fail($sformatf("%0d records, expected %0d", record_position, record_total));
        end
        blocks_checked++;
        blocks_failed += int'(block_bad);
        block_bad = 1'b0;
        beat_block++;
        byte_position = 0;
        record_position = 0;
        seen_short_beat = 1'b0;
        expect_first = 1'b1;
      end else if (o_pass_valid) begin
        logic [15:0] length;

        length = 16'(expect_words[header + 1 + (byte_total + 3) / 4 + record_position]);
        if (o_keep != 4'b0000) begin
          fail("record beat with keep");
        end
        if (record_position >= record_total) begin
          fail("extra record");
        end else if (o_pass_length != length) begin
          fail($sformatf("record %0d length %0d, expected %0d", record_position, o_pass_length,
                         length));
        end
        record_position++;
      end else begin
        unique case (o_keep)
          4'b1000: keep_bytes = 1;
          4'b1100: keep_bytes = 2;
          4'b1110: keep_bytes = 3;
          4'b1111: keep_bytes = 4;
          default: begin
            keep_bytes = 0;
            fail($sformatf("keep %04b", o_keep));
          end
        endcase
        if (seen_short_beat) begin
          fail("data beat after a short one");
        end
        seen_short_beat = keep_bytes != 4;
        for (int i = 0; i < keep_bytes; i++) begin
          logic [7:0] value;

          value = o_data[31 - 8 * i -: 8];
          if (byte_position >= byte_total) begin
            fail("extra codeword byte");
          end else if (value != expected_byte(beat_block, byte_position)) begin
            fail($sformatf("byte %0d is %02x, expected %02x", byte_position, value,
                           expected_byte(beat_block, byte_position)));
          end
          byte_position++;
        end
      end
    end
  end

  // The carry into the pending byte is a single bit by the coder's interval
  // bound; a second carry would be lost.
  always @(posedge clk) begin
    if (!rst && dut.u_byte_out.step && dut.u_byte_out.window[44]) begin
      fail("double carry into the pending byte");
    end
  end

  // COVERAGE

  int split_steps;
  int flush_steps;
  int carries_after_ff;
  int byte_histogram [5];

  initial begin
    split_steps = 0;
    flush_steps = 0;
    carries_after_ff = 0;
    for (int i = 0; i < 5; i++) begin
      byte_histogram[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.u_byte_out.step) begin
      split_steps += int'(dut.u_byte_out.split);
      flush_steps += int'(dut.u_byte_out.flush);
      carries_after_ff += int'(dut.u_byte_out.cut[1] && dut.u_byte_out.pending == 8'hFF
                               && dut.u_byte_out.window[43]);
      byte_histogram[dut.u_byte_out.byte_list_count]++;
    end
  end

  // The credit behind mq_ready must keep the byte-out queue from overflowing.
  always @(posedge clk) begin
    if (!rst && dut.u_byte_out.count > 3'(dut.QUEUE_DEPTH)) begin
      fail("byte-out queue overflow");
    end
  end

  // RUN

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    fork
      begin
        wait (blocks_checked == block_count);
      end
      begin
        repeat (40 * symbols_total + 100000) @(posedge clk);
        fail($sformatf("time-out after %0d of %0d blocks", blocks_checked, block_count));
      end
    join_any
    repeat (20) @(posedge clk);
    if (o_valid) begin
      fail("beat after the last block");
    end
    $display("%0d blocks, %0d entries, %0d cycles, %0.3f entries a cycle while fed",
             block_count, symbols_total, cycles, real'(symbols_total) / real'(busy_cycles));
    $display("byte-out steps: %0d split, %0d flush, %0d carries after 0xFF",
             split_steps, flush_steps, carries_after_ff);
    $display("steps by bytes: %0d, %0d, %0d, %0d, %0d", byte_histogram[0], byte_histogram[1],
             byte_histogram[2], byte_histogram[3], byte_histogram[4]);
    $display("mq_unit: %0d passed, %0d failed", blocks_checked - blocks_failed,
             block_count - blocks_checked + blocks_failed);
    if (errors == 0 && blocks_checked == block_count) begin
      $finish;
    end else begin
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
