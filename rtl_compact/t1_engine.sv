// Code-block engine with its loader, memories, bit-plane coder, context FIFO and MQ coder.
module t1_engine #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // COEFFICIENT BEATS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [7:0]  in_tag,
  input  logic [1:0]  in_band,
  input  logic [3:0]  in_flags,

  // CODEWORD BEATS
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [3:0]  out_keep,
  output logic        out_first,
  output logic        out_last,
  output logic        out_pass_valid,
  output logic [15:0] out_pass_length,
  output logic [7:0]  out_tag,
  output logic        busy
);

  // LOADER
  logic        load_wr_en;
  logic        load_wr_buffer;
  logic [8:0]  load_wr_addr;
  logic [31:0] load_wr_data;
  logic [1:0]  buffer_busy;
  logic        desc_valid;
  logic        desc_ready;
  logic        desc_buffer;
  logic [3:0]  desc_planes;
  logic [1:0]  desc_band;
  logic [7:0]  desc_tag;
  logic [3:0]  desc_flags;

  t1_loader u_loader (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_band(in_band),
    .in_flags(in_flags),
    .buffer_busy(buffer_busy),
    .wr_en(load_wr_en),
    .wr_buffer(load_wr_buffer),
    .wr_addr(load_wr_addr),
    .wr_data(load_wr_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_buffer(desc_buffer),
    .desc_planes(desc_planes),
    .desc_band(desc_band),
    .desc_tag(desc_tag),
    .desc_flags(desc_flags)
  );

  // BIT-PLANE CODER
  logic        blk_valid;
  logic        blk_ready;
  logic        coder_active;
  logic        coder_buffer;
  logic [4:0]  spill_base;
  logic        coder_rd_en;
  logic [8:0]  coder_rd_addr;
  logic [31:0] coder_rd_data;
  logic        state_wr_en;
  logic [7:0]  state_wr_addr;
  logic [17:0] state_wr_data;
  logic        state_rd_en;
  logic [7:0]  state_rd_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] state_rd_word;          // bits 31:18 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] entry_valid;
  logic [71:0] entry;
  logic [47:0] entry_place;
  logic [3:0]  entry_count;
  logic [4:0]  entry_claim;
  logic        fifo_in_ready;

  t1_bitplane_coder u_coder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_buffer(desc_buffer),
    .desc_planes(desc_planes),
    .desc_band(desc_band),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .active(coder_active),
    .data_buffer(coder_buffer),
    .spill_base(spill_base),
    .data_rd_en(coder_rd_en),
    .data_rd_addr(coder_rd_addr),
    .data_rd_data(coder_rd_data),
    .state_wr_en(state_wr_en),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data),
    .state_rd_en(state_rd_en),
    .state_rd_addr(state_rd_addr),
    .state_rd_data(state_rd_word[17:0]),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_place(entry_place),
    .entry_count(entry_count),
    .entry_claim(entry_claim),
    .fifo_ready(fifo_in_ready)
  );

  t1_sram_256x32 u_state (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_en(state_wr_en),
    .wr_addr(state_wr_addr),
    .wr_data({14'b0, state_wr_data}),
    .rd_en(state_rd_en),
    .rd_addr(state_rd_addr),
    .rd_data(state_rd_word)
  );

  // CONTEXT FIFO
  logic        spill_buffer;
  logic        spill_hold;
  logic        spill_wr_en;
  logic [8:0]  spill_wr_addr;
  logic [29:0] spill_wr_data;
  logic        spill_rd_en;
  logic [8:0]  spill_rd_addr;
  logic [29:0] spill_rd_data;
  logic        port_taken;
  logic [1:0]  fifo_count;
  logic [5:0]  fifo_entry0;
  logic [5:0]  fifo_entry1;
  logic        mq_ready;

  assign port_taken = coder_rd_en & (coder_buffer == spill_buffer);

  t1_cx_fifo u_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(entry_valid),
    .in_entry(entry),
    .in_place(entry_place),
    .in_count(entry_count),
    .in_claim(entry_claim),
    .in_ready(fifo_in_ready),
    .region_buffer(coder_buffer),
    .region_base(spill_base),
    .port_taken(port_taken),
    .spill_buffer(spill_buffer),
    .spill_hold(spill_hold),
    .spill_wr_en(spill_wr_en),
    .spill_wr_addr(spill_wr_addr),
    .spill_wr_data(spill_wr_data),
    .spill_rd_en(spill_rd_en),
    .spill_rd_addr(spill_rd_addr),
    .spill_rd_data(spill_rd_data),
    .fifo_count(fifo_count),
    .fifo_entry0(fifo_entry0),
    .fifo_entry1(fifo_entry1),
    .mq_ready(mq_ready)
  );

  // DATA BUFFERS
  // Port 0 of a buffer belongs to the loader while it fills that buffer and to
  // the spill otherwise. On port 1 the coder goes first and the spill waits.
  logic [31:0] data_rd_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_data
    logic        load_here;
    logic        spill_write_here;
    logic        coder_read_here;
    logic        spill_read_here;
    logic        wr_en;
    logic [8:0]  wr_addr;
    logic [31:0] wr_data;
    logic        rd_en;
    logic [8:0]  rd_addr;

    assign load_here = load_wr_en & (load_wr_buffer == 1'(b));
    assign spill_write_here = spill_wr_en & (spill_buffer == 1'(b));
    assign coder_read_here = coder_rd_en & (coder_buffer == 1'(b));
    assign spill_read_here = spill_rd_en & (spill_buffer == 1'(b));

    assign wr_en = load_here | spill_write_here;
    assign wr_addr = load_here ? load_wr_addr : spill_wr_addr;
    assign wr_data = load_here ? load_wr_data : {2'b0, spill_wr_data};
    assign rd_en = coder_read_here | spill_read_here;
    assign rd_addr = coder_read_here ? coder_rd_addr : spill_rd_addr;

    t1_sram_512x32 u_buffer (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(data_rd_data[b])
    );

    assign buffer_busy[b] = (coder_active & (coder_buffer == 1'(b)))
                          | (spill_hold & (spill_buffer == 1'(b)));
  end

  assign coder_rd_data = data_rd_data[coder_buffer];
  assign spill_rd_data = data_rd_data[spill_buffer][29:0];

  // MQ CODER
  logic        mq_out_valid;
  logic        mq_out_ready;
  logic [2:0]  mq_byte_count;
  logic [31:0] mq_bytes;
  logic        mq_pass_valid;
  logic [15:0] mq_pass_length;
  logic        mq_block_end;
  logic [15:0] mq_block_length;

  t1_mq_coder u_mq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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

  // ENGINE OUTPUT
  t1_engine_output #(
    .ENGINE_INDEX(ENGINE_INDEX)
  ) u_output (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_tag(desc_tag),
    .blk_planes(desc_planes),
    .blk_band(desc_band),
    .blk_flags(desc_flags),
    .mq_out_valid(mq_out_valid),
    .mq_out_ready(mq_out_ready),
    .mq_byte_count(mq_byte_count),
    .mq_bytes(mq_bytes),
    .mq_pass_valid(mq_pass_valid),
    .mq_pass_length(mq_pass_length),
    .mq_block_end(mq_block_end),
    .mq_block_length(mq_block_length),
    .o_valid(out_valid),
    .o_ready(out_ready),
    .o_data(out_data),
    .o_keep(out_keep),
    .o_first(out_first),
    .o_last(out_last),
    .o_pass_valid(out_pass_valid),
    .o_pass_length(out_pass_length),
    .o_tag(out_tag)
  );

  // BUSY
  // Counts blocks from their first beat until their trailer leaves.
  logic [2:0] outstanding;
  logic       block_in;
  logic       block_out;

  assign block_in = in_valid & in_ready & in_first;
  assign block_out = out_valid & out_ready & out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'b0, block_in} - {2'b0, block_out};
    end
  end

  assign busy = (outstanding != 3'd0);

endmodule
