// Compacting context FIFO that spills in order into dead plane words of a data buffer.
module t1_cx_fifo #(
  parameter int TAIL_DEPTH = 32,       // a power of two
  parameter int SPILL_START = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ENTRIES FROM THE CODER
  input  logic [11:0] in_valid,
  input  logic [71:0] in_entry,
  input  logic [47:0] in_place,        // position of each valid entry in the packed column
  input  logic [3:0]  in_count,
  input  logic [4:0]  in_claim,        // in_count plus the most the next column can bring
  output logic        in_ready,        // room for the entries on their way and the next column

  // SPILL REGION OF THE CODED BUFFER
  input  logic        region_buffer,
  input  logic [4:0]  region_base,
  input  logic        port_taken,      // the coder reads spill_buffer this cycle
  output logic        spill_buffer,
  output logic        spill_hold,      // spill_buffer must not be reloaded
  output logic        spill_wr_en,
  output logic [8:0]  spill_wr_addr,
  output logic [29:0] spill_wr_data,
  output logic        spill_rd_en,
  output logic [8:0]  spill_rd_addr,
  input  logic [29:0] spill_rd_data,

  // MQ CODER
  output logic [1:0]  fifo_count,
  output logic [5:0]  fifo_entry0,
  output logic [5:0]  fifo_entry1,
  input  logic        mq_ready
);

  localparam int TAIL_BITS = $clog2(TAIL_DEPTH);
  localparam int HEAD_DEPTH = 16;
  localparam int COLUMN_MAX = 11;

  // INPUT COMPACTION
  // A column's entries are packed into a register first, which keeps the
  // context logic and the write into the tail in separate cycles.
  logic [5:0] packed_entry [COLUMN_MAX];
  logic [5:0] dense [COLUMN_MAX];
  logic [5:0] dense_view [16];       // places past the column maximum read zero
  logic [3:0] dense_count;

  always_comb begin
    for (int m = 0; m < COLUMN_MAX; m++) begin
      packed_entry[m] = 6'b0;
      for (int i = 0; i < 12; i++) begin
        if (in_valid[i] && in_place[4*i +: 4] == 4'(m))
          packed_entry[m] = packed_entry[m] | in_entry[6*i +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      dense_count <= 4'd0;
    else
      dense_count <= in_count;
  end

  always_ff @(posedge clk) begin
    dense <= packed_entry;
  end

  always_comb begin
    for (int m = 0; m < 16; m++)
      dense_view[m] = (m < COLUMN_MAX) ? dense[m % COLUMN_MAX] : 6'b0;
  end

  // TAIL STORAGE
  logic                 tail_clk;
  logic [5:0]           tail [TAIL_DEPTH];
  logic [TAIL_BITS-1:0] tail_write;
  logic [TAIL_BITS-1:0] tail_read;
  logic [TAIL_BITS:0]   tail_count;
  logic [2:0]           tail_take;     // entries leaving towards head or spill
  logic [5:0]           tail_out [5];

  t1_clock_gate u_tail_gate (
    .clk(clk),
    .enable((dense_count != 4'd0) | rst),
    .test_enable(scan_en),
    .gclk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int k = 0; k < TAIL_DEPTH; k++) begin
      logic [TAIL_BITS-1:0] distance;
      distance = TAIL_BITS'(k) - tail_write;
      if (32'(distance) < 32'(dense_count))
        tail[k] <= dense_view[distance[3:0]];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_tail_out
    assign tail_out[i] = tail[TAIL_BITS'(tail_read + TAIL_BITS'(i))];
  end

  // The room left beside the tail and the packed column is kept in a
  // register, so that the coder's advance waits on one short sum.
  logic [TAIL_BITS:0] room;

  always_ff @(posedge clk) begin
    if (rst)
      room <= (TAIL_BITS+1)'(TAIL_DEPTH);
    else
      room <= room - (TAIL_BITS+1)'(in_count) + (TAIL_BITS+1)'(tail_take);
  end

  assign in_ready = (TAIL_BITS+1)'(in_claim) <= room;

  // SPILL CONTROL
  // The region is [base * 32, 511] of spill_buffer, used as a ring. Its buffer
  // follows the coder only while nothing is stored or in flight. The base may
  // also move down when the write side wraps, because the addresses below the
  // old base hold nothing and the read side wraps to wherever the write side went.
  logic       spill_buffer_q;
  logic [4:0] base_q;
  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [9:0] stored;              // words written and not yet read
  logic [9:0] stored_next;
  logic       holding;             // stored is not zero
  logic [1:0] in_flight;
  logic [2:0] return_valid;
  logic       spill_empty;
  logic       spill_room;
  logic       direct;
  logic       spill_write;
  logic       spill_read;
  logic [4:0] head_count;
  logic [8:0] base_address;
  logic       region_lower;

  assign spill_empty = ~holding & (in_flight == 2'd0);
  assign base_address = {base_q[3:0], 5'd0};
  assign spill_room = (base_q != 5'd16) & (~holding | (write_address != read_address));
  assign region_lower = (region_buffer == spill_buffer_q) & (region_base < base_q);

  assign direct = spill_empty & (head_count <= 5'(HEAD_DEPTH - 5)) & (tail_count != '0);
  assign spill_write = ~direct & spill_room & (tail_count >= (TAIL_BITS+1)'(5))
                     & (~spill_empty | (tail_count >= (TAIL_BITS+1)'(SPILL_START)));
  assign spill_read = holding & ~port_taken
                    & ((32'(head_count) + 5 * (32'(in_flight) + 1)) <= HEAD_DEPTH);

  always_comb begin
    if (spill_write)
      tail_take = 3'd5;
    else if (direct)
      tail_take = (tail_count >= (TAIL_BITS+1)'(5)) ? 3'd5 : 3'(tail_count);
    else
      tail_take = 3'd0;
  end

  assign stored_next = stored + {9'b0, spill_write} - {9'b0, spill_read};

  function automatic logic [8:0] ring_next(input logic [8:0] address, input logic [8:0] first);
    return (address == 9'd511) ? first : address + 9'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_write <= '0;
      tail_read <= '0;
      tail_count <= '0;
    end else begin
      tail_write <= tail_write + TAIL_BITS'(dense_count);
      tail_read <= tail_read + TAIL_BITS'(tail_take);
      tail_count <= tail_count + (TAIL_BITS+1)'(dense_count) - (TAIL_BITS+1)'(tail_take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_buffer_q <= 1'b0;
      base_q <= 5'd16;
      write_address <= 9'd0;
      read_address <= 9'd0;
      stored <= 10'd0;
      holding <= 1'b0;
      in_flight <= 2'd0;
      return_valid <= 3'b0;
    end else begin
      return_valid <= {return_valid[1:0], spill_read};
      in_flight <= in_flight + {1'b0, spill_read} - {1'b0, return_valid[2]};
      stored <= stored_next;
      holding <= (stored_next != 10'd0);

      if (spill_write && write_address == 9'd511 && region_lower) begin
        base_q <= region_base;
        write_address <= {region_base[3:0], 5'd0};
      end else if (spill_write) begin
        write_address <= ring_next(write_address, base_address);
      end
      if (spill_read)
        read_address <= ring_next(read_address, base_address);

      if (spill_empty && !spill_write) begin
        spill_buffer_q <= region_buffer;
        base_q <= region_base;
        write_address <= {region_base[3:0], 5'd0};
        read_address <= {region_base[3:0], 5'd0};
      end
    end
  end

  assign spill_buffer = spill_buffer_q;
  assign spill_hold = ~spill_empty | (base_q != 5'd16);
  assign spill_wr_en = spill_write;
  assign spill_wr_addr = write_address;
  assign spill_wr_data = {tail_out[4], tail_out[3], tail_out[2], tail_out[1], tail_out[0]};
  assign spill_rd_en = spill_read;
  assign spill_rd_addr = read_address;

  // HEAD STORAGE
  logic       head_clk;
  logic [5:0] head [HEAD_DEPTH];
  logic [3:0] head_write;
  logic [3:0] head_read;
  logic [2:0] head_put;
  logic [5:0] head_in [8];
  logic [1:0] head_take;
  logic       entry0_marker;

  assign head_put = return_valid[2] ? 3'd5 : direct ? tail_take : 3'd0;

  for (genvar i = 0; i < 5; i++) begin : g_head_in
    assign head_in[i] = return_valid[2] ? spill_rd_data[6*i +: 6] : tail_out[i];
  end

  assign head_in[5] = 6'b0;
  assign head_in[6] = 6'b0;
  assign head_in[7] = 6'b0;

  t1_clock_gate u_head_gate (
    .clk(clk),
    .enable((head_put != 3'd0) | rst),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int k = 0; k < HEAD_DEPTH; k++) begin
      logic [3:0] distance;
      distance = 4'(k) - head_write;
      if (32'(distance) < 32'(head_put))
        head[k] <= head_in[distance[2:0]];
    end
  end

  // OUTPUT PAIR
  // A pass marker closes a pair, so it is offered alone or as the second entry.
  assign fifo_entry0 = head[head_read];
  assign fifo_entry1 = head[head_read + 4'd1];
  assign entry0_marker = (fifo_entry0[5:2] == 4'b1111);

  always_comb begin
    if (head_count == 5'd0)
      fifo_count = 2'd0;
    else if (entry0_marker || head_count == 5'd1)
      fifo_count = 2'd1;
    else
      fifo_count = 2'd2;
  end

  assign head_take = mq_ready ? fifo_count : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_write <= 4'd0;
      head_read <= 4'd0;
      head_count <= 5'd0;
    end else begin
      head_write <= head_write + {1'b0, head_put};
      head_read <= head_read + {2'b0, head_take};
      head_count <= head_count + {2'b0, head_put} - {3'b0, head_take};
    end
  end

endmodule
