// Millau-T1 tier-1 block-coder tile.
module millau_t1 #(
  parameter int ENGINES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // COEFFICIENT STREAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_band,

  // REGISTER RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // SCAN
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,          // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  // CODEWORD STREAM
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [3:0]  out_keep,
  output logic [7:0]  out_tag,
  output logic        out_first,
  output logic        out_last,
  output logic        out_pass_valid,
  output logic [15:0] out_pass_length
);

  // RESETS
  logic core_rst_early;
  logic core_rst;
  logic ring_rst;

  t1_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early(core_rst_early),
    .rst(core_rst)
  );

  // verilator lint_off PINCONNECTEMPTY
  t1_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_early(),
    .rst(ring_rst)
  );
  // verilator lint_on PINCONNECTEMPTY

  // SCAN
  assign scan_out = '0;

  // CONTROL AND STATUS
  logic               control_req;
  logic [ENGINES-1:0] control_mask;
  logic               control_first;
  logic               control_ack;
  logic               control_valid;
  logic               core_ready;
  logic [ENGINES-1:0] engine_mask;

  logic               status_req;
  logic [ENGINES-1:0] status_busy;
  logic [31:0]        status_blocks_in;
  logic [31:0]        status_blocks_out;
  logic [31:0]        status_bytes_out;
  logic [3:0]         status_errors;
  logic               status_ack;

  logic [ENGINES-1:0] engine_busy;
  logic               block_started;
  logic [3:0]         error_events;
  logic               trailer_sent;
  logic [2:0]         bytes_sent;

  // DISTRIBUTOR
  logic [ENGINES-1:0] dist_valid;
  logic [ENGINES-1:0] dist_ready;
  logic [63:0]        dist_data;
  logic               dist_first;
  logic               dist_last;
  logic [7:0]         dist_tag;
  logic [1:0]         dist_band;
  logic [3:0]         dist_flags;

  t1_distributor #(
    .ENGINES(ENGINES)
  ) u_distributor (
    .clk(clk),
    .rst(core_rst),
    .rst_early(core_rst_early),
    .scan_en(scan_en),
    .control_valid(control_valid),
    .engine_mask(engine_mask),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_band(in_band),
    .eng_valid(dist_valid),
    .eng_ready(dist_ready),
    .eng_data(dist_data),
    .eng_first(dist_first),
    .eng_last(dist_last),
    .eng_tag(dist_tag),
    .eng_band(dist_band),
    .eng_flags(dist_flags),
    .block_started(block_started),
    .error_events(error_events)
  );

  // ENGINES
  logic [ENGINES-1:0]       coded_valid;
  logic [ENGINES-1:0]       coded_ready;
  logic [ENGINES-1:0][31:0] coded_data;
  logic [ENGINES-1:0][3:0]  coded_keep;
  logic [ENGINES-1:0]       coded_first;
  logic [ENGINES-1:0]       coded_last;
  logic [ENGINES-1:0]       coded_pass_valid;
  logic [ENGINES-1:0][15:0] coded_pass_length;
  logic [ENGINES-1:0][7:0]  coded_tag;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    t1_engine #(
      .ENGINE_INDEX(engine)
    ) u_engine (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .in_valid(dist_valid[engine]),
      .in_ready(dist_ready[engine]),
      .in_data(dist_data),
      .in_first(dist_first),
      .in_last(dist_last),
      .in_tag(dist_tag),
      .in_band(dist_band),
      .in_flags(dist_flags),
      .out_valid(coded_valid[engine]),
      .out_ready(coded_ready[engine]),
      .out_data(coded_data[engine]),
      .out_keep(coded_keep[engine]),
      .out_first(coded_first[engine]),
      .out_last(coded_last[engine]),
      .out_pass_valid(coded_pass_valid[engine]),
      .out_pass_length(coded_pass_length[engine]),
      .out_tag(coded_tag[engine]),
      .busy(engine_busy[engine])
    );
  end

  // MERGER
  t1_merger #(
    .ENGINES(ENGINES)
  ) u_merger (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .eng_valid(coded_valid),
    .eng_ready(coded_ready),
    .eng_data(coded_data),
    .eng_keep(coded_keep),
    .eng_first(coded_first),
    .eng_last(coded_last),
    .eng_pass_valid(coded_pass_valid),
    .eng_pass_length(coded_pass_length),
    .eng_tag(coded_tag),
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

  // REGISTER RING
  t1_ring_core #(
    .ENGINES(ENGINES)
  ) u_ring_core (
    .clk(clk),
    .rst(core_rst),
    .control_req(control_req),
    .control_mask(control_mask),
    .control_first(control_first),
    .control_ack(control_ack),
    .control_valid(control_valid),
    .core_ready(core_ready),
    .engine_mask(engine_mask),
    .engine_busy(engine_busy),
    .block_started(block_started),
    .trailer_sent(trailer_sent),
    .bytes_sent(bytes_sent),
    .error_events(error_events),
    .status_req(status_req),
    .status_busy(status_busy),
    .status_blocks_in(status_blocks_in),
    .status_blocks_out(status_blocks_out),
    .status_bytes_out(status_bytes_out),
    .status_errors(status_errors),
    .status_ack(status_ack)
  );

  t1_ring_node #(
    .ENGINES(ENGINES)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .control_req(control_req),
    .control_mask(control_mask),
    .control_first(control_first),
    .control_ack(control_ack),
    .control_valid(control_valid),
    .core_ready(core_ready),
    .status_req(status_req),
    .status_busy(status_busy),
    .status_blocks_in(status_blocks_in),
    .status_blocks_out(status_blocks_out),
    .status_bytes_out(status_bytes_out),
    .status_errors(status_errors),
    .status_ack(status_ack)
  );

endmodule
