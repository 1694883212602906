  localparam int ENGINES = 3;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  realtime core_half_period = 6.6665ns;
  realtime ring_half_period = 25ns;
  logic    core_clock_on = 1'b1;

  always #(core_half_period) clk = core_clock_on ? ~clk : clk;
  always #(ring_half_period) ring_clk = ~ring_clk;

  // RESETS
  logic rst;
  logic rst_early;
  logic ring_rst;
  logic ring_rst_early;

  t1_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early(rst_early),
    .rst(rst)
  );

  t1_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_early(ring_rst_early),
    .rst(ring_rst)
  );

  // DESIGN SIGNALS
  logic [7:0]         ring_in_data = RING_IDLE_DATA;
  logic               ring_in_frame = 1'b0;
  logic [7:0]         ring_out_data;
  logic               ring_out_frame;
  logic               control_req;
  logic [ENGINES-1:0] control_mask;
  logic               control_ack;
  logic               control_valid;
  logic [ENGINES-1:0] engine_mask;
  logic               status_req;
  logic [ENGINES-1:0] status_busy;
  logic [31:0]        status_blocks_in;
  logic [31:0]        status_blocks_out;
  logic [31:0]        status_bytes_out;
  logic [3:0]         status_errors;
  logic               status_ack;
  logic [ENGINES-1:0] engine_busy = '0;
  logic               block_started = 1'b0;
  logic               trailer_sent = 1'b0;
  logic [2:0]         bytes_sent = '0;
  logic [3:0]         error_events = '0;

  // CHECKING
  int    errors = 0;
  int    checks = 0;
  string case_name = "start";
  int    case_errors [string];
  string case_order [$];

  task automatic start_case(input string name);
    case_name = name;
    case_order.push_back(name);
    case_errors[name] = 0;
    $display("CASE %s", name);
  endtask

  task automatic fail(input string message);
    errors++;
    if (case_errors.exists(case_name)) begin
      case_errors[case_name]++;
    end
    $display("ERROR %0t [%s]: %s", $time, case_name, message);
    if (errors > ERROR_LIMIT) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
    end
  endtask

  // FORWARDING LATENCY
  // Every byte leaves two ring cycles after it arrived. Address bytes and
  // bytes past the sixth are never altered.
  logic [7:0] in_data_delay [2];
  logic       in_frame_delay [2];
  int         in_position_delay [2];
  int         in_position = 0;
  int         ring_quiet = 0;          // ring cycles since the last ring reset

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_quiet <= 0;
    end else begin
      ring_quiet <= ring_quiet + 1;
    end

    if (ring_quiet > 3) begin
      checks++;
      if (ring_out_frame !== in_frame_delay[1]) begin
        fail("ring_out_frame is not ring_in_frame two cycles late");
      end
      if (in_frame_delay[1] && (in_position_delay[1] == 1 || in_position_delay[1] >= 6) && ring_out_data !== in_data_delay[1]) begin
        fail($sformatf("byte %0d of a frame was altered", in_position_delay[1]));
      end
    end

    in_data_delay[1] <= in_data_delay[0];
    in_frame_delay[1] <= in_frame_delay[0];
    in_position_delay[1] <= in_position_delay[0];
    in_data_delay[0] <= ring_in_data;
    in_frame_delay[0] <= ring_in_frame;
    in_position_delay[0] <= in_position;
    in_position <= ring_in_frame ? in_position + 1 : 0;
  end

  // HELD DATA
  logic [ENGINES-1:0] held_mask;
  logic               held_req = 1'b0;

  always @(posedge ring_clk) begin
    if (held_req && control_req && control_mask !== held_mask) begin
      fail("the held mask changed while the request was up");
    end
    held_req <= control_req;
    held_mask <= control_mask;
  end

  // PACKETS
  logic [7:0] reply [32];

  // Drives a sequence of ring cycles and collects what the node forwards.
  // Both happen on the falling edge, away from the node's sampling edge.
  task automatic send_cycles(input logic [7:0] bytes [32], input logic frames [32], input int length);
    for (int index = 0; index < length + 3; index++) begin
      @(negedge ring_clk);
      if (index >= 2 && index - 2 < length) begin
        reply[index - 2] = ring_out_data;
        if (ring_out_frame !== frames[index - 2]) begin
          fail("a forwarded byte has the wrong frame bit");
        end
      end
      ring_in_data <= index < length ? bytes[index] : RING_IDLE_DATA;
      ring_in_frame <= index < length ? frames[index] : 1'b0;
    end
  endtask

  task automatic put_packet(inout logic [7:0] bytes [32], inout logic frames [32], input int start,
                            input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address,
                            input logic [31:0] data, input int length);
    for (int index = 0; index < length; index++) begin
      case (index)
        0: bytes[start + index] = {op, hops};
        1: bytes[start + index] = address;
        2: bytes[start + index] = data[31:24];
        3: bytes[start + index] = data[23:16];
        4: bytes[start + index] = data[15:8];
        5: bytes[start + index] = data[7:0];
        default: bytes[start + index] = 8'(index * 17);
      endcase
      frames[start + index] = 1'b1;
    end
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address,
                             input logic [31:0] data, input int length);
    logic [7:0] bytes [32];
    logic       frames [32];
    put_packet(bytes, frames, 0, op, hops, address, data, length);
    send_cycles(bytes, frames, length);
  endtask

  // Two writes to one address with only gap idle cycles between the frames.
  task automatic ring_write_pair(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second,
                                 input int gap);
    logic [7:0] bytes [32];
    logic       frames [32];
    put_packet(bytes, frames, 0, 2'b01, 6'd0, address, first, 6);
    for (int index = 6; index < 6 + gap; index++) begin
      bytes[index] = RING_IDLE_DATA;
      frames[index] = 1'b0;
    end
    put_packet(bytes, frames, 6 + gap, 2'b01, 6'd0, address, second, 6);
    send_cycles(bytes, frames, 12 + gap);
    expect_equal("second write header", 32'(reply[6 + gap]), 32'hC0);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_access(2'b01, 6'd0, address, data, 6);
    expect_equal($sformatf("write header to %h", address), 32'(reply[0]), 32'hC0);
    expect_equal($sformatf("write data to %h", address), {reply[2], reply[3], reply[4], reply[5]}, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(2'b10, 6'd0, address, 32'hA5A5A5A5, 6);
    expect_equal($sformatf("read header from %h", address), 32'(reply[0]), 32'hC0);
    value = {reply[2], reply[3], reply[4], reply[5]};
  endtask

  task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    expect_equal(name, value, expected);
  endtask

  // CORE EVENTS
  int blocks_in_count = 0;
  int blocks_out_count = 0;
  int bytes_out_count = 0;

  // Driven on the falling edge, away from the core's sampling edge.
  task automatic core_events(input int cycles, input logic [3:0] errors_to_raise);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic       started;
      logic       trailer;
      logic [2:0] bytes;
      started = 1'($urandom_range(1));
      trailer = 1'($urandom_range(1));
      bytes = 3'($urandom_range(4));
      @(negedge clk);
      block_started = started;
      trailer_sent = trailer;
      bytes_sent = bytes;
      error_events = cycle == cycles / 2 ? errors_to_raise : 4'd0;
      blocks_in_count += int'(started);
      blocks_out_count += int'(trailer);
      bytes_out_count += int'(bytes);
    end
    @(negedge clk);
    block_started = 1'b0;
    trailer_sent = 1'b0;
    bytes_sent = '0;
    error_events = '0;
  endtask

  // FOUR-PHASE RULES
  // A request rises only while its acknowledge is low and falls only while
  // it is high, and the acknowledge follows it. Each transition is judged by
  // the other side's level sampled at the edge where it happened. A reset of
  // the other domain breaks the handshake on purpose, so checks pause then.
  logic control_req_before = 1'b0;
  logic control_ack_before = 1'b0;
  logic status_req_before = 1'b0;
  logic status_ack_before = 1'b0;
  logic control_ack_at_ring = 1'b0;
  logic status_req_at_ring = 1'b0;
  logic control_req_at_core = 1'b0;
  logic status_ack_at_core = 1'b0;
  int   core_quiet = 0;

  always @(posedge ring_clk) begin
    if (ring_quiet > 3 && core_quiet > 40) begin
      if (control_req && !control_req_before && control_ack_at_ring) begin
        fail("control request raised while the acknowledge is high");
      end
      if (!control_req && control_req_before && !control_ack_at_ring) begin
        fail("control request dropped before the acknowledge");
      end
      if (status_ack && !status_ack_before && !status_req_at_ring) begin
        fail("status acknowledge raised without a request");
      end
      if (!status_ack && status_ack_before && status_req_at_ring) begin
        fail("status acknowledge dropped while the request is up");
      end
    end
    control_req_before <= control_req;
    status_ack_before <= status_ack;
    control_ack_at_ring <= control_ack;
    status_req_at_ring <= status_req;
  end

  always @(posedge clk) begin
    core_quiet <= rst ? 0 : core_quiet + 1;
    if (core_quiet > 3 && ring_quiet > 10) begin
      if (control_ack && !control_ack_before && !control_req_at_core) begin
        fail("control acknowledge raised without a request");
      end
      if (!control_ack && control_ack_before && control_req_at_core) begin
        fail("control acknowledge dropped while the request is up");
      end
      if (status_req && !status_req_before && status_ack_at_core) begin
        fail("status request raised while the acknowledge is high");
      end
      if (!status_req && status_req_before && !status_ack_at_core) begin
        fail("status request dropped before the acknowledge");
      end
    end
    control_ack_before <= control_ack;
    status_req_before <= status_req;
    control_req_at_core <= control_req;
    status_ack_at_core <= status_ack;
  end

  // A write that lands while a transfer is still in progress.
  int writes_during_transfer = 0;

  always @(posedge ring_clk) begin
    if (dut_ring.write_control && !dut_ring.control_idle) begin
      writes_during_transfer++;
    end
  end

  // SEQUENCE STEPS
  task automatic settle();
    repeat (80) @(posedge ring_clk);
  endtask

  task automatic check_masks_agree(input logic [ENGINES-1:0] expected);
    expect_register("CONTROL", 8'h04, 32'(expected));
    expect_equal("core mask", 32'(engine_mask), 32'(expected));
    expect_equal("core control valid", 32'(control_valid), 32'd1);
  endtask

  // The mask must be the expected one in the very cycle control_valid rises.
  task automatic wait_control_valid(input string name, input logic [ENGINES-1:0] expected);
    int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (control_valid !== 1'b1 && cycles < 4000);
    if (control_valid !== 1'b1) begin
      fail($sformatf("control valid did not rise after %s", name));
    end
    expect_equal($sformatf("core mask when control arrives after %s", name), 32'(engine_mask), 32'(expected));
  endtask

  task automatic random_control_writes(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      logic [2:0] mask;
      mask = 3'($urandom);
      if ($urandom_range(1) == 0) begin
        ring_write_pair(8'h04, 32'($urandom), 32'(mask), 1 + $urandom_range(8));
      end else begin
        ring_write(8'h04, 32'(mask));
      end
      repeat ($urandom_range(12)) @(posedge ring_clk);
      if (round % 10 == 9) begin
        settle();
        check_masks_agree(mask);
      end
    end
  endtask

  // REGISTERS, FRAMES, SNAPSHOTS AND COUNTERS
  // Starts with the core holding the reset mask and ends with 0x3 sent.
  task automatic register_checks();
    expect_register("ID", 8'h00, IDENTIFICATION);
    check_masks_agree(3'b111);
    expect_register("STATUS", 8'h08, 32'h0);
    expect_register("BLOCKS_IN", 8'h0C, 32'h0);
    expect_register("BLOCKS_OUT", 8'h10, 32'h0);
    expect_register("BYTES_OUT", 8'h14, 32'h0);
    expect_register("ERRORS", 8'h18, 32'h0);
    expect_register("address 0x1C", 8'h1C, 32'h0);
    expect_register("address 0x05", 8'h05, 32'h0);
    expect_register("address 0xFF", 8'hFF, 32'h0);

    // writes, including to read-only and unused addresses
    ring_write(8'h04, 32'hFFFF_FFF5);
    settle();
    check_masks_agree(3'b101);
    ring_write(8'h00, 32'h1234_5678);
    ring_write(8'h08, 32'hFFFF_FFFF);
    ring_write(8'h0C, 32'hFFFF_FFFF);
    ring_write(8'h1C, 32'hFFFF_FFFF);
    expect_register("ID after write", 8'h00, IDENTIFICATION);
    expect_register("BLOCKS_IN after write", 8'h0C, 32'h0);
    expect_register("address 0x1C after write", 8'h1C, 32'h0);
    check_masks_agree(3'b101);

    // status and counters from the core side
    engine_busy <= 3'b110;
    core_events(500, 4'b0101);
    settle();
    expect_register("STATUS busy", 8'h08, 32'h6);
    expect_register("BLOCKS_IN", 8'h0C, 32'(blocks_in_count));
    expect_register("BLOCKS_OUT", 8'h10, 32'(blocks_out_count));
    expect_register("BYTES_OUT", 8'h14, 32'(bytes_out_count));
    expect_register("ERRORS", 8'h18, 32'h05);
    core_events(300, 4'b1010);
    engine_busy <= 3'b001;
    settle();
    expect_register("STATUS busy", 8'h08, 32'h1);
    expect_register("BYTES_OUT", 8'h14, 32'(bytes_out_count));
    expect_register("ERRORS", 8'h18, 32'h0F);

    // ERRORS clears only the bits written as ones
    ring_write(8'h18, 32'h0000_0006);
    expect_register("ERRORS after clear", 8'h18, 32'h09);
    ring_write(8'h18, 32'h0000_0009);

    // single-cycle error events, some in the very cycle of a snapshot
    for (int trial = 0; trial < 24; trial++) begin
      logic [3:0] event_bits = 4'(1 << (trial % 4));
      if (trial % 2 == 0) begin
        @(negedge clk iff (!status_req && !dut_core.status_ack_sync));
      end else begin
        repeat ($urandom_range(40)) @(negedge clk);
      end
      error_events = event_bits;
      @(negedge clk);
      error_events = '0;
      repeat (20) @(posedge ring_clk);
      expect_register("ERRORS after one event", 8'h18, 32'(event_bits));
      ring_write(8'h18, 32'(event_bits));
    end
    expect_register("ERRORS after the events", 8'h18, 32'h0);

    // forwarding: hops counted down, nothing executed
    ring_access(2'b01, 6'd5, 8'h04, 32'h0000_0002, 6);
    expect_equal("forwarded write header", 32'(reply[0]), {24'd0, 2'b01, 6'd4});
    expect_equal("forwarded write data", {reply[2], reply[3], reply[4], reply[5]}, 32'h2);
    ring_access(2'b10, 6'd1, 8'h00, 32'h0BAD_F00D, 6);
    expect_equal("forwarded read header", 32'(reply[0]), {24'd0, 2'b10, 6'd0});
    expect_equal("forwarded read data", {reply[2], reply[3], reply[4], reply[5]}, 32'h0BAD_F00D);
    ring_access(2'b11, 6'd0, 8'h04, 32'h0000_0002, 6);
    expect_equal("done header", 32'(reply[0]), 32'hC0);
    ring_access(2'b00, 6'd0, 8'h04, 32'h0000_0002, 6);
    expect_equal("idle header", 32'(reply[0]), 32'h00);
    settle();
    check_masks_agree(3'b101);

    // frames of the wrong length: forwarded, not executed, error bit 4
    ring_access(2'b01, 6'd0, 8'h04, 32'h0000_0003, 5);
    ring_access(2'b01, 6'd0, 8'h04, 32'h0000_0003, 7);
    expect_equal("long write header", 32'(reply[0]), 32'hC0);
    expect_equal("long write byte 6", 32'(reply[6]), 32'(8'(6 * 17)));
    ring_access(2'b10, 6'd0, 8'h00, 32'h0000_0000, 8);
    expect_equal("long read data", {reply[2], reply[3], reply[4], reply[5]}, IDENTIFICATION);
    expect_equal("long read byte 7", 32'(reply[7]), 32'(8'(7 * 17)));
    ring_access(2'b10, 6'd0, 8'h00, 32'h0000_0000, 1);
    settle();
    check_masks_agree(3'b101);
    expect_register("ERRORS after bad frames", 8'h18, 32'h10);
    ring_write(8'h18, 32'hFFFF_FFFF);
    expect_register("ERRORS cleared", 8'h18, 32'h0);

    // a second write to CONTROL while the first is still crossing
    ring_write_pair(8'h04, 32'h0, 32'h3, 1);
    settle();
    check_masks_agree(3'b011);
    expect_register("STATUS settled", 8'h08, 32'h1);

    // STATUS[9] stays up while a newer value waits behind a finished request
    ring_write(8'h04, 32'h5);
    @(negedge ring_clk iff (!control_req && control_ack));
    core_clock_on = 1'b0;
    ring_write(8'h04, 32'h6);
    expect_register("STATUS with the core clock stopped", 8'h08, 32'h201);
    core_clock_on = 1'b1;
    settle();
    check_masks_agree(3'b110);
    ring_write(8'h04, 32'h3);
    settle();
  endtask

  // END OF RUN
  task automatic finish_run(input string name, input logic [31:0] expected_errors);
    expect_register("ERRORS at the end", 8'h18, expected_errors);
    if (writes_during_transfer == 0) begin
      fail("no write to CONTROL landed during a transfer");
    end

    foreach (case_order[index]) begin
      if (case_errors[case_order[index]] != 0) begin
        $display("FAIL case %s: %0d errors", case_order[index], case_errors[case_order[index]]);
      end
    end
    $display("%s: %0d checks", name, checks);
    if (errors != 0) begin
      $fatal(1, "%s: %0d errors", name, errors);
    end
    $display("UNIT PASS %s", name);
    $finish;
  endtask
