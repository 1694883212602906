// Four-state check that the control outputs are known once both resets have acted and that in_ready rises.
`timescale 1ns/1ps

module millau_t1_reset_tb;

  localparam real CLK_HALF_NS = 13.333 / 2.0;
  localparam real RING_HALF_NS = 25.0;
  localparam real RING_PHASE_NS = 17.3;
  localparam int RESET_CYCLES = 8;
  localparam int CORE_WATCH_CYCLES = 200;
  localparam int RING_WATCH_CYCLES = 60;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // INPUTS
  // Every input is driven from time zero, so that an unknown output can only come from the tile itself.
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = 64'h0123_4567_89AB_CDEF;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [1:0]  in_band = 2'd1;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'hA5;
  logic        out_ready = 1'b1;

  // OUTPUTS
  logic        in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic [7:0]  out_tag;
  logic        out_first;
  logic        out_last;
  logic        out_pass_valid;
  logic [15:0] out_pass_length;

  millau_t1 dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_band(in_band),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_tag(out_tag),
    .out_first(out_first),
    .out_last(out_last),
    .out_pass_valid(out_pass_valid),
    .out_pass_length(out_pass_length)
  );

  // RESET SEQUENCE
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  // At power-on the core leaves reset no earlier than the ring. Until the ring's own reset has acted,
  // its handshake registers hold random values that the core would take as a control transfer.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    wait (ring_released);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // CORE OUTPUTS
  // Outputs are sampled on the falling edge, clear of the rising edge at which the registers change.
  // An if on an unknown condition takes its else branch in the RTL, so a handshake register left unknown can
  // hold the tile idle with every output known. The first control transfer must therefore raise in_ready.
  int core_checks = 0;
  int core_unknown = 0;
  int core_ready = 0;

  task automatic expect_known(input string name, input logic [31:0] value, input int width, ref int unknown);
    logic [31:0] used;
    used = value & 32'((64'd1 << width) - 1);
    if ($isunknown(used)) begin
      unknown++;
      if (unknown <= 20) $display("RESET X %s = %h at %0.1f ns", name, used, $realtime);
    end
  endtask

  initial begin
    wait (core_released);
    repeat (CORE_WATCH_CYCLES) begin
      @(negedge clk);
      core_checks++;
      expect_known("in_ready", 32'(in_ready), 1, core_unknown);
      expect_known("out_valid", 32'(out_valid), 1, core_unknown);
      expect_known("out_first", 32'(out_first), 1, core_unknown);
      expect_known("out_last", 32'(out_last), 1, core_unknown);
      expect_known("out_pass_valid", 32'(out_pass_valid), 1, core_unknown);
      if (in_ready === 1'b1) core_ready++;
      if (out_valid === 1'b1) begin
        expect_known("out_tag", 32'(out_tag), 8, core_unknown);
        expect_known("out_keep", 32'(out_keep), 4, core_unknown);
      end
    end
  end

  // RING OUTPUTS
  int ring_checks = 0;
  int ring_unknown = 0;

  initial begin
    wait (ring_released);
    repeat (RING_WATCH_CYCLES) begin
      @(negedge ring_clk);
      ring_checks++;
      expect_known("ring_out_frame", 32'(ring_out_frame), 1, ring_unknown);
    end
  end

  // VERDICT
  initial begin
    wait (core_released && ring_released);
    #(2.0 * CLK_HALF_NS * CORE_WATCH_CYCLES + 2.0 * RING_HALF_NS * RING_WATCH_CYCLES);
    $display("RESET core samples %0d unknown %0d ready %0d", core_checks, core_unknown, core_ready);
    $display("RESET ring samples %0d unknown %0d", ring_checks, ring_unknown);
    if (core_checks != CORE_WATCH_CYCLES || ring_checks != RING_WATCH_CYCLES) begin
      $error("RESET FAIL: the watch windows did not complete");
    end else if (core_unknown != 0 || ring_unknown != 0) begin
      $error("RESET FAIL: control outputs unknown after reset");
    end else if (core_ready == 0) begin
      $error("RESET FAIL: in_ready never rose after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
