// Stand-in for the engine output stage that sends one trailer beat per block end.
module t1_engine_output #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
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

  logic [7:0] tag_queue [$];
  logic [3:0] planes_queue [$];

  assign blk_ready = (tag_queue.size() < 2);
  assign mq_out_ready = ~o_valid | o_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      tag_queue.delete();
      planes_queue.delete();
    end else begin
      if (blk_valid && blk_ready) begin
        tag_queue.push_back(blk_tag);
        planes_queue.push_back(blk_planes);
      end
      if (o_valid && o_ready)
        o_valid <= 1'b0;
      if (mq_out_valid && mq_out_ready && mq_block_end) begin
        o_valid <= 1'b1;
        o_tag <= tag_queue[0];
        o_data <= {12'd0, planes_queue[0], 16'd0};
        void'(tag_queue.pop_front());
        void'(planes_queue.pop_front());
      end
    end
  end

  assign o_keep = 4'b0000;
  assign o_first = o_valid;
  assign o_last = o_valid;
  assign o_pass_valid = 1'b0;
  assign o_pass_length = 16'd0;

  wire unused = &{1'b0, ENGINE_INDEX[0], blk_band, blk_flags, mq_byte_count, mq_bytes,
                  mq_pass_valid, mq_pass_length, mq_block_length};

endmodule
