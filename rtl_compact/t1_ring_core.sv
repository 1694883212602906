// Core side of the register ring: control copy, status counters and snapshots.
module t1_ring_core #(
  parameter int ENGINES = 3
) (
  input  logic                clk,
  input  logic                rst,

  // CONTROL CROSSING
  input  logic                control_req,      // ring domain
  input  logic [ENGINES-1:0]  control_mask,     // ring domain, held while control_req is high
  input  logic                control_first,    // ring domain, held while control_req is high
  output logic                control_ack,
  output logic                control_valid,    // the first block's mask has arrived
  output logic                core_ready,       // out of reset, no request from before it up
  output logic [ENGINES-1:0]  engine_mask,

  // STATUS EVENTS
  input  logic [ENGINES-1:0]  engine_busy,
  input  logic                block_started,
  input  logic                trailer_sent,
  input  logic [2:0]          bytes_sent,
  input  logic [3:0]          error_events,

  // STATUS CROSSING
  output logic                status_req,
  output logic [ENGINES-1:0]  status_busy,
  output logic [31:0]         status_blocks_in,
  output logic [31:0]         status_blocks_out,
  output logic [31:0]         status_bytes_out,
  output logic [3:0]          status_errors,
  input  logic                status_ack        // ring domain
);

  // SYNCHRONIZERS
  logic control_req_sync;
  logic status_ack_sync;

  t1_sync u_control_req_sync (
    .clk(clk),
    .d(control_req),
    .q(control_req_sync)
  );

  t1_sync u_status_ack_sync (
    .clk(clk),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // CONTROL CAPTURE
  // The ring node can still start a marked transfer from its view before the
  // reset until about 170 ns after the reset acts, and its request reaches the
  // synchronizer output up to about 80 ns after the release. The core therefore
  // waits 16 cycles after the release, and then for the request to be low,
  // before it counts itself ready, so such a transfer is taken unready.
  logic       control_capture;
  logic [3:0] ready_wait;      // cycles since the release, saturating

  assign control_capture = control_req_sync && !control_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_ack <= 1'b0;
      control_valid <= 1'b0;
      core_ready <= 1'b0;
      ready_wait <= '0;
      engine_mask <= '1;
    end else begin
      control_ack <= control_req_sync;

      if (ready_wait != 4'hF) begin
        ready_wait <= ready_wait + 4'd1;
      end

      if (ready_wait == 4'hF && !control_req_sync) begin
        core_ready <= 1'b1;
      end

      if (control_capture) begin
        engine_mask <= control_mask;
      end

      if (control_capture && control_first && core_ready) begin
        control_valid <= 1'b1;
      end
    end
  end

  // COUNTERS
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic [31:0] bytes_out;
  logic [3:0]  errors_seen;     // events since the last snapshot

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_in <= '0;
      blocks_out <= '0;
      bytes_out <= '0;
    end else begin
      blocks_in <= blocks_in + 32'(block_started);
      blocks_out <= blocks_out + 32'(trailer_sent);
      bytes_out <= bytes_out + 32'(bytes_sent);
    end
  end

  // SNAPSHOT
  // The core reset clears the request, while the ring node can still capture
  // on the request from before the reset up to two ring_clk cycles after its
  // first stage sampled it. The first snapshot after the release therefore
  // waits, as core_ready does, until the 16-cycle wait has run, which covers a
  // ring_clk of 10 MHz or faster.
  logic snapshot;

  assign snapshot = !status_req && !status_ack_sync && ready_wait == 4'hF;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
      errors_seen <= '0;
    end else begin
      if (snapshot) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end

      errors_seen <= snapshot ? 4'd0 : errors_seen | error_events;
    end
  end

  // Not reset: the ring side may still be capturing when a core reset begins.
  always_ff @(posedge clk) begin
    if (snapshot && !rst) begin
      status_busy <= engine_busy;
      status_blocks_in <= blocks_in;
      status_blocks_out <= blocks_out;
      status_bytes_out <= bytes_out;
      status_errors <= errors_seen | error_events;
    end
  end

endmodule
