// MQ byte-out: carry resolution, 0xFF bit stuffing, flush and pass lengths.
module t1_mq_byte_out #(
  parameter int QUEUE_DEPTH = 6,
  parameter int PASS_LENGTH_MARGIN = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [16:0] push_t1,          // first symbol's code register, carry in bit 16
  input  logic [3:0]  push_s1,          // bits that left with the first symbol
  input  logic [16:0] push_t2,
  input  logic [3:0]  push_s2,
  input  logic        push_pass,
  input  logic        push_last,
  input  logic        push_empty,
  input  logic        push_flush_high,
  output logic [2:0]  held,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [2:0]  out_byte_count,
  output logic [31:0] out_bytes,
  output logic        out_pass_valid,
  output logic [15:0] out_pass_length,
  output logic        out_block_end,
  output logic [15:0] out_block_length
);

  localparam int ENTRY_BITS = 46;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // QUEUE

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2:0]              count;
  logic                    pop;
  logic [ENTRY_BITS-1:0]   head;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // One gate per entry, opened by the push that writes it. push is the
  // coder's bits_valid flop and the pointer is a flop, so the enable is early.
  logic [ENTRY_BITS-1:0]  push_entry;
  logic [QUEUE_DEPTH-1:0] queue_enable;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [ENTRY_BITS-1:0]  queue_next [QUEUE_DEPTH];    // ungated load, checked only

  assign push_entry = {push_t1, push_s1, push_t2, push_s2, push_pass, push_last, push_empty,
                       push_flush_high};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    assign queue_enable[entry] = push && write_pointer == POINTER_BITS'(entry);
    assign queue_next[entry] = push && write_pointer == POINTER_BITS'(entry) ? push_entry : queue[entry];

    t1_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_enable[entry]),
      .test_enable(scan_en),
      .gclk(queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      queue[entry] <= push_entry;
    end

    a_queue_gate: assert property (@(posedge clk) !queue_enable[entry] && !scan_en
                                   |-> queue_next[entry] === queue[entry])
      else $error("byte-out queue entry %0d changed behind its closed gate", entry);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign held = count;

  always_comb begin
    head = queue[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = queue[i];
      end
    end
  end

  // ENTRY PREPARATION

  // Each entry is prepared in three forms: the two symbols' bits merged,
  // and each symbol's bits alone for the case that must be split.
  logic [16:0] head_t1;
  logic [3:0]  head_s1;
  logic [16:0] head_t2;
  logic [3:0]  head_s2;
  logic        head_pass;
  logic        head_last;
  logic        head_empty;
  logic        head_flush_high;

  assign {head_t1, head_s1, head_t2, head_s2, head_pass, head_last, head_empty,
          head_flush_high} = head;

  logic [15:0] bits1;
  logic [15:0] bits2;
  logic [17:0] merged_first;
  logic [29:0] merged_bits;

  always_comb begin
    logic [15:0] mask1;
    logic [15:0] mask2;

    mask1 = ~(16'hFFFF >> head_s1);
    mask2 = ~(16'hFFFF >> head_s2);
    bits1 = head_t1[15:0] & mask1;
    bits2 = head_t2[15:0] & mask2;

    // second carry added at the last bit of the first symbol's bits
    merged_first = {1'b0, head_t1[16], bits1} + ({17'd0, head_t2[16]} << (5'd16 - 5'(head_s1)));
    merged_bits = {merged_first[15:0], 14'd0} | ({bits2, 14'd0} >> head_s1);
  end

  logic        entry_valid;
  logic        entry_carry1;
  logic [15:0] entry_bits1;
  logic [3:0]  entry_s1;
  logic        entry_carry2;
  logic [15:0] entry_bits2;
  logic [3:0]  entry_s2;
  logic [1:0]  entry_merged_carry;
  logic [29:0] entry_merged_bits;
  logic [4:0]  entry_merged_s;
  logic        entry_pass;
  logic        entry_last;
  logic        entry_empty;
  logic        entry_flush_high;
  logic        entry_done;

  assign pop = count != 3'd0 && (!entry_valid || entry_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (!entry_valid || entry_done) begin
      entry_valid <= count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_carry1 <= head_t1[16];
      entry_bits1 <= bits1;
      entry_s1 <= head_s1;
      entry_carry2 <= head_t2[16];
      entry_bits2 <= bits2;
      entry_s2 <= head_s2;
      entry_merged_carry <= merged_first[17:16];
      entry_merged_bits <= merged_bits;
      entry_merged_s <= 5'(head_s1) + 5'(head_s2);
      entry_pass <= head_pass;
      entry_last <= head_last;
      entry_empty <= head_empty;
      entry_flush_high <= head_flush_high;
    end
  end

  // STEP SELECTION

  // The merged form adds the second symbol's carry before any byte of
  // the cycle is cut. That is exact unless a byte is cut within the first
  // symbol's bits and the carry follows it: a 0xFF byte must then stay
  // 0xFF and pass the carry on, so the entry takes two steps.
  localparam logic [1:0] PHASE_MAIN = 2'd0;
  localparam logic [1:0] PHASE_SECOND = 2'd1;
  localparam logic [1:0] PHASE_FLUSH = 2'd2;

  logic [1:0]  phase;
  logic [11:0] hold;      // code bits above the fraction, carry slot in bit 11
  logic [3:0]  ct;
  logic [7:0]  pending;   // byte B
  logic        pending_real;
  logic [15:0] emitted;

  logic        step;
  logic        split;
  logic        flush;
  logic [1:0]  step_carry;
  logic [29:0] step_bits;
  logic [4:0]  step_s;
  logic [1:0]  next_phase;

  assign step = entry_valid && (!out_valid || out_ready);
  assign split = phase == PHASE_MAIN && entry_carry2 && 5'(ct) <= 5'(entry_s1);
  assign flush = phase == PHASE_FLUSH;

  always_comb begin
    step_carry = entry_merged_carry;
    step_bits = entry_merged_bits;
    step_s = entry_merged_s;
    next_phase = entry_last ? PHASE_FLUSH : PHASE_MAIN;
    entry_done = step && !entry_last;
    unique case (phase)
      PHASE_SECOND: begin
        step_carry = {1'b0, entry_carry2};
        step_bits = {entry_bits2, 14'd0};
        step_s = 5'(entry_s2);
      end
      PHASE_FLUSH: begin
        step_carry = 2'd0;
        step_bits = {entry_flush_high, 15'h7FFF, 14'd0};
        step_s = 5'd0;
        next_phase = PHASE_MAIN;
        entry_done = step;
      end
      default: begin
        if (split) begin
          step_carry = {1'b0, entry_carry1};
          step_bits = {entry_bits1, 14'd0};
          step_s = 5'(entry_s1);
          next_phase = PHASE_SECOND;
          entry_done = 1'b0;
        end
      end
    endcase
  end

  // CUTS

  // window holds the kept bits with the carry slot of B at bit 41 and the
  // new bits below them; a byte is cut whenever 11 bits lie below that slot.
  // Cut k ends at bit 41 - 8k plus the number of 7-bit bytes so far, and
  // as two 0xFF never follow each other that number stays below 3.
  logic [44:0] window;    // two zero bits below bit 0 of the frame
  logic [6:0]  remaining [5];
  logic        cut [1:4];
  logic        seven [1:4];
  logic [1:0]  sevens [5];
  logic [7:0]  cut_byte [1:4];
  logic [10:0] rest_bits [1:4];
  logic [7:0]  finished0;

  always_comb begin
    logic [13:0] held_sum;

    held_sum = {2'b0, hold} + ({12'd0, step_carry} << ct);
    window = {held_sum[12:0], 32'd0} | ({15'd0, step_bits} << (ct + 4'd2));

    remaining[0] = flush ? 7'd8 : 7'(step_s) - 7'(ct);
    sevens[0] = 2'd0;

    // first cut finishes B, adding the carry unless B is 0xFF
    finished0 = pending == 8'hFF ? pending : pending + 8'(window[43]);
    cut[1] = !remaining[0][6];
    seven[1] = finished0 == 8'hFF;
    cut_byte[1] = seven[1] ? {pending == 8'hFF && window[43], window[42:36]} : window[42:35];

    for (int k = 1; k <= 4; k++) begin
      if (k > 1) begin
        cut[k] = cut[k-1] && !remaining[k-1][6];
        seven[k] = cut_byte[k-1] == 8'hFF;
      end
      sevens[k] = sevens[k-1] + 2'(seven[k]);
      remaining[k] = remaining[k-1] - (seven[k] ? 7'd7 : 7'd8);
      if (k > 1) begin
        cut_byte[k] = window[43 - 8 * k + 32'(sevens[k]) +: 8];
        if (seven[k]) begin
          cut_byte[k][7] = 1'b0;
        end
      end
      rest_bits[k] = window[32 - 8 * k + 32'(sevens[k]) +: 11];
    end
  end

  // NEW STATE

  logic [11:0] next_hold;
  logic [3:0]  next_ct;
  logic [7:0]  next_pending;
  logic [31:0] byte_list;
  logic [2:0]  byte_list_count;
  logic [15:0] next_emitted;

  always_comb begin
    logic [6:0] rest;
    logic       keep [4];

    rest = remaining[0];
    next_hold = window[43:32];
    next_pending = pending;
    for (int k = 1; k <= 4; k++) begin
      if (cut[k]) begin
        rest = remaining[k];
        next_hold = {1'b0, rest_bits[k]};
        next_pending = cut_byte[k];
      end
    end
    next_ct = 4'(-rest);

    // The flush keeps the last B unless it is 0xFF.
    keep[0] = cut[1] && pending_real;
    keep[1] = cut[2];
    keep[2] = flush ? cut_byte[2] != 8'hFF : cut[3];
    keep[3] = cut[4];
    byte_list = keep[0] ? {finished0, cut_byte[1], cut_byte[2], cut_byte[3]}
                        : {cut_byte[1], cut_byte[2], cut_byte[3], 8'd0};
    byte_list_count = 3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]) + 3'(keep[3]);
    byte_list &= ~(32'hFFFFFFFF >> {byte_list_count, 3'b000});
    next_emitted = emitted + 16'(byte_list_count);
  end

  // STATE

  logic block_end;

  assign block_end = entry_done && (entry_last || entry_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_MAIN;
      hold <= '0;
      ct <= 4'd12;
      pending <= '0;
      pending_real <= 1'b0;
      emitted <= '0;
    end else if (step) begin
      phase <= next_phase;
      if (block_end) begin
        hold <= '0;
        ct <= 4'd12;
        pending <= '0;
        pending_real <= 1'b0;
        emitted <= '0;
      end else begin
        hold <= next_hold;
        ct <= next_ct;
        pending <= next_pending;
        pending_real <= pending_real || cut[1];
        emitted <= next_emitted;
      end
    end
  end

  // OUTPUT

  logic record;

  assign record = entry_done && (entry_pass || entry_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (step) begin
      out_valid <= byte_list_count != 3'd0 || record || block_end;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_byte_count <= '0;
      out_pass_valid <= 1'b0;
      out_block_end <= 1'b0;
    end else if (step) begin
      out_byte_count <= byte_list_count;
      out_pass_valid <= record;
      out_block_end <= block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      out_bytes <= byte_list;
      out_pass_length <= entry_last ? next_emitted : next_emitted + 16'(PASS_LENGTH_MARGIN);
      out_block_length <= entry_empty ? 16'd0 : next_emitted;
    end
  end

endmodule
