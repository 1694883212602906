// Block loader that turns stripe columns into plane words of a free data buffer.
module t1_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // STRIPE COLUMNS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [7:0]  in_tag,
  input  logic [1:0]  in_band,
  input  logic [3:0]  in_flags,

  // DATA BUFFER WRITE PORT
  input  logic [1:0]  buffer_busy,     // held by the coder or by the spill
  output logic        wr_en,
  output logic        wr_buffer,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  // BLOCK DESCRIPTOR
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        desc_buffer,
  output logic [3:0]  desc_planes,
  output logic [1:0]  desc_band,
  output logic [7:0]  desc_tag,
  output logic [3:0]  desc_flags
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    WRITE,
    HANDOFF
  } phase_t;

  phase_t      phase;
  logic        buffer_q;
  logic        ready_q;
  logic        accept;
  logic [7:0]  beat;               // next beat of the block, {stripe, column}
  logic [4:0]  group_q;            // {stripe, column group} being written
  logic [3:0]  plane_index;
  logic [14:0] magnitude_or;
  logic [7:0]  tag_q;
  logic [1:0]  band_q;
  logic [3:0]  flags_q;
  logic [1:0]  buffer_free;
  logic        claim;
  logic [3:0]  planes;

  assign in_ready = ready_q;
  assign accept = in_valid & ready_q;

  // BUFFER CLAIM
  assign buffer_free[0] = ~buffer_busy[0] & ~(desc_valid & ~desc_buffer);
  assign buffer_free[1] = ~buffer_busy[1] & ~(desc_valid & desc_buffer);
  assign claim = (phase == IDLE) & (|buffer_free);

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      ready_q <= 1'b0;
      beat <= 8'd0;
      plane_index <= 4'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (claim) begin
            phase <= COLLECT;
            ready_q <= 1'b1;
          end
        end
        COLLECT: begin
          if (accept) begin
            beat <= beat + 8'd1;
            if (beat[2:0] == 3'd7) begin
              phase <= WRITE;
              ready_q <= 1'b0;
            end
          end
        end
        WRITE: begin
          plane_index <= plane_index + 4'd1;
          if (plane_index == 4'd15) begin
            if (beat == 8'd0) begin
              phase <= HANDOFF;
            end else begin
              phase <= COLLECT;
              ready_q <= 1'b1;
            end
          end
        end
        default: begin
          if (!desc_valid)
            phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_q <= 1'b0;
      group_q <= 5'd0;
    end else begin
      if (claim)
        buffer_q <= ~buffer_free[0];
      if (accept && beat[2:0] == 3'd7)
        group_q <= beat[7:3];
    end
  end

  // BLOCK FIELDS
  always_ff @(posedge clk) begin
    if (claim)
      magnitude_or <= 15'd0;
    else if (accept)
      magnitude_or <= magnitude_or | in_data[62:48] | in_data[46:32] | in_data[30:16] | in_data[14:0];

    if (accept && in_first) begin
      tag_q <= in_tag;
      band_q <= in_band;
    end

    if (accept && in_last)
      flags_q <= in_flags;
  end

  always_comb begin
    planes = 4'd0;
    for (int q = 0; q < 15; q++) begin
      if (magnitude_or[q])
        planes = 4'(q + 1);
    end
  end

  // TRANSPOSE BUFFER
  logic        transpose_clk;
  logic [63:0] columns [8];

  t1_clock_gate u_transpose_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gclk(transpose_clk)
  );

  always_ff @(posedge transpose_clk) begin
    columns[7] <= in_data;
    for (int k = 0; k < 7; k++)
      columns[k] <= columns[k+1];
  end

  // PLANE WORDS
  // Plane index 0 holds the signs and index q holds magnitude bit q-1.
  logic [3:0] sample_bit;

  assign sample_bit = plane_index - 4'd1;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 4; r++) begin
        if (plane_index == 4'd0)
          wr_data[4*k+r] = columns[k][16*r+15];
        else
          wr_data[4*k+r] = columns[k][16*r + 32'(sample_bit)];
      end
    end
  end

  assign wr_en = (phase == WRITE);
  assign wr_buffer = buffer_q;
  assign wr_addr = {plane_index, group_q};

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else if (phase == HANDOFF && !desc_valid) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == HANDOFF && !desc_valid) begin
      desc_buffer <= buffer_q;
      desc_planes <= planes;
      desc_band <= band_q;
      desc_tag <= tag_q;
      desc_flags <= flags_q;
    end
  end


endmodule
