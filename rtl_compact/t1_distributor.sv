// Input framing and round-robin dealing of code-blocks to the engines.
module t1_distributor #(
  parameter int ENGINES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    rst_early,

  // CONTROL
  input  logic                    control_valid,
  input  logic [ENGINES-1:0]      engine_mask,

  // COEFFICIENT STREAM
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [63:0]             in_data,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [1:0]              in_band,

  // ENGINE BUS
  output logic [ENGINES-1:0]      eng_valid,
  input  logic [ENGINES-1:0]      eng_ready,
  output logic [63:0]             eng_data,
  output logic                    eng_first,
  output logic                    eng_last,
  output logic [7:0]              eng_tag,
  output logic [1:0]              eng_band,
  output logic [3:0]              eng_flags,

  // STATUS EVENTS
  output logic                    block_started,
  output logic [3:0]              error_events      // padded, cut, no_last, stray
);

  localparam int FLAG_PADDED = 0;
  localparam int FLAG_CUT = 1;
  localparam int FLAG_NO_LAST = 2;
  localparam int FLAG_STRAY = 3;

  // INPUT SLICE
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_first;
  logic        main_last;
  logic [1:0]  main_band;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic [1:0]  skid_band;

  // FRAMING STATE
  logic        block_open;
  logic        padding;
  logic [7:0]  beat_index;       // beats already sent of the open block
  logic [1:0]  block_engine;
  logic [1:0]  last_engine;      // engine that took the previous block
  logic [7:0]  block_tag;
  logic        block_stray;
  logic        stray_seen;       // beats dropped since the previous block started

  // NEXT ENGINE
  logic [1:0]  next_engine;
  logic        mask_any;

  // The lowest enabled engine above the last one, else the lowest enabled.
  always_comb begin
    next_engine = last_engine;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (engine_mask[engine]) begin
        next_engine = 2'(engine);
      end
    end
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (engine_mask[engine] && 2'(engine) > last_engine) begin
        next_engine = 2'(engine);
      end
    end
  end

  assign mask_any = |engine_mask;

  // FRAMER
  logic        bus_busy;
  logic        bus_taken;
  logic        bus_free;

  assign bus_busy = |eng_valid;
  assign bus_taken = |(eng_valid & eng_ready);
  assign bus_free = ~bus_busy | bus_taken;

  logic        emit;
  logic        emit_zero;
  logic        emit_first;
  logic        emit_last;
  logic [1:0]  emit_engine;
  logic [3:0]  emit_flags;
  logic        pop;
  logic        start;
  logic        cut;
  logic        drop;
  logic        short_end;        // in_last before the 256th beat
  logic        missing_last;     // 256th beat without in_last
  logic        block_end;

  always_comb begin
    emit = 1'b0;
    emit_zero = 1'b0;
    emit_first = 1'b0;
    pop = 1'b0;
    start = 1'b0;
    cut = 1'b0;
    drop = 1'b0;
    short_end = 1'b0;
    missing_last = 1'b0;

    if (padding) begin
      emit = bus_free;
      emit_zero = 1'b1;
    end else if (main_valid && block_open && main_first) begin
      // A cut block is padded from here, one zero beat each time the bus is
      // free, while the first beat of the next block waits in the slice.
      emit = bus_free;
      emit_zero = 1'b1;
      cut = bus_free;
    end else if (main_valid && block_open) begin
      emit = bus_free;
      pop = bus_free;
      short_end = bus_free && main_last && beat_index != 8'd255;
      missing_last = bus_free && !main_last && beat_index == 8'd255;
    end else if (main_valid && main_first) begin
      emit = bus_free && mask_any;
      emit_first = 1'b1;
      pop = emit;
      start = emit;
      short_end = emit && main_last;
    end else if (main_valid) begin
      pop = 1'b1;
      drop = 1'b1;
    end
  end

  assign emit_last = !emit_first && beat_index == 8'd255;
  assign block_end = emit && emit_last;
  assign emit_engine = start ? next_engine : block_engine;

  always_comb begin
    emit_flags = '0;
    emit_flags[FLAG_PADDED] = padding || cut;
    emit_flags[FLAG_CUT] = cut;
    emit_flags[FLAG_NO_LAST] = missing_last;
    emit_flags[FLAG_STRAY] = block_stray;
  end

  // FRAMING REGISTERS
  logic block_open_next;
  logic padding_next;

  always_comb begin
    block_open_next = block_open;
    padding_next = padding;

    if (start) begin
      block_open_next = 1'b1;
    end

    if (short_end) begin
      padding_next = 1'b1;
    end

    if (block_end) begin
      block_open_next = 1'b0;
      padding_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      padding <= 1'b0;
      beat_index <= '0;
      block_engine <= '0;
      last_engine <= 2'(ENGINES - 1);
      block_tag <= '0;
      block_stray <= 1'b0;
      stray_seen <= 1'b0;
    end else begin
      block_open <= block_open_next;
      padding <= padding_next;

      if (emit) begin
        beat_index <= emit_first ? 8'd1 : beat_index + 8'd1;
      end

      if (start) begin
        block_engine <= next_engine;
        last_engine <= next_engine;
        block_stray <= stray_seen;
      end

      if (block_end) begin
        block_tag <= block_tag + 8'd1;
      end

      if (start) begin
        stray_seen <= 1'b0;
      end else if (drop) begin
        stray_seen <= 1'b1;
      end
    end
  end

  // INPUT SLICE REGISTERS
  logic accept;
  logic main_load;
  logic main_valid_next;
  logic main_first_next;
  logic main_last_next;
  logic skid_valid_next;

  assign accept = in_valid && in_ready;
  assign main_load = pop || !main_valid;

  always_comb begin
    main_valid_next = main_valid;
    main_first_next = main_first;
    main_last_next = main_last;
    skid_valid_next = skid_valid;

    if (main_load && skid_valid) begin
      main_valid_next = 1'b1;
      main_first_next = skid_first;
      main_last_next = skid_last;
      skid_valid_next = 1'b0;
    end else if (main_load) begin
      main_valid_next = accept;
      main_first_next = in_first;
      main_last_next = in_last;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && skid_valid) begin
      main_data <= skid_data;
      main_first <= skid_first;
      main_last <= skid_last;
      main_band <= skid_band;
    end else if (main_load) begin
      main_data <= in_data;
      main_first <= in_first;
      main_last <= in_last;
      main_band <= in_band;
    end
  end

  // The skid enable has in_valid in it. The port arrives at 5.3 ns, which
  // leaves the gate's latch most of the cycle, so no coarser enable is needed.
  logic        skid_enable;
  logic        skid_clk;
  logic [67:0] skid_next;    // ungated load, checked only

  assign skid_enable = !main_load && accept;
  assign skid_next = !main_load && accept ? {in_data, in_first, in_last, in_band}
                                          : {skid_data, skid_first, skid_last, skid_band};

  t1_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_first <= in_first;
    skid_last <= in_last;
    skid_band <= in_band;
  end

  a_skid_gate: assert property (@(posedge clk) !skid_enable && !scan_en
                                |-> skid_next === {skid_data, skid_first, skid_last, skid_band})
    else $error("distributor skid register changed behind its closed gate");

  // READY
  // in_ready drops on rst_early, one cycle before the synchronized reset
  // clears the slice, so that no beat is taken into a register being cleared.
  // A held first beat also keeps it low, so that a cut block is padded with
  // the source stalled. So does a beat of the open block that waits in the
  // main register and ends the block, from the cycle after it is taken: one
  // with in_last before the 256th beat, whose zero beats follow, and the
  // 256th beat while no engine is enabled, after which no block can start.
  logic       ready_next;
  logic [7:0] beat_index_next;
  logic       ending_beat_next;

  assign beat_index_next = emit ? (emit_first ? 8'd1 : beat_index + 8'd1) : beat_index;
  assign ending_beat_next = main_valid_next && !main_first_next && block_open_next
                         && (beat_index_next == 8'd255 ? !mask_any : main_last_next);

  assign ready_next = !rst_early
                   && control_valid
                   && !skid_valid_next
                   && !(main_valid_next && main_first_next)
                   && !ending_beat_next
                   && !padding_next
                   && (mask_any || block_open_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // ENGINE BUS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_valid <= '0;
      eng_first <= 1'b0;
      eng_last <= 1'b0;
    end else if (emit) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        eng_valid[engine] <= emit_engine == 2'(engine);
      end
      eng_first <= emit_first;
      eng_last <= emit_last;
    end else if (bus_taken) begin
      eng_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      eng_band <= main_band;
    end
  end

  // engine bus gate
  logic        bus_enable;
  logic        bus_clk;
  logic [75:0] bus_next;    // ungated load, checked only

  assign bus_enable = emit;
  assign bus_next = emit ? {emit_zero ? 64'd0 : main_data, block_tag, emit_flags}
                         : {eng_data, eng_tag, eng_flags};

  t1_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_enable),
    .test_enable(scan_en),
    .gclk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    eng_data <= emit_zero ? 64'd0 : main_data;
    eng_tag <= block_tag;
    eng_flags <= emit_flags;
  end

  a_bus_gate: assert property (@(posedge clk) !bus_enable && !scan_en
                               |-> bus_next === {eng_data, eng_tag, eng_flags})
    else $error("engine bus data changed behind its closed gate");

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      block_started <= 1'b0;
      error_events <= '0;
    end else begin
      block_started <= start;
      error_events[FLAG_PADDED] <= short_end || cut;
      error_events[FLAG_CUT] <= cut;
      error_events[FLAG_NO_LAST] <= missing_last;
      error_events[FLAG_STRAY] <= drop;
    end
  end

endmodule
