// Register ring master and monitor for the tile testbench.
`timescale 1ns/1ps

module millau_t1_ring_master (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam int LATENCY = 2;
  localparam int SLOTS = 16;
  localparam int CAPTURES = 64;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_DONE = 2'b11;

  // one byte slot, in and out
  typedef struct packed {
    logic        frame;
    logic [7:0]  data;
    logic        check_frame;
    logic        check_data;
    logic        dropped;
    logic [7:0]  expect_data;
    logic        capture;
    logic [1:0]  capture_byte;
    logic        closes;
    logic [15:0] transaction;
  } slot_t;

  slot_t transmit_queue[$];
  slot_t pending[SLOTS];
  logic [31:0] captured[CAPTURES];

  int errors = 0;
  int slot = 0;
  int issued = 0;
  int completed = 0;
  int reset_cycles_left = 12;
  int reset_slots = 0;
  int seed = 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL ring at %0t: %s", $realtime, message);
  endfunction

  function automatic slot_t idle_slot();
    slot_t entry;
    entry = '0;
    entry.data = 8'($random(seed));
    entry.check_frame = 1'b1;
    return entry;
  endfunction

  // TRANSMIT AND COMPARE
  initial begin
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    for (int i = 0; i < SLOTS; i++) begin
      pending[i] = '0;
    end
  end

  always @(negedge ring_clk) begin : drive
    slot_t next;
    slot_t due;

    if (reset_cycles_left > 0) begin
      ring_rst_n = 1'b0;
      reset_cycles_left--;
      reset_slots++;
    end else begin
      ring_rst_n = 1'b1;
      reset_slots = 0;
    end

    // outputs low from the fourth reset edge
    if (reset_slots > 4 && ring_out_frame !== 1'b0) begin
      fail($sformatf("ring_out_frame %b during ring reset", ring_out_frame));
    end

    // output against the byte LATENCY slots ago
    due = pending[slot % SLOTS];
    if (due.check_frame && ring_out_frame !== (due.frame && !due.dropped)) begin
      fail($sformatf("ring_out_frame %b, expected %b", ring_out_frame, due.frame && !due.dropped));
    end
    if (due.dropped) begin
      due.frame = 1'b0;
    end
    if (due.frame && due.check_data && ring_out_data !== due.expect_data) begin
      fail($sformatf("ring_out_data %02h, expected %02h (transaction %0d)",
                     ring_out_data, due.expect_data, due.transaction));
    end
    if (due.frame && due.capture) begin
      captured[due.transaction % CAPTURES][8 * (3 - due.capture_byte) +: 8] = ring_out_data;
    end
    if (due.closes) begin
      completed = int'(due.transaction);
    end

    // next byte
    if (!ring_rst_n) begin
      next = idle_slot();
      next.check_frame = 1'b0;
      pending[(slot + 1) % SLOTS].check_frame = 1'b0;
      pending[(slot + 1) % SLOTS].check_data = 1'b0;
    end else if (transmit_queue.size() > 0) begin
      next = transmit_queue.pop_front();
    end else begin
      next = idle_slot();
    end
    ring_in_frame = next.frame;
    ring_in_data = next.data;
    pending[(slot + LATENCY) % SLOTS] = next;
    slot++;
  end

  // FRAME BUILDING
  function automatic slot_t frame_byte(input logic [7:0] data, input logic [7:0] expect_data,
                                       input logic check_data, input int transaction);
    slot_t entry;
    entry = '0;
    entry.frame = 1'b1;
    entry.data = data;
    entry.check_frame = 1'b1;
    entry.check_data = check_data;
    entry.expect_data = expect_data;
    entry.transaction = 16'(transaction);
    return entry;
  endfunction

  task automatic queue_gap(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      transmit_queue.push_back(idle_slot());
    end
  endtask

  // one packet and its expected echo
  task automatic queue_packet(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address,
                              input logic [31:0] data, input int gap, output int transaction);
    logic [7:0] header;
    logic [7:0] header_out;
    logic executed;
    slot_t entry;

    issued++;
    transaction = issued;
    header = {op, hops};
    executed = (op == OP_WRITE || op == OP_READ) && hops == 6'd0;
    if (executed) begin
      header_out = {OP_DONE, 6'd0};
    end else if (op == OP_WRITE || op == OP_READ) begin
      header_out = {op, hops - 6'd1};
    end else begin
      header_out = header;
    end

    transmit_queue.push_back(frame_byte(header, header_out, 1'b1, transaction));
    transmit_queue.push_back(frame_byte(address, address, 1'b1, transaction));
    for (int i = 0; i < 4; i++) begin
      entry = frame_byte(data[8 * (3 - i) +: 8], data[8 * (3 - i) +: 8], 1'b1, transaction);
      if (op == OP_READ && executed) begin
        entry.check_data = 1'b0;
      end
      entry.capture = 1'b1;
      entry.capture_byte = 2'(i);
      entry.closes = (i == 3);
      transmit_queue.push_back(entry);
    end
    queue_gap(gap);
  endtask

  // frame of the wrong length
  task automatic queue_bad_frame(input logic [1:0] op, input logic [7:0] address, input int length,
                                 output int transaction);
    slot_t entry;
    logic [7:0] data;

    issued++;
    transaction = issued;
    for (int i = 0; i < length; i++) begin
      data = i == 0 ? {op, 6'd0} : i == 1 ? address : 8'(8'h58 + i);
      entry = frame_byte(data, data, i != 0, transaction);
      entry.closes = (i == length - 1);
      transmit_queue.push_back(entry);
    end
    queue_gap(1);
  endtask

  // Bytes that arrive before the node leaves reset vanish, and the rest of the
  // packet travels on as a frame of its own.
  task automatic queue_cut_packet(input logic [7:0] address, input logic [31:0] data, input int dropped,
                                  output int transaction);
    slot_t entry;
    logic [7:0] bytes[6];

    issued++;
    transaction = issued;
    bytes = '{{OP_READ, 6'd0}, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) begin
      entry = frame_byte(bytes[i], bytes[i], 1'b1, transaction);
      entry.dropped = (i < dropped);
      entry.closes = (i == 5);
      transmit_queue.push_back(entry);
    end
    queue_gap(1);
  endtask

  task automatic wait_for(input int transaction, output logic [31:0] value);
    while (completed < transaction) begin
      @(negedge ring_clk);
    end
    value = captured[transaction % CAPTURES];
  endtask

  // ACCESSES
  task automatic access(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] value);
    int transaction;

    queue_packet(op, hops, address, data, 1, transaction);
    wait_for(transaction, value);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    access(OP_READ, 6'd0, address, 32'h0000_0000, value);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;

    access(OP_WRITE, 6'd0, address, data, ignored);
  endtask

  // RESET
  // Packets queued while ring_rst_n is low go out from the release on, the first
  // header together with the release itself.
  task automatic start_reset(input int cycles);
    reset_cycles_left = cycles;
  endtask

  task automatic wait_reset_released();
    while (reset_cycles_left > 0 || !ring_rst_n) begin
      @(negedge ring_clk);
    end
  endtask

endmodule
