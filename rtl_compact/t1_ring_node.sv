// Register ring node: packet forwarding, register file and the ring side of both crossings.
module t1_ring_node #(
  parameter int ENGINES = 3
) (
  input  logic                ring_clk,
  input  logic                ring_rst,

  // RING
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_frame,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_frame,

  // CONTROL CROSSING
  output logic                control_req,
  output logic [ENGINES-1:0]  control_mask,     // held while control_req is high
  output logic                control_first,    // held with control_mask: the first block's mask
  input  logic                control_ack,      // core domain
  input  logic                control_valid,    // core domain
  input  logic                core_ready,       // core domain

  // STATUS CROSSING
  input  logic                status_req,       // core domain
  input  logic [ENGINES-1:0]  status_busy,      // held while status_req is high
  input  logic [31:0]         status_blocks_in,
  input  logic [31:0]         status_blocks_out,
  input  logic [31:0]         status_bytes_out,
  input  logic [3:0]          status_errors,
  output logic                status_ack
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCKS_IN = 8'h0C;
  localparam logic [7:0] ADDRESS_BLOCKS_OUT = 8'h10;
  localparam logic [7:0] ADDRESS_BYTES_OUT = 8'h14;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h18;

  localparam logic [3:0] REVISION = 4'd2;
  localparam logic [31:0] IDENTIFICATION = {20'h4D543, REVISION, 8'(ENGINES)};

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_DONE = 2'b11;

  // SYNCHRONIZERS
  logic control_ack_sync;
  logic control_valid_sync;
  logic core_ready_sync;
  logic status_req_sync;

  t1_sync u_control_ack_sync (
    .clk(ring_clk),
    .d(control_ack),
    .q(control_ack_sync)
  );

  t1_sync u_control_valid_sync (
    .clk(ring_clk),
    .d(control_valid),
    .q(control_valid_sync)
  );

  t1_sync u_core_ready_sync (
    .clk(ring_clk),
    .d(core_ready),
    .q(core_ready_sync)
  );

  t1_sync u_status_req_sync (
    .clk(ring_clk),
    .d(status_req),
    .q(status_req_sync)
  );

  // REGISTERS
  logic [ENGINES-1:0] control_value;
  logic               control_pending;  // a newer CONTROL value waits to be sent
  logic               first_mask_open;  // the first block's mask is not yet fixed
  logic [ENGINES-1:0] engine_busy;
  logic [31:0]        blocks_in;
  logic [31:0]        blocks_out;
  logic [31:0]        bytes_out;
  logic [4:0]         errors;

  // INPUT STAGE
  logic [7:0] byte_data;
  logic       byte_frame;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_frame <= 1'b0;
    end else begin
      byte_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    byte_data <= ring_in_data;
  end

  // PACKET DECODE
  logic [2:0] byte_count;       // framed bytes passed, saturating at 7
  logic       frame_read;
  logic       frame_write;
  logic [7:0] frame_address;
  logic [31:0] frame_word;      // read value going out, or write data coming in

  logic [1:0] header_op;
  logic [5:0] header_hops;
  logic       header_request;
  logic       at_header;
  logic       at_address;
  logic       at_data;
  logic       frame_end;
  logic       frame_complete;
  logic       frame_error;

  assign header_op = byte_data[7:6];
  assign header_hops = byte_data[5:0];
  assign header_request = header_op == OP_WRITE || header_op == OP_READ;
  assign at_header = byte_frame && byte_count == 3'd0;
  assign at_address = byte_frame && byte_count == 3'd1;
  assign at_data = byte_frame && byte_count >= 3'd2 && byte_count <= 3'd5;
  assign frame_end = !byte_frame && byte_count != 3'd0;
  assign frame_complete = frame_end && byte_count == 3'd6;
  assign frame_error = frame_end && byte_count != 3'd6;

  // REGISTER READ
  logic [31:0] read_value;

  always_comb begin
    case (byte_data)
      ADDRESS_ID:         read_value = IDENTIFICATION;
      ADDRESS_CONTROL:    read_value = 32'(control_value);
      ADDRESS_STATUS:     read_value = {22'd0, control_req || control_pending, first_mask_open && !control_valid_sync, 5'd0, 3'(engine_busy)};
      ADDRESS_BLOCKS_IN:  read_value = blocks_in;
      ADDRESS_BLOCKS_OUT: read_value = blocks_out;
      ADDRESS_BYTES_OUT:  read_value = bytes_out;
      ADDRESS_ERRORS:     read_value = {27'd0, errors};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_count <= '0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      if (!byte_frame) begin
        byte_count <= '0;
      end else if (byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end

      if (at_header) begin
        frame_read <= header_op == OP_READ && header_hops == 6'd0;
        frame_write <= header_op == OP_WRITE && header_hops == 6'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (at_address) begin
      frame_address <= byte_data;
      frame_word <= read_value;
    end else if (at_data) begin
      frame_word <= {frame_word[23:0], byte_data};
    end
  end

  // OUTPUT STAGE
  logic [7:0] forward_data;

  always_comb begin
    forward_data = byte_data;
    if (at_header && header_request && header_hops != 6'd0) begin
      forward_data = {header_op, header_hops - 6'd1};
    end else if (at_header && header_request) begin
      forward_data = {OP_DONE, header_hops};
    end else if (at_data && frame_read) begin
      forward_data = frame_word[31:24];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= byte_frame;
      ring_out_data <= forward_data;
    end
  end

  // REGISTER WRITE
  logic write_control;
  logic write_errors;

  assign write_control = frame_complete && frame_write && frame_address == ADDRESS_CONTROL;
  assign write_errors = frame_complete && frame_write && frame_address == ADDRESS_ERRORS;

  // CONTROL TRANSFER
  // The held mask is loaded only while the request is low, and the core
  // takes it only while the request is high, so it never changes under the
  // core's capture. A write during a transfer is sent again afterwards.
  logic               control_idle;
  logic               control_fix;
  logic               control_start;
  logic [ENGINES-1:0] control_next;

  assign control_idle = !control_req && !control_ack_sync;
  assign control_fix = control_idle && first_mask_open && core_ready_sync;
  assign control_start = control_fix || (control_idle && control_pending);
  assign control_next = write_control ? frame_word[ENGINES-1:0] : control_value;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_value <= '1;
      control_pending <= 1'b1;
      control_req <= 1'b0;
    end else begin
      if (write_control) begin
        control_value <= frame_word[ENGINES-1:0];
      end

      control_pending <= (write_control || control_pending) && !control_start;

      if (control_start) begin
        control_req <= 1'b1;
      end else if (control_ack_sync) begin
        control_req <= 1'b0;
      end
    end
  end

  // FIXING EDGE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      first_mask_open <= 1'b1;
    end else if (!core_ready_sync) begin
      first_mask_open <= 1'b1;
    end else if (control_fix) begin
      first_mask_open <= 1'b0;
    end
  end

  // Not reset: a ring reset must not move the mask under a capture still in flight.
  always_ff @(posedge ring_clk) begin
    if (control_start) begin
      control_mask <= control_next;
      control_first <= control_fix;
    end
  end

  // STATUS TRANSFER
  logic status_capture;

  assign status_capture = status_req_sync && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
      engine_busy <= '0;
      blocks_in <= '0;
      blocks_out <= '0;
      bytes_out <= '0;
    end else begin
      status_ack <= status_req_sync;

      if (status_capture) begin
        engine_busy <= status_busy;
        blocks_in <= status_blocks_in;
        blocks_out <= status_blocks_out;
        bytes_out <= status_bytes_out;
      end
    end
  end

  // STICKY ERRORS
  logic [4:0] error_set;

  assign error_set = {frame_error, status_capture ? status_errors : 4'd0};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      errors <= '0;
    end else if (write_errors) begin
      errors <= (errors & ~frame_word[4:0]) | error_set;
    end else begin
      errors <= errors | error_set;
    end
  end

endmodule
