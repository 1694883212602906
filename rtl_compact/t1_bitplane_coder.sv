// Bit-plane coder that visits one stripe column a cycle in every pass.
module t1_bitplane_coder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // BLOCK DESCRIPTOR
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        desc_buffer,
  input  logic [3:0]  desc_planes,
  input  logic [1:0]  desc_band,
  output logic        blk_valid,
  input  logic        blk_ready,

  // DATA BUFFER
  output logic        active,          // data_buffer is held for coding
  output logic        data_buffer,
  output logic [4:0]  spill_base,      // lowest dead plane index, 16 for none
  output logic        data_rd_en,
  output logic [8:0]  data_rd_addr,
  input  logic [31:0] data_rd_data,

  // STATE STORE
  output logic        state_wr_en,
  output logic [7:0]  state_wr_addr,
  output logic [17:0] state_wr_data,
  output logic        state_rd_en,
  output logic [7:0]  state_rd_addr,
  input  logic [17:0] state_rd_data,

  // ENTRIES TO THE FIFO
  output logic [11:0] entry_valid,
  output logic [71:0] entry,
  output logic [47:0] entry_place,     // position of each used slot among the used ones
  output logic [3:0]  entry_count,
  output logic [4:0]  entry_claim,     // entry_count plus the most the next column can bring
  input  logic        fifo_ready
);

  localparam logic [1:0] PASS_CP = 2'd0;
  localparam logic [1:0] PASS_SP = 2'd1;
  localparam logic [1:0] PASS_MR = 2'd2;
  localparam int QUEUE_DEPTH = 5;

  typedef struct packed {
    logic       sign_below;
    logic       sign_above;
    logic [3:0] sign;
    logic [3:0] coded;
    logic [3:0] refined;
    logic [3:0] sig;
  } state_t;

  typedef struct packed {
    logic [3:0] bit_value;
    state_t     state;
  } column_t;

  // Pass order is CP of the top plane, then SP, MR and CP of every lower plane.
  function automatic logic [5:0] pass_after(input logic [1:0] pass, input logic [3:0] plane);
    case (pass)
      PASS_CP: return {PASS_SP, plane - 4'd1};
      PASS_SP: return {PASS_MR, plane};
      default: return {PASS_CP, plane};
    endcase
  endfunction

  // BLOCK CONTROL
  logic       block_active;
  logic       empty_block;
  logic       buffer_q;
  logic [1:0] band_q;
  logic       start;
  logic       advance;
  logic       block_done;

  assign blk_valid = desc_valid & ~block_active;
  assign desc_ready = blk_ready & ~block_active;
  assign start = desc_valid & blk_ready & ~block_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_active <= 1'b0;
      empty_block <= 1'b0;
    end else if (start) begin
      block_active <= 1'b1;
      empty_block <= (desc_planes == 4'd0);
    end else if (block_done) begin
      block_active <= 1'b0;
      empty_block <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_q <= 1'b0;
      band_q <= 2'd0;
    end else if (start) begin
      buffer_q <= desc_buffer;
      band_q <= desc_band;
    end
  end

  assign active = block_active;
  assign data_buffer = buffer_q;

  // GROUP FETCH
  // Each group of eight columns needs its magnitude word, and in the top pass
  // also the sign words of its own stripe and of the stripes above and below.
  logic       fetch_active;
  logic [1:0] fetch_pass;
  logic [3:0] fetch_plane;
  logic       fetch_top;
  logic [4:0] fetch_group;         // {stripe, column group}
  logic [1:0] fetch_kind;          // magnitude, sign, sign above, sign below
  logic       fetch_slot;
  logic       fetch_issue;
  logic       fetch_kind_last;
  logic [1:0] slot_busy;           // being filled or full
  logic [1:0] slot_full;
  logic [2:0] fetch_stripe;

  assign fetch_stripe = fetch_group[4:2];
  assign fetch_issue = fetch_active & ((fetch_kind != 2'd0) | ~slot_busy[fetch_slot]);
  assign fetch_kind_last = ~fetch_top | (fetch_kind == 2'd3);

  assign data_rd_en = fetch_issue;

  always_comb begin
    case (fetch_kind)
      2'd0: data_rd_addr = {fetch_plane + 4'd1, fetch_group};
      2'd1: data_rd_addr = {4'd0, fetch_group};
      2'd2: data_rd_addr = {4'd0, fetch_stripe - 3'd1, fetch_group[1:0]};
      default: data_rd_addr = {4'd0, fetch_stripe + 3'd1, fetch_group[1:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_pass <= PASS_CP;
      fetch_plane <= 4'd0;
      fetch_top <= 1'b0;
      fetch_group <= 5'd0;
      fetch_slot <= 1'b0;
      fetch_kind <= 2'd0;
    end else if (start) begin
      fetch_active <= (desc_planes != 4'd0);
      fetch_pass <= PASS_CP;
      fetch_plane <= desc_planes - 4'd1;
      fetch_top <= 1'b1;
      fetch_group <= 5'd0;
      fetch_kind <= 2'd0;
    end else if (fetch_issue) begin
      if (!fetch_kind_last) begin
        fetch_kind <= fetch_kind + 2'd1;
      end else begin
        fetch_kind <= 2'd0;
        fetch_group <= fetch_group + 5'd1;
        fetch_slot <= ~fetch_slot;
        if (fetch_group == 5'd31) begin
          {fetch_pass, fetch_plane} <= pass_after(fetch_pass, fetch_plane);
          fetch_top <= 1'b0;
          if (fetch_pass == PASS_CP && fetch_plane == 4'd0)
            fetch_active <= 1'b0;
        end
      end
    end
  end

  // FETCH RETURN
  logic [2:0] return_valid;
  logic [2:0] return_slot;
  logic [2:0] return_last;
  logic [1:0] return_kind [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 3'b0;
    end else begin
      return_valid <= {return_valid[1:0], fetch_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= {return_slot[1:0], fetch_slot};
    return_last <= {return_last[1:0], fetch_kind_last};
    return_kind[0] <= fetch_kind;
    return_kind[1] <= return_kind[0];
    return_kind[2] <= return_kind[1];
  end

  // GROUP SLOTS
  logic [1:0][31:0] slot_magnitude;
  logic [1:0][31:0] slot_sign;
  logic [7:0]  slot_above [2];     // row 3 signs of the stripe above
  logic [7:0]  slot_below [2];     // row 0 signs of the stripe below

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      case (return_kind[2])
        2'd2: begin
          for (int k = 0; k < 8; k++)
            slot_above[return_slot[2]][k] <= data_rd_data[4*k+3];
        end
        2'd3: begin
          for (int k = 0; k < 8; k++)
            slot_below[return_slot[2]][k] <= data_rd_data[4*k];
        end
        default: ;
      endcase
    end
  end

  // Magnitude and sign words of each slot have a gate of their own, opened
  // by the landing read, which comes from the return pipeline's flops.
  logic [1:0]  magnitude_enable;
  logic [1:0]  magnitude_clk;
  logic [31:0] magnitude_next [2];    // ungated load, checked only
  logic [1:0]  sign_enable;
  logic [1:0]  sign_clk;
  logic [31:0] sign_next [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot_word
    assign magnitude_enable[s] = return_valid[2] && return_kind[2] == 2'd0 && return_slot[2] == 1'(s);
    assign sign_enable[s] = return_valid[2] && return_kind[2] == 2'd1 && return_slot[2] == 1'(s);
    assign magnitude_next[s] = return_valid[2] && return_kind[2] == 2'd0 && return_slot[2] == 1'(s)
                               ? data_rd_data : slot_magnitude[s];
    assign sign_next[s] = return_valid[2] && return_kind[2] == 2'd1 && return_slot[2] == 1'(s)
                          ? data_rd_data : slot_sign[s];

    t1_clock_gate u_magnitude_gate (
      .clk(clk),
      .enable(magnitude_enable[s]),
      .test_enable(scan_en),
      .gclk(magnitude_clk[s])
    );

    t1_clock_gate u_sign_gate (
      .clk(clk),
      .enable(sign_enable[s]),
      .test_enable(scan_en),
      .gclk(sign_clk[s])
    );

    always_ff @(posedge magnitude_clk[s]) begin
      slot_magnitude[s] <= data_rd_data;
    end

    always_ff @(posedge sign_clk[s]) begin
      slot_sign[s] <= data_rd_data;
    end

    a_magnitude_gate: assert property (@(posedge clk) !magnitude_enable[s] && !scan_en
                                       |-> magnitude_next[s] === slot_magnitude[s])
      else $error("slot_magnitude %0d changed behind its closed gate", s);

    a_sign_gate: assert property (@(posedge clk) !sign_enable[s] && !scan_en
                                  |-> sign_next[s] === slot_sign[s])
      else $error("slot_sign %0d changed behind its closed gate", s);
  end

  // COLUMN ISSUE
  logic       issue_active;
  logic [1:0] issue_pass;
  logic [3:0] issue_plane;
  logic       issue_top;
  logic [7:0] issue_column;        // {stripe, column}
  logic       issue_slot;
  logic [2:0] credit;              // issued columns not yet in the window
  logic       column_issue;
  logic       group_end;
  logic       queue_pop;
  logic [2:0] offset;

  assign column_issue = issue_active & slot_full[issue_slot] & (credit < 3'(QUEUE_DEPTH));
  assign group_end = column_issue & (issue_column[2:0] == 3'd7);
  assign offset = issue_column[2:0];

  assign state_rd_en = column_issue & ~issue_top;
  assign state_rd_addr = issue_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_pass <= PASS_CP;
      issue_plane <= 4'd0;
      issue_top <= 1'b0;
      issue_column <= 8'd0;
      issue_slot <= 1'b0;
    end else if (start) begin
      issue_active <= (desc_planes != 4'd0);
      issue_pass <= PASS_CP;
      issue_plane <= desc_planes - 4'd1;
      issue_top <= 1'b1;
      issue_column <= 8'd0;
    end else if (column_issue) begin
      issue_column <= issue_column + 8'd1;
      if (group_end)
        issue_slot <= ~issue_slot;
      if (issue_column == 8'd255) begin
        {issue_pass, issue_plane} <= pass_after(issue_pass, issue_plane);
        issue_top <= 1'b0;
        if (issue_pass == PASS_CP && issue_plane == 4'd0)
          issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 3'd0;
    end else begin
      credit <= credit + {2'b0, column_issue} - {2'b0, queue_pop};
    end
  end

  // SLOT OWNERSHIP
  // The fetch side claims a slot at its first read, the landing of the last
  // read marks it full, and the issue side frees it after the group's eighth column.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
        slot_full[s] <= 1'b0;
      end else begin
        if (fetch_issue && fetch_kind == 2'd0 && fetch_slot == 1'(s))
          slot_busy[s] <= 1'b1;
        else if (group_end && issue_slot == 1'(s))
          slot_busy[s] <= 1'b0;

        if (return_valid[2] && return_last[2] && return_slot[2] == 1'(s))
          slot_full[s] <= 1'b1;
        else if (group_end && issue_slot == 1'(s))
          slot_full[s] <= 1'b0;
      end
    end
  end

  // STATE READ ALIGNMENT
  logic [2:0] align_valid;
  logic [2:0] align_top;
  logic [3:0] align_bits [3];
  logic [3:0] align_sign [3];
  logic [2:0] align_sign_above;
  logic [2:0] align_sign_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 3'b0;
    end else begin
      align_valid <= {align_valid[1:0], column_issue};
    end
  end

  always_ff @(posedge clk) begin
    align_top <= {align_top[1:0], issue_top};
    align_bits[0] <= slot_magnitude[issue_slot][4*offset +: 4];
    align_sign[0] <= slot_sign[issue_slot][4*offset +: 4];
    align_sign_above <= {align_sign_above[1:0], slot_above[issue_slot][offset]};
    align_sign_below <= {align_sign_below[1:0], slot_below[issue_slot][offset]};
    for (int i = 1; i < 3; i++) begin
      align_bits[i] <= align_bits[i-1];
      align_sign[i] <= align_sign[i-1];
    end
  end

  // The top pass starts every column from a clean state with the signs
  // taken from the data buffer, so the store needs no clearing between blocks.
  column_t arriving;

  always_comb begin
    arriving.bit_value = align_bits[2];
    if (align_top[2]) begin
      arriving.state = '0;
      arriving.state.sign = align_sign[2];
      arriving.state.sign_above = align_sign_above[2];
      arriving.state.sign_below = align_sign_below[2];
    end else begin
      arriving.state = state_rd_data;
    end
  end

  // COLUMN QUEUE
  column_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0] queue_count;
  logic       center_load;

  assign queue_pop = center_load & (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'b0, align_valid[2]} - {2'b0, queue_pop};
    end
  end

  // The pop decision arrives late, so both outcomes are prepared and it selects last.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (align_valid[2] && queue_count == 3'd1)
        queue[0] <= arriving;
      else
        queue[0] <= queue[1];
    end else if (align_valid[2] && queue_count == 3'd0) begin
      queue[0] <= arriving;
    end
  end

  // Entries behind the head are gated. The window pops nearly every cycle, but
  // a shift past the filled entries copies an equal value, so the enable opens
  // on a pop only where the entry above differs or the arriving column lands.
  logic [QUEUE_DEPTH-1:1] queue_enable;
  logic [QUEUE_DEPTH-1:1] queue_clk;
  logic [QUEUE_DEPTH-1:1] queue_shift;
  column_t                queue_next [1:QUEUE_DEPTH-1];    // ungated load, checked only

  for (genvar i = 1; i < QUEUE_DEPTH; i++) begin : g_queue
    logic arrive_on_pop;
    logic arrive_on_hold;

    assign arrive_on_pop = align_valid[2] && queue_count == 3'(i + 1);
    assign arrive_on_hold = align_valid[2] && queue_count == 3'(i);
    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign queue_shift[i] = queue[i + 1] != queue[i];
    end else begin : g_last
      assign queue_shift[i] = 1'b0;
    end
    assign queue_enable[i] = queue_pop ? arrive_on_pop || queue_shift[i] : arrive_on_hold;

    always_comb begin
      queue_next[i] = queue[i];
      if (queue_pop) begin
        if (align_valid[2] && queue_count == 3'(i + 1))
          queue_next[i] = arriving;
        else if (i < QUEUE_DEPTH - 1)
          queue_next[i] = queue[(i + 1) % QUEUE_DEPTH];
      end else if (align_valid[2] && queue_count == 3'(i)) begin
        queue_next[i] = arriving;
      end
    end

    t1_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_enable[i]),
      .test_enable(scan_en),
      .gclk(queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      if (i < QUEUE_DEPTH - 1 && queue_pop && !arrive_on_pop)
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      else
        queue[i] <= arriving;
    end

    a_queue_gate: assert property (@(posedge clk) !queue_enable[i] && !scan_en
                                   |-> queue_next[i] === queue[i])
      else $error("column queue entry %0d changed behind its closed gate", i);
  end

  // LOOP SEQUENCE
  logic [1:0] loop_pass;
  logic [3:0] loop_plane;
  logic [7:0] loop_column;         // column in the window centre
  logic       loop_last_pass;
  logic       pass_end;

  assign loop_last_pass = (loop_pass == PASS_CP) && (loop_plane == 4'd0);
  assign pass_end = (loop_column == 8'd255);
  assign block_done = (advance & pass_end & loop_last_pass) | (empty_block & fifo_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_pass <= PASS_CP;
      loop_plane <= 4'd0;
      loop_column <= 8'd0;
    end else if (start) begin
      loop_pass <= PASS_CP;
      loop_plane <= desc_planes - 4'd1;
      loop_column <= 8'd0;
    end else if (advance) begin
      loop_column <= loop_column + 8'd1;
      if (pass_end) begin
        {loop_pass, loop_plane} <= pass_after(loop_pass, loop_plane);
      end
    end
  end

  // A column brings at most two entries a row, three run symbols in CP, and the pass marker.
  function automatic logic [3:0] column_limit(input logic [1:0] pass);
    case (pass)
      PASS_SP: return 4'd9;
      PASS_MR: return 4'd5;
      default: return 4'd11;
    endcase
  endfunction

  // Limit of the column that follows the one in the window, and of the one in the window.
  logic [3:0] limit_after;
  logic [3:0] limit_now;

  assign limit_after = pass_end ? column_limit(pass_after(loop_pass, loop_plane)[5:4])
                                : column_limit(loop_pass);
  assign limit_now = column_limit(loop_pass);

  assign spill_base = (block_active & ~empty_block) ? {1'b0, loop_plane} + 5'd2 : 5'd16;

  // WINDOW
  logic [7:0] right_column;        // column at the head of the queue
  logic       right_top;
  column_t    center;
  logic       center_valid;
  state_t     left;
  logic [7:0] left_column;
  logic       left_fresh;
  logic [2:0] center_below;        // row 0 of the stripe below, columns c-1..c+1
  logic [32:0] above_line;         // row 3 of the last 33 columns coded
  logic       right_valid;
  logic       first_column;
  logic       last_column;
  logic       first_stripe;

  assign right_valid = (queue_count != 3'd0);

  // Edge flags of the centre column are loaded with it to keep the decode out of the loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_column <= 1'b1;
      last_column <= 1'b0;
      first_stripe <= 1'b1;
    end else if (center_load) begin
      first_column <= (right_column[4:0] == 5'd0);
      last_column <= (right_column[4:0] == 5'd31);
      first_stripe <= (right_column[7:5] == 3'd0);
    end
  end

  assign advance = center_valid & (right_valid | last_column) & fifo_ready;
  assign center_load = advance | ~center_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      center_valid <= 1'b0;
      left_fresh <= 1'b0;
    end else begin
      if (center_load)
        center_valid <= right_valid;
      left_fresh <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (center_load)
      center <= queue[0];
  end

  // ROW 0 FILE
  // Significance of row 0 of all eight stripes, read as the row below when a
  // column enters the window. Its own stripe is never written in that cycle.
  logic [7:0][31:0] row0_file;
  logic [31:0] below_row;
  logic [4:0]  right_offset;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      right_column <= 8'd0;
      right_top <= 1'b1;
    end else if (queue_pop) begin
      right_column <= right_column + 8'd1;
      if (right_column == 8'd255)
        right_top <= 1'b0;
    end
  end

  assign right_offset = right_column[4:0];
  assign below_row = row0_file[right_column[7:5] + 3'd1];

  always_ff @(posedge clk) begin
    if (center_load) begin
      if (right_top || right_column[7:5] == 3'd7) begin
        center_below <= 3'b0;
      end else begin
        center_below[0] <= (right_offset != 5'd0) & below_row[right_offset - 5'd1];
        center_below[1] <= below_row[right_offset];
        center_below[2] <= (right_offset != 5'd31) & below_row[right_offset + 5'd1];
      end
    end
  end

  // NEIGHBOURS
  logic [3:0] left_sig;
  logic [3:0] left_sign;
  logic [3:0] right_sig;
  logic [3:0] right_sign;
  logic [2:0] above_sig;

  assign left_sig = first_column ? 4'b0 : left.sig;
  assign left_sign = first_column ? 4'b0 : left.sign;
  assign right_sig = last_column ? 4'b0 : queue[0].state.sig;
  assign right_sign = last_column ? 4'b0 : queue[0].state.sign;
  assign above_sig[0] = ~first_stripe & ~first_column & above_line[32];
  assign above_sig[1] = ~first_stripe & above_line[31];
  assign above_sig[2] = ~first_stripe & ~last_column & above_line[30];

  // STATE LOOP
  // Pass flags of the four rows are found together. In SP a row joins the
  // pass through the row above once that row has become significant in this
  // same column, so significance ripples down the column within the cycle.
  state_t     now;
  logic [3:0] bit_value;
  logic [3:0] outside;
  logic [3:0] sp_flag;
  logic [3:0] sp_sig;
  logic [3:0] mr_flag;
  logic [3:0] cp_flag;
  logic [3:0] flag;
  logic       run;
  logic       pass_mr;
  logic       pass_cp;
  state_t     updated;

  assign now = center.state;
  assign bit_value = center.bit_value;
  assign pass_mr = (loop_pass == PASS_MR);
  assign pass_cp = (loop_pass == PASS_CP);

  assign outside[0] = |above_sig | left_sig[0] | left_sig[1] | right_sig[0] | right_sig[1];
  assign outside[1] = |left_sig[2:0] | |right_sig[2:0];
  assign outside[2] = |left_sig[3:1] | |right_sig[3:1];
  assign outside[3] = left_sig[2] | left_sig[3] | right_sig[2] | right_sig[3] | |center_below;

  assign sp_flag[0] = ~now.sig[0] & (outside[0] | now.sig[1]);
  assign sp_sig[0] = now.sig[0] | (sp_flag[0] & bit_value[0]);
  assign sp_flag[1] = ~now.sig[1] & (outside[1] | sp_sig[0] | now.sig[2]);
  assign sp_sig[1] = now.sig[1] | (sp_flag[1] & bit_value[1]);
  assign sp_flag[2] = ~now.sig[2] & (outside[2] | sp_sig[1] | now.sig[3]);
  assign sp_sig[2] = now.sig[2] | (sp_flag[2] & bit_value[2]);
  assign sp_flag[3] = ~now.sig[3] & (outside[3] | sp_sig[2]);
  assign sp_sig[3] = now.sig[3] | (sp_flag[3] & bit_value[3]);

  assign mr_flag = now.sig & ~now.coded;
  assign cp_flag = ~now.sig & ~now.coded;
  assign run = (&cp_flag) & ~(|outside);

  // ENTRY SLOTS
  // Which of the column's entry slots are used is found here rather than in
  // the context stage, so that their count and the FIFO's packing start from
  // registers in the next cycle.
  logic [1:0]  run_first;
  logic        run_any;
  logic [3:0]  after_interrupt;
  logic [3:0]  code_valid;
  logic [3:0]  sign_valid;
  logic [11:0] column_valid;
  logic [3:0]  column_count;
  logic [3:0]  column_place [11];
  logic [3:0]  column_rows;        // entries of the four rows
  logic [3:0]  column_sum;         // entries before the marker
  logic [4:0]  column_extra;       // run symbols, marker and the next column's limit

  assign run_any = |bit_value;

  always_comb begin
    if (bit_value[0])
      run_first = 2'd0;
    else if (bit_value[1])
      run_first = 2'd1;
    else if (bit_value[2])
      run_first = 2'd2;
    else
      run_first = 2'd3;
  end

  for (genvar j = 0; j < 4; j++) begin : g_slot_valid
    // In run mode the interrupting row is known from the run symbols, so only
    // its sign is coded and the rows after it are coded as usual.
    if (j == 0) begin : g_first_row
      assign after_interrupt[j] = 1'b0;
    end else begin : g_later_row
      assign after_interrupt[j] = run_any && (run_first < 2'(j));
    end

    assign code_valid[j] = flag[j] & (~pass_cp | ~run | after_interrupt[j]);
    assign sign_valid[j] = flag[j] & bit_value[j] & ~pass_mr;
  end

  assign column_valid = {pass_end,
                         sign_valid[3], code_valid[3],
                         sign_valid[2], code_valid[2],
                         sign_valid[1], code_valid[1],
                         sign_valid[0], code_valid[0],
                         pass_cp & run & run_any,
                         pass_cp & run & run_any,
                         pass_cp & run};

  // Places are sums of per-row counts, built as a tree to stay shallow.
  logic [1:0] run_count;
  logic [1:0] row_count [4];
  logic [2:0] rows_01;
  logic [2:0] rows_23;

  assign run_count = {column_valid[1], column_valid[0]};

  for (genvar j = 0; j < 4; j++) begin : g_row_count
    assign row_count[j] = {1'b0, code_valid[j]} + {1'b0, sign_valid[j]};
  end

  assign rows_01 = {1'b0, row_count[0]} + {1'b0, row_count[1]};
  assign rows_23 = {1'b0, row_count[2]} + {1'b0, row_count[3]};

  always_comb begin
    column_place[0] = 4'd0;
    column_place[1] = 4'd1;
    column_place[2] = 4'd2;
    column_place[3] = {2'b0, run_count};
    column_place[5] = {2'b0, run_count} + {2'b0, row_count[0]};
    column_place[7] = {2'b0, run_count} + {1'b0, rows_01};
    column_place[9] = {2'b0, run_count} + {1'b0, rows_01} + {2'b0, row_count[2]};
    for (int j = 0; j < 4; j++)
      column_place[4 + 2*j] = column_place[3 + 2*j] + {3'b0, code_valid[j]};
  end

  // The claim on FIFO room is kept in two parts that are added after the
  // register, because the adders after the pass flags would not fit the cycle.
  assign column_rows = {1'b0, rows_01} + {1'b0, rows_23};
  assign column_sum = column_rows + {2'b0, run_count};
  assign column_count = column_sum + {3'b0, pass_end};
  assign column_extra = {3'b0, run_count} + {4'b0, pass_end} + {1'b0, limit_after};

  always_comb begin
    updated = now;
    case (loop_pass)
      PASS_SP: begin
        flag = sp_flag;
        updated.sig = sp_sig;
        updated.coded = sp_flag;
      end
      PASS_MR: begin
        flag = mr_flag;
        updated.refined = now.refined | mr_flag;
      end
      default: begin
        flag = cp_flag;
        updated.sig = now.sig | (cp_flag & bit_value);
        updated.coded = 4'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      left <= updated;
      left_column <= loop_column;
      above_line <= {above_line[31:0], updated.sig[3]};
    end
  end

  // One gate per stripe, opened when the window advances in that stripe. The
  // write in reset is kept, so the file holds what it held with one gate for all
  // rows. It is harmless, because the top pass writes every bit before any read.
  logic [7:0]  row_enable;
  logic [7:0]  row_clk;
  logic [31:0] row_next [8];    // ungated load, checked only

  for (genvar row = 0; row < 8; row++) begin : g_row0
    assign row_enable[row] = (advance || rst) && loop_column[7:5] == 3'(row);

    always_comb begin
      row_next[row] = row0_file[row];
      if ((advance || rst) && loop_column[7:5] == 3'(row))
        row_next[row][loop_column[4:0]] = updated.sig[0];
    end

    t1_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable[row]),
      .test_enable(scan_en),
      .gclk(row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      row0_file[row][loop_column[4:0]] <= updated.sig[0];
    end

    a_row_gate: assert property (@(posedge clk) !row_enable[row] && !scan_en
                                 |-> row_next[row] === row0_file[row])
      else $error("row0_file row %0d changed behind its closed gate", row);
  end

  // STATE WRITE-BACK
  assign state_wr_en = left_fresh;
  assign state_wr_addr = left_column;
  assign state_wr_data = left;

  // CONTEXT STAGE
  logic        ctx_mr;
  logic [11:0] ctx_valid;
  logic [5:0] ctx_marker;
  logic [1:0] ctx_band;
  logic [3:0] ctx_bits;
  logic [3:1] ctx_sig_old;
  logic [2:0] ctx_sig_new;
  logic [3:0] ctx_refined;
  logic [3:0] ctx_sign;
  logic       ctx_sign_above;
  logic       ctx_sign_below;
  logic [3:0] ctx_left_sig;
  logic [3:0] ctx_left_sign;
  logic [3:0] ctx_right_sig;
  logic [3:0] ctx_right_sign;
  logic [2:0] ctx_above;
  logic [2:0] ctx_below;
  logic       empty_marker;
  logic [3:0] ctx_count;
  logic [3:0] ctx_rows;
  logic [4:0] ctx_extra;
  logic [3:0] ctx_place [3:10];

  assign empty_marker = empty_block & fifo_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= 12'b0;
      ctx_count <= 4'd0;
      ctx_rows <= 4'd0;
      ctx_extra <= 5'd11;
    end else if (advance) begin
      ctx_valid <= column_valid;
      ctx_count <= column_count;
      ctx_rows <= column_rows;
      ctx_extra <= column_extra;
    end else begin
      ctx_valid <= {empty_marker, 11'b0};
      ctx_count <= {3'b0, empty_marker};
      ctx_rows <= 4'd0;
      ctx_extra <= {4'b0, empty_marker} + {1'b0, limit_now};
    end
  end

  always_ff @(posedge clk) begin
    ctx_marker <= empty_marker ? 6'b111100 : {5'd31, loop_last_pass};
    ctx_band <= band_q;
    ctx_mr <= pass_mr;
    for (int i = 3; i <= 10; i++)
      ctx_place[i] <= column_place[i];
    ctx_bits <= bit_value;
    ctx_sig_old <= now.sig[3:1];
    ctx_sig_new <= updated.sig[2:0];
    ctx_refined <= now.refined;
    ctx_sign <= now.sign;
    ctx_sign_above <= now.sign_above;
    ctx_sign_below <= now.sign_below;
    ctx_left_sig <= left_sig;
    ctx_left_sign <= left_sign;
    ctx_right_sig <= right_sig;
    ctx_right_sign <= right_sign;
    ctx_above <= above_sig;
    ctx_below <= center_below;
  end

  t1_bitplane_context u_context (
    .band(ctx_band),
    .pass_mr(ctx_mr),
    .bit_value(ctx_bits),
    .sig_old(ctx_sig_old),
    .sig_new(ctx_sig_new),
    .refined(ctx_refined),
    .sign(ctx_sign),
    .sign_above(ctx_sign_above),
    .sign_below(ctx_sign_below),
    .left_sig(ctx_left_sig),
    .left_sign(ctx_left_sign),
    .right_sig(ctx_right_sig),
    .right_sign(ctx_right_sign),
    .above_sig(ctx_above),
    .below_sig(ctx_below),
    .marker(ctx_marker),
    .entry(entry)
  );

  assign entry_valid = ctx_valid;

  assign entry_count = ctx_count;
  assign entry_claim = {1'b0, ctx_rows} + ctx_extra;

  // The run symbols always lead and the marker always closes the column.
  always_comb begin
    entry_place[3:0] = 4'd0;
    entry_place[7:4] = 4'd1;
    entry_place[11:8] = 4'd2;
    for (int i = 3; i <= 10; i++)
      entry_place[4*i +: 4] = ctx_place[i];
    entry_place[47:44] = ctx_count - 4'd1;
  end

endmodule
