// Engine output: codeword bytes into 32-bit beats, pass records and the block trailer.
module t1_engine_output #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [7:0]  blk_tag,
  input  logic [3:0]  blk_planes,
  input  logic [1:0]  blk_band,
  input  logic [3:0]  blk_flags,
  input  logic        mq_out_valid,
  output logic        mq_out_ready,
  input  logic [2:0]  mq_byte_count,
  input  logic [31:0] mq_bytes,
  input  logic        mq_pass_valid,
  input  logic [15:0] mq_pass_length,
  input  logic        mq_block_end,
  input  logic [15:0] mq_block_length,
  output logic        o_valid,
  input  logic        o_ready,
  output logic [31:0] o_data,
  output logic [3:0]  o_keep,
  output logic        o_first,
  output logic        o_last,
  output logic        o_pass_valid,
  output logic [15:0] o_pass_length,
  output logic [7:0]  o_tag
);

  localparam int BEAT_BITS = 47;

  // DESCRIPTOR QUEUE

  typedef struct packed {
    logic [7:0] tag;
    logic [3:0] planes;
    logic [1:0] band;
    logic [3:0] flags;
  } descriptor_t;

  descriptor_t [1:0] descriptor;
  logic        descriptor_read;
  logic        descriptor_write;
  logic [1:0]  descriptor_count;
  logic        descriptor_pop;
  descriptor_t current;

  assign blk_ready = descriptor_count != 2'd2;
  assign current = descriptor[descriptor_read];

  descriptor_t descriptor_in;
  logic [1:0]  descriptor_enable;
  logic [1:0]  descriptor_clk;
  descriptor_t descriptor_next [2];    // ungated load, checked only

  assign descriptor_in = '{tag: blk_tag, planes: blk_planes, band: blk_band, flags: blk_flags};

  for (genvar slot = 0; slot < 2; slot++) begin : g_descriptor
    assign descriptor_enable[slot] = blk_valid && blk_ready && descriptor_write == 1'(slot);
    assign descriptor_next[slot] = blk_valid && blk_ready && descriptor_write == 1'(slot)
                                   ? descriptor_in : descriptor[slot];

    t1_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(descriptor_enable[slot]),
      .test_enable(scan_en),
      .gclk(descriptor_clk[slot])
    );

    always_ff @(posedge descriptor_clk[slot]) begin
      descriptor[slot] <= descriptor_in;
    end

    a_descriptor_gate: assert property (@(posedge clk) !descriptor_enable[slot] && !scan_en
                                        |-> descriptor_next[slot] === descriptor[slot])
      else $error("output descriptor %0d changed behind its closed gate", slot);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_read <= 1'b0;
      descriptor_write <= 1'b0;
      descriptor_count <= '0;
    end else begin
      if (blk_valid && blk_ready) begin
        descriptor_write <= !descriptor_write;
      end
      if (descriptor_pop) begin
        descriptor_read <= !descriptor_read;
      end
      descriptor_count <= descriptor_count + 2'(blk_valid && blk_ready) - 2'(descriptor_pop);
    end
  end

  // BYTE PACKING

  // An MQ word may need up to four beats: a full data beat, the block's
  // last partial data beat, a pass record and the trailer. The word stays
  // in the coder's output register until its last beat has left, one beat
  // a cycle, so no copy of it is kept here.
  logic [23:0] packed_bytes;
  logic [1:0]  packed_count;
  logic [55:0] sequence_bytes;
  logic [3:0]  total;
  logic [23:0] rest_bytes;
  logic [1:0]  rest_count;

  always_comb begin
    logic [31:0] new_bytes;

    new_bytes = mq_bytes & ~(32'hFFFFFFFF >> {mq_byte_count, 3'b000});
    sequence_bytes = {packed_bytes, 32'd0} | ({new_bytes, 24'd0} >> {packed_count, 3'b000});
    total = 4'(packed_count) + 4'(mq_byte_count);
    rest_bytes = total >= 4'd4 ? sequence_bytes[23:0] : sequence_bytes[55:32];
    rest_count = total >= 4'd4 ? 2'(total - 4'd4) : 2'(total);
  end

  function automatic logic [3:0] keep_of(input logic [1:0] count);
    unique case (count)
      2'd1:    return 4'b1000;
      2'd2:    return 4'b1100;
      2'd3:    return 4'b1110;
      default: return 4'b0000;
    endcase
  endfunction

  // BEATS OF THE PRESENT WORD

  localparam int FULL = 0;
  localparam int PARTIAL = 1;
  localparam int RECORD = 2;
  localparam int TRAILER = 3;

  logic [3:0] needed;
  logic [3:0] sent;       // beats of the present word already pushed
  logic [3:0] remaining;
  logic [3:0] chosen;
  logic       buffer_space;
  logic       beat_push;
  logic       word_done;
  logic       block_first;

  always_comb begin
    needed[FULL] = total >= 4'd4;
    needed[PARTIAL] = mq_block_end && rest_count != 2'd0;
    needed[RECORD] = mq_pass_valid;
    needed[TRAILER] = mq_block_end;
    remaining = mq_out_valid && descriptor_count != 2'd0 ? needed & ~sent : 4'd0;
    chosen = remaining & -remaining;
  end

  assign beat_push = remaining != 4'd0 && buffer_space;
  assign word_done = (remaining & ~chosen) == 4'd0 && (remaining == 4'd0 || buffer_space);
  assign mq_out_ready = descriptor_count != 2'd0 && word_done;
  assign descriptor_pop = beat_push && chosen[TRAILER];

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= '0;
      block_first <= 1'b1;
    end else begin
      if (mq_out_valid && mq_out_ready) begin
        sent <= '0;
      end else if (beat_push) begin
        sent <= sent | chosen;
      end
      if (beat_push) begin
        block_first <= chosen[TRAILER];
      end
    end
  end

  // packing register gate
  logic        packed_enable;
  logic        packed_clk;
  logic [23:0] packed_bytes_next;    // ungated load, checked only
  logic [1:0]  packed_count_next;

  assign packed_enable = rst || (mq_out_valid && mq_out_ready);

  always_comb begin
    packed_bytes_next = packed_bytes;
    packed_count_next = packed_count;
    if (rst) begin
      packed_bytes_next = '0;
      packed_count_next = '0;
    end else if (mq_out_valid && mq_out_ready) begin
      packed_bytes_next = mq_block_end ? 24'd0 : rest_bytes;
      packed_count_next = mq_block_end ? 2'd0 : rest_count;
    end
  end

  t1_clock_gate u_packed_gate (
    .clk(clk),
    .enable(packed_enable),
    .test_enable(scan_en),
    .gclk(packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    if (rst || mq_block_end) begin
      packed_bytes <= '0;
      packed_count <= '0;
    end else begin
      packed_bytes <= rest_bytes;
      packed_count <= rest_count;
    end
  end

  a_packed_gate: assert property (@(posedge clk) !packed_enable && !scan_en
                                  |-> packed_bytes_next === packed_bytes
                                      && packed_count_next === packed_count)
    else $error("packed bytes changed behind their closed gate");

  // BEAT FORMING

  // beat layout: data, keep, first, last, pass_valid, tag; a record
  // carries its length in the data field until the output register
  logic [BEAT_BITS-1:0] beat;

  always_comb begin
    logic [31:0] trailer_word;

    trailer_word = {4'd0, current.flags, 2'(ENGINE_INDEX), current.band, current.planes,
                    mq_block_length};
    unique case (1'b1)
      chosen[FULL]: begin
        beat = {sequence_bytes[55:24], 4'b1111, block_first, 1'b0, 1'b0, current.tag};
      end
      chosen[PARTIAL]: begin
        beat = {rest_bytes, 8'd0, keep_of(rest_count), block_first, 1'b0, 1'b0, current.tag};
      end
      chosen[RECORD]: begin
        beat = {16'd0, mq_pass_length, 4'b0000, block_first, 1'b0, 1'b1, current.tag};
      end
      default: begin
        beat = {trailer_word, 4'b0000, block_first, 1'b1, 1'b0, current.tag};
      end
    endcase
  end

  // BEAT BUFFER

  logic [1:0][BEAT_BITS-1:0] buffer;
  logic                 buffer_read;
  logic                 buffer_write;
  logic [1:0]           buffer_count;
  logic                 output_load;
  logic                 from_buffer;
  logic                 to_buffer;
  logic [BEAT_BITS-1:0] next_beat;

  assign buffer_space = buffer_count != 2'd2;
  assign output_load = !o_valid || o_ready;
  assign from_buffer = output_load && buffer_count != 2'd0;
  assign to_buffer = beat_push && !(output_load && buffer_count == 2'd0);
  assign next_beat = buffer_count != 2'd0 ? buffer[buffer_read] : beat;

  logic [1:0]           buffer_enable;
  logic [1:0]           buffer_clk;
  logic [BEAT_BITS-1:0] buffer_next [2];    // ungated load, checked only

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    assign buffer_enable[slot] = to_buffer && buffer_write == 1'(slot);
    assign buffer_next[slot] = to_buffer && buffer_write == 1'(slot) ? beat : buffer[slot];

    t1_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(buffer_enable[slot]),
      .test_enable(scan_en),
      .gclk(buffer_clk[slot])
    );

    always_ff @(posedge buffer_clk[slot]) begin
      buffer[slot] <= beat;
    end

    a_buffer_gate: assert property (@(posedge clk) !buffer_enable[slot] && !scan_en
                                    |-> buffer_next[slot] === buffer[slot])
      else $error("beat buffer %0d changed behind its closed gate", slot);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (to_buffer) begin
        buffer_write <= !buffer_write;
      end
      if (from_buffer) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count + 2'(to_buffer) - 2'(from_buffer);
    end
  end

  // OUTPUT REGISTER

  logic output_take;

  assign output_take = output_load && (buffer_count != 2'd0 || beat_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
    end else if (output_load) begin
      o_valid <= output_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      o_keep <= '0;
      o_first <= 1'b0;
      o_last <= 1'b0;
      o_pass_valid <= 1'b0;
    end else if (output_take) begin
      o_keep <= next_beat[14:11];
      o_first <= next_beat[10];
      o_last <= next_beat[9];
      o_pass_valid <= next_beat[8];
    end
  end

  // output data gate
  logic        beat_enable;
  logic        beat_clk;
  logic [31:0] beat_data;
  logic        beat_pass;
  logic [55:0] beat_out;
  logic [55:0] beat_out_next;    // ungated load, checked only

  assign beat_enable = output_take;
  assign beat_data = next_beat[46:15];
  assign beat_pass = next_beat[8];
  assign beat_out = {o_data, o_pass_length, o_tag};
  assign beat_out_next = output_take ? {beat_pass ? 32'd0 : beat_data,
                                        beat_pass ? beat_data[15:0] : 16'd0, next_beat[7:0]}
                                     : beat_out;

  t1_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_enable),
    .test_enable(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    o_data <= beat_pass ? 32'd0 : beat_data;
    o_pass_length <= beat_pass ? beat_data[15:0] : 16'd0;
    o_tag <= next_beat[7:0];
  end

  a_beat_gate: assert property (@(posedge clk) !beat_enable && !scan_en |-> beat_out_next === beat_out)
    else $error("output data register changed behind its closed gate");

endmodule
