// Round-robin merge of the engines' codeword beats onto the output stream.
module t1_merger #(
  parameter int ENGINES = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // ENGINE OUTPUTS
  input  logic [ENGINES-1:0]          eng_valid,
  output logic [ENGINES-1:0]          eng_ready,
  input  logic [ENGINES-1:0][31:0]    eng_data,
  input  logic [ENGINES-1:0][3:0]     eng_keep,
  input  logic [ENGINES-1:0]          eng_first,
  input  logic [ENGINES-1:0]          eng_last,
  input  logic [ENGINES-1:0]          eng_pass_valid,
  input  logic [ENGINES-1:0][15:0]    eng_pass_length,
  input  logic [ENGINES-1:0][7:0]     eng_tag,

  // CODEWORD STREAM
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [31:0]                 out_data,
  output logic [3:0]                  out_keep,
  output logic [7:0]                  out_tag,
  output logic                        out_first,
  output logic                        out_last,
  output logic                        out_pass_valid,
  output logic [15:0]                 out_pass_length,

  // STATUS EVENTS
  output logic                        trailer_sent,
  output logic [2:0]                  bytes_sent
);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic [7:0]  tag;
    logic        first;
    logic        last;
    logic        pass_valid;
    logic [15:0] pass_length;
  } beat_t;

  // INPUT REGISTERS
  // Each engine's beat lands in a register of its own, and eng_ready is
  // registered, so the long wires from the engines end in flops.
  logic [ENGINES-1:0] hold_valid;
  beat_t [ENGINES-1:0]  hold_beat;
  logic [ENGINES-1:0] capture;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] hold_valid_next;

  assign capture = eng_valid & eng_ready;
  assign hold_valid_next = capture | (hold_valid & ~grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
      eng_ready <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      eng_ready <= ~hold_valid_next;
    end
  end

  // capture comes from the engines' o_valid flops and the eng_ready flops.
  logic [ENGINES-1:0] hold_enable;
  logic [ENGINES-1:0] hold_clk;
  beat_t              engine_beat [ENGINES];
  beat_t              hold_next [ENGINES];    // ungated load, checked only

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_hold
    assign engine_beat[engine] = '{data: eng_data[engine], keep: eng_keep[engine],
                                   tag: eng_tag[engine], first: eng_first[engine],
                                   last: eng_last[engine], pass_valid: eng_pass_valid[engine],
                                   pass_length: eng_pass_length[engine]};
    assign hold_enable[engine] = capture[engine];
    assign hold_next[engine] = eng_valid[engine] && eng_ready[engine] ? engine_beat[engine]
                                                                      : hold_beat[engine];

    t1_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_enable[engine]),
      .test_enable(scan_en),
      .gclk(hold_clk[engine])
    );

    always_ff @(posedge hold_clk[engine]) begin
      hold_beat[engine] <= engine_beat[engine];
    end

    a_hold_gate: assert property (@(posedge clk) !hold_enable[engine] && !scan_en
                                  |-> hold_next[engine] === hold_beat[engine])
      else $error("hold_beat %0d changed behind its closed gate", engine);
  end

  // ROUND ROBIN
  logic       push_allowed;
  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic       push;
  beat_t      push_beat;

  // The lowest waiting engine above the last grant, else the lowest waiting.
  always_comb begin
    grant_index = last_grant;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (hold_valid[engine]) begin
        grant_index = 2'(engine);
      end
    end
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (hold_valid[engine] && 2'(engine) > last_grant) begin
        grant_index = 2'(engine);
      end
    end
  end

  assign push = push_allowed && |hold_valid;

  always_comb begin
    push_beat = hold_beat[0];
    for (int engine = 0; engine < ENGINES; engine++) begin
      grant[engine] = push && grant_index == 2'(engine);
      if (grant_index == 2'(engine)) begin
        push_beat = hold_beat[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 2'(ENGINES - 1);
    end else if (push) begin
      last_grant <= grant_index;
    end
  end

  // OUTPUT SLICE
  logic  skid_valid;
  beat_t skid_beat;
  logic  out_load;

  assign push_allowed = !skid_valid;
  assign out_load = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid gate opens on every push, because out_load comes from the out_ready
  // port late in the cycle. out_load then picks the load or the hold at the flops.
  logic  skid_enable;
  logic  skid_clk;
  beat_t skid_next;    // ungated load, checked only

  assign skid_enable = push;
  assign skid_next = !out_load && push ? push_beat : skid_beat;

  t1_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!out_load) begin
      skid_beat <= push_beat;
    end
  end

  a_skid_gate: assert property (@(posedge clk) !skid_enable && !scan_en |-> skid_next === skid_beat)
    else $error("skid_beat changed behind its closed gate");

  always_ff @(posedge clk) begin
    if (rst) begin
      out_keep <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_pass_valid <= 1'b0;
    end else if (out_load && skid_valid) begin
      out_keep <= skid_beat.keep;
      out_first <= skid_beat.first;
      out_last <= skid_beat.last;
      out_pass_valid <= skid_beat.pass_valid;
    end else if (out_load && push) begin
      out_keep <= push_beat.keep;
      out_first <= push_beat.first;
      out_last <= push_beat.last;
      out_pass_valid <= push_beat.pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && skid_valid) begin
      out_data <= skid_beat.data;
      out_tag <= skid_beat.tag;
      out_pass_length <= skid_beat.pass_length;
    end else if (out_load && push) begin
      out_data <= push_beat.data;
      out_tag <= push_beat.tag;
      out_pass_length <= push_beat.pass_length;
    end
  end

  // STATUS EVENTS
  // Counted one cycle after the handshake, to keep out_ready off the counters.
  logic taken;

  assign taken = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_sent <= 1'b0;
      bytes_sent <= '0;
    end else begin
      trailer_sent <= taken && out_last;
      bytes_sent <= taken ? 3'(out_keep[3]) + 3'(out_keep[2]) + 3'(out_keep[1]) + 3'(out_keep[0]) : 3'd0;
    end
  end

endmodule
