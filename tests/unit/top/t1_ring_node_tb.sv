`timescale 1ns / 1ps

module t1_ring_node_tb;

  localparam logic [31:0] IDENTIFICATION = 32'h4D543103;
  localparam logic [7:0]  RING_IDLE_DATA = 8'h00;
  localparam int          ERROR_LIMIT = 20;

  `include "t1_ring_node_harness.svh"

  // DESIGN
  logic control_pending;

  t1_ring_node #(
    .ENGINES(ENGINES)
  ) dut_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .control_req(control_req),
    .control_mask(control_mask),
    .control_pending(control_pending),
    .control_ack(control_ack),
    .control_valid(control_valid),
    .status_req(status_req),
    .status_busy(status_busy),
    .status_blocks_in(status_blocks_in),
    .status_blocks_out(status_blocks_out),
    .status_bytes_out(status_bytes_out),
    .status_errors(status_errors),
    .status_ack(status_ack)
  );

  t1_ring_core #(
    .ENGINES(ENGINES)
  ) dut_core (
    .clk(clk),
    .rst(rst),
    .control_req(control_req),
    .control_mask(control_mask),
    .control_pending(control_pending),
    .control_ack(control_ack),
    .control_valid(control_valid),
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

  // SEQUENCE
  initial begin
    logic [31:0] expected_errors;

    repeat (10) @(posedge ring_clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;

    // an access in the first ring cycle after the ring reset ends
    start_case("power-on");
    @(negedge ring_rst);
    expect_register("ID", 8'h00, IDENTIFICATION);
    settle();

    start_case("registers, frames, snapshots and counters");
    register_checks();

    // the core copy returns and the counters clear
    start_case("core reset alone");
    rst_n <= 1'b0;
    repeat (10) @(posedge clk);
    expect_equal("control valid in reset", 32'(control_valid), 32'd0);
    expect_register("STATUS in core reset", 8'h08, 32'h301);
    ring_write(8'h04, 32'h6);
    expect_register("STATUS with a write waiting", 8'h08, 32'h301);
    expect_register("CONTROL in core reset", 8'h04, 32'h6);
    rst_n <= 1'b1;
    wait_control_valid("core reset with a write waiting", 3'b110);
    settle();
    blocks_in_count = 0;
    blocks_out_count = 0;
    bytes_out_count = 0;
    check_masks_agree(3'b110);
    expect_register("BLOCKS_IN after core reset", 8'h0C, 32'h0);
    expect_register("BYTES_OUT after core reset", 8'h14, 32'h0);
    core_events(100, 4'b0000);
    settle();
    expect_register("BLOCKS_OUT after core reset", 8'h10, 32'(blocks_out_count));

    // the ring registers return and the core follows
    start_case("ring reset alone");
    ring_access(2'b10, 6'd0, 8'h00, 32'h0, 3);
    expect_register("ERRORS before ring reset", 8'h18, 32'h10);
    ring_rst_n <= 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge ring_rst);
    expect_register("CONTROL in the first cycle after ring reset", 8'h04, 32'h7);
    settle();
    check_masks_agree(3'b111);
    expect_register("BLOCKS_OUT after ring reset", 8'h10, 32'(blocks_out_count));
    expect_register("ERRORS after ring reset", 8'h18, 32'h0);

    start_case("both resets overlapping, a write in flight");
    ring_write(8'h04, 32'h2);
    rst_n <= 1'b0;
    repeat (3) @(posedge ring_clk);
    rst_n <= 1'b1;
    settle();
    check_masks_agree(3'b010);

    // the core waits for the reset value
    start_case("both resets at once");
    ring_write(8'h04, 32'h1);
    settle();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (10) @(posedge ring_clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    wait_control_valid("both resets", 3'b111);
    settle();
    check_masks_agree(3'b111);

    start_case("random writes");
    random_control_writes(40);

    // The handshake must not depend on the core being the faster side.
    core_half_period = 60ns;
    settle();
    random_control_writes(40);

    expected_errors = 32'h0;
`ifdef WRONG_EXPECTATION
    expected_errors = 32'h10;
`endif
    finish_run("t1_ring_node", expected_errors);
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog: the test did not finish");
  end

endmodule
