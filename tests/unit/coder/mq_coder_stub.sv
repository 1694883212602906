// Stand-in for the MQ coder that takes entry pairs at a chosen rate and reports block ends.
module t1_mq_coder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  fifo_count,
  input  logic [5:0]  fifo_entry0,
  input  logic [5:0]  fifo_entry1,
  output logic        mq_ready,
  output logic        mq_out_valid,
  input  logic        mq_out_ready,
  output logic [2:0]  mq_byte_count,
  output logic [31:0] mq_bytes,
  output logic        mq_pass_valid,
  output logic [15:0] mq_pass_length,
  output logic        mq_block_end,
  output logic [15:0] mq_block_length
);

  int unsigned ready_percent;
  logic [5:0]  last_taken;
  logic        block_closed;
  int          pending;

  initial begin
    if (!$value$plusargs("mq_ready_percent=%d", ready_percent))
      ready_percent = 100;
  end

  always_ff @(posedge clk) begin
    if (rst)
      mq_ready <= 1'b0;
    else
      mq_ready <= ($urandom_range(99) < ready_percent);
  end

  assign last_taken = (fifo_count == 2'd2) ? fifo_entry1 : fifo_entry0;
  assign block_closed = mq_ready && fifo_count != 2'd0
                     && (last_taken == 6'b111111 || last_taken == 6'b111100);

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 0;
    else
      pending <= pending + int'(block_closed) - int'(mq_out_valid && mq_out_ready);
  end

  assign mq_out_valid = (pending != 0);
  assign mq_byte_count = 3'd0;
  assign mq_bytes = 32'd0;
  assign mq_pass_valid = 1'b0;
  assign mq_pass_length = 16'd0;
  assign mq_block_end = 1'b1;
  assign mq_block_length = 16'd0;

  wire unused = scan_en;

endmodule
