// MQ arithmetic coder taking two context-decision pairs a cycle.
module t1_mq_coder #(
  parameter int PASS_LENGTH_MARGIN = 5    // bytes added to those moved out of B
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  fifo_count,
  input  logic [5:0]  fifo_entry0,
  input  logic [5:0]  fifo_entry1,
  output logic        mq_ready,
  output logic        mq_out_valid,
  input  logic        mq_out_ready,
  output logic [2:0]  mq_byte_count,
  output logic [31:0] mq_bytes,
  output logic        mq_pass_valid,
  output logic [15:0] mq_pass_length,
  output logic        mq_block_end,
  output logic [15:0] mq_block_length
);

  localparam int CONTEXTS = 19;
  localparam int QUEUE_DEPTH = 6;

  // One row of the probability estimation table, with Qe already
  // normalized so that an LPS without exchange needs no shifter.
  typedef struct packed {
    logic [15:0] qe;
    logic [15:0] norm;    // qe shifted left until bit 15 is set
    logic [3:0]  shift;   // that shift count
    logic [5:0]  nmps;
    logic [5:0]  nlps;
    logic        swap;    // MPS sense flips on an LPS
  } state_row_t;

  // Probability estimation (Qe, NMPS, NLPS, SWITCH), one row per state
  localparam logic [28:0] STATE_TABLE [47] = '{
    {16'h5601, 6'd1,  6'd1,  1'b1},
    {16'h3401, 6'd2,  6'd6,  1'b0},
    {16'h1801, 6'd3,  6'd9,  1'b0},
    {16'h0AC1, 6'd4,  6'd12, 1'b0},
    {16'h0521, 6'd5,  6'd29, 1'b0},
    {16'h0221, 6'd38, 6'd33, 1'b0},
    {16'h5601, 6'd7,  6'd6,  1'b1},
    {16'h5401, 6'd8,  6'd14, 1'b0},
    {16'h4801, 6'd9,  6'd14, 1'b0},
    {16'h3801, 6'd10, 6'd14, 1'b0},
    {16'h3001, 6'd11, 6'd17, 1'b0},
    {16'h2401, 6'd12, 6'd18, 1'b0},
    {16'h1C01, 6'd13, 6'd20, 1'b0},
    {16'h1601, 6'd29, 6'd21, 1'b0},
    {16'h5601, 6'd15, 6'd14, 1'b1},
    {16'h5401, 6'd16, 6'd14, 1'b0},
    {16'h5101, 6'd17, 6'd15, 1'b0},
    {16'h4801, 6'd18, 6'd16, 1'b0},
    {16'h3801, 6'd19, 6'd17, 1'b0},
    {16'h3401, 6'd20, 6'd18, 1'b0},
    {16'h3001, 6'd21, 6'd19, 1'b0},
    {16'h2801, 6'd22, 6'd19, 1'b0},
    {16'h2401, 6'd23, 6'd20, 1'b0},
    {16'h2201, 6'd24, 6'd21, 1'b0},
    {16'h1C01, 6'd25, 6'd22, 1'b0},
    {16'h1801, 6'd26, 6'd23, 1'b0},
    {16'h1601, 6'd27, 6'd24, 1'b0},
    {16'h1401, 6'd28, 6'd25, 1'b0},
    {16'h1201, 6'd29, 6'd26, 1'b0},
    {16'h1101, 6'd30, 6'd27, 1'b0},
    {16'h0AC1, 6'd31, 6'd28, 1'b0},
    {16'h09C1, 6'd32, 6'd29, 1'b0},
    {16'h08A1, 6'd33, 6'd30, 1'b0},
    {16'h0521, 6'd34, 6'd31, 1'b0},
    {16'h0441, 6'd35, 6'd32, 1'b0},
    {16'h02A1, 6'd36, 6'd33, 1'b0},
    {16'h0221, 6'd37, 6'd34, 1'b0},
    {16'h0141, 6'd38, 6'd35, 1'b0},
    {16'h0111, 6'd39, 6'd36, 1'b0},
    {16'h0085, 6'd40, 6'd37, 1'b0},
    {16'h0049, 6'd41, 6'd38, 1'b0},
    {16'h0025, 6'd42, 6'd39, 1'b0},
    {16'h0015, 6'd43, 6'd40, 1'b0},
    {16'h0009, 6'd44, 6'd41, 1'b0},
    {16'h0005, 6'd45, 6'd42, 1'b0},
    {16'h0001, 6'd45, 6'd43, 1'b0},
    {16'h5601, 6'd46, 6'd46, 1'b0}
  };

  function automatic state_row_t state_row(input logic [5:0] index);
    state_row_t row;
    logic [28:0] entry;

    entry = STATE_TABLE[46];
    for (int i = 0; i < 46; i++) begin
      if (index == 6'(i)) begin
        entry = STATE_TABLE[i];
      end
    end
    {row.qe, row.nmps, row.nlps, row.swap} = entry;

    row.shift = 4'd15;
    for (int i = 1; i <= 15; i++) begin
      if (row.qe[i]) begin
        row.shift = 4'(15 - i);
      end
    end
    row.norm = row.qe << row.shift;
    return row;
  endfunction

  function automatic logic [6:0] initial_state(input logic [4:0] cx);
    unique case (cx)
      5'd0:    return {6'd4, 1'b0};
      5'd17:   return {6'd3, 1'b0};
      5'd18:   return {6'd46, 1'b0};
      default: return {6'd0, 1'b0};
    endcase
  endfunction

  // x - y - z on 18 bits through one carry-save level.
  function automatic logic [17:0] minus2(input logic [17:0] x, input logic [17:0] y,
                                         input logic [17:0] z);
    logic [17:0] partial;
    logic [17:0] carry;

    partial = x ^ ~y ^ ~z;
    carry = (x & ~y) | (x & ~z) | (~y & ~z);
    return partial + {carry[16:0], 1'b1} + 18'd1;
  endfunction

  // x + y + z on 18 bits through one carry-save level.
  function automatic logic [17:0] plus2(input logic [17:0] x, input logic [17:0] y,
                                        input logic [17:0] z);
    logic [17:0] partial;
    logic [17:0] carry;

    partial = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return partial + {carry[16:0], 1'b0};
  endfunction

  // INPUT STAGE

  logic       accept;
  logic       entry0_marker;
  logic       entry1_marker;
  logic [5:0] marker_entry;
  logic       marker_present;

  logic       in_valid;
  logic       in_sym1;
  logic       in_sym2;
  logic [4:0] in_cx1;
  logic [4:0] in_cx2;
  logic       in_d1;
  logic       in_d2;
  logic       in_pass;
  logic       in_last;
  logic       in_empty;

  assign accept = mq_ready && fifo_count != 2'd0;
  assign entry0_marker = fifo_entry0[5:2] == 4'b1111;
  assign entry1_marker = fifo_entry1[5:2] == 4'b1111;
  assign marker_present = fifo_count == 2'd2 ? entry1_marker : entry0_marker;
  assign marker_entry = fifo_count == 2'd2 ? fifo_entry1 : fifo_entry0;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sym1 <= 1'b0;
      in_sym2 <= 1'b0;
      in_pass <= 1'b0;
      in_last <= 1'b0;
      in_empty <= 1'b0;
    end else begin
      in_valid <= accept;
      in_sym1 <= accept && !entry0_marker;
      in_sym2 <= accept && fifo_count == 2'd2 && !entry1_marker;
      in_pass <= accept && marker_present && marker_entry == 6'b111110;
      in_last <= accept && marker_present && marker_entry == 6'b111111;
      in_empty <= accept && marker_present && marker_entry[5:1] == 5'd30;
    end
  end

  always_ff @(posedge clk) begin
    in_cx1 <= fifo_entry0[5:1];
    in_d1 <= fifo_entry0[0];
    in_cx2 <= fifo_entry1[5:1];
    in_d2 <= fifo_entry1[0];
  end

  // LOOP STAGE REGISTERS

  logic       loop_valid;
  logic       loop_sym1;
  logic       loop_sym2;
  logic       loop_same;
  logic [4:0] loop_cx1;
  logic [4:0] loop_cx2;
  logic       loop_d1;
  logic       loop_d2;
  logic [5:0] loop_index1;
  logic       loop_mps1;
  logic [5:0] loop_index2;
  logic       loop_mps2;
  logic       loop_pass;
  logic       loop_last;
  logic       loop_empty;

  logic [15:0] a_reg;
  logic [15:0] c_reg;
  logic [5:0]  context_index [CONTEXTS];
  logic        context_mps [CONTEXTS];

  // TABLE LOOKUPS

  state_row_t row1;
  state_row_t row_after_mps;
  state_row_t row_after_lps;
  state_row_t row2;

  assign row1 = state_row(loop_index1);
  assign row_after_mps = state_row(row1.nmps);
  assign row_after_lps = state_row(row1.nlps);
  assign row2 = state_row(loop_index2);

  // Second symbol's context after each outcome group of the first
  // (0 unchanged, 1 after an MPS renormalization, 2 after an LPS).
  logic [15:0] qe1;
  logic        lps1;
  logic [15:0] qe2 [3];
  logic [15:0] norm2 [3];
  logic [3:0]  shift2 [3];
  logic        lps2 [3];
  logic [5:0]  index2_in [3];
  logic        mps2_in [3];
  logic [5:0]  nmps2 [3];
  logic [5:0]  nlps2 [3];
  logic        swap2 [3];

  assign qe1 = loop_sym1 ? row1.qe : 16'd0;
  assign lps1 = loop_sym1 && (loop_d1 ^ loop_mps1);

  always_comb begin
    state_row_t group_row [3];
    logic group_mps [3];
    logic [5:0] group_index [3];

    group_row[0] = row1;
    group_row[1] = row_after_mps;
    group_row[2] = row_after_lps;
    group_index[0] = loop_index1;
    group_index[1] = row1.nmps;
    group_index[2] = row1.nlps;
    group_mps[0] = loop_mps1;
    group_mps[1] = loop_mps1;
    group_mps[2] = loop_mps1 ^ row1.swap;

    for (int g = 0; g < 3; g++) begin
      if (!loop_same) begin
        group_row[g] = row2;
        group_index[g] = loop_index2;
        group_mps[g] = loop_mps2;
      end
      qe2[g] = loop_sym2 ? group_row[g].qe : 16'd0;
      norm2[g] = group_row[g].norm;
      shift2[g] = group_row[g].shift;
      lps2[g] = loop_sym2 && (loop_d2 ^ group_mps[g]);
      index2_in[g] = group_index[g];
      mps2_in[g] = group_mps[g];
      nmps2[g] = group_row[g].nmps;
      nlps2[g] = group_row[g].nlps;
      swap2[g] = group_row[g].swap;
    end
  end

  // FIRST SYMBOL

  // Outcome classes of a symbol, with the interval after renormalization:
  // KEEP     MPS, no renormalization       A - Qe
  // MPS_DIFF MPS, A - Qe >= Qe            2(A - Qe)
  // MPS_QE   MPS, exchange                2 Qe
  // LPS_QE   LPS, no exchange             Qe normalized
  // LPS_DIFF LPS, exchange                2(A - Qe) or 4(A - Qe)
  // After an LPS with exchange A - Qe lies in [0x29FF, 0x5600], so one or
  // two shifts normalize it and no leading-zero count is needed.
  localparam int KEEP = 0;
  localparam int MPS_DIFF = 1;
  localparam int MPS_QE = 2;
  localparam int LPS_QE = 3;
  localparam int LPS_DIFF1 = 4;
  localparam int LPS_DIFF2 = 5;

  logic [15:0] diff1;
  logic [16:0] exchange_test1;
  logic        exchange1;
  logic [5:0]  class1;
  logic [16:0] c_plus_qe1;

  assign diff1 = a_reg - qe1;
  assign exchange_test1 = {1'b0, a_reg} - {qe1, 1'b0};
  assign exchange1 = exchange_test1[16];
  assign c_plus_qe1 = {1'b0, c_reg} + {1'b0, qe1};

  always_comb begin
    class1 = '0;
    class1[KEEP] = !lps1 && diff1[15];
    class1[MPS_DIFF] = !lps1 && !diff1[15] && !exchange1;
    class1[MPS_QE] = !lps1 && !diff1[15] && exchange1;
    class1[LPS_QE] = lps1 && !exchange1;
    class1[LPS_DIFF1] = lps1 && exchange1 && diff1[14];
    class1[LPS_DIFF2] = lps1 && exchange1 && !diff1[14];
  end

  // SECOND SYMBOL PER FIRST OUTCOME

  // Every candidate is formed from registered values, so the adders run
  // beside the first symbol's and only the result is chosen late.
  logic [17:0] a_ext;
  logic [17:0] c_ext;
  logic [17:0] qe1_ext;
  logic [17:0] qe2_ext [3];
  logic [17:0] norm1_ext;
  logic [15:0] c_shift1;

  logic [15:0] diff2 [6];
  logic        exchange2 [6];
  logic [16:0] sum2 [6];
  logic [15:0] c_after1 [6];
  logic [16:0] t1_candidate [6];
  logic [3:0]  s1_candidate [6];

  assign a_ext = {2'b0, a_reg};
  assign c_ext = {2'b0, c_reg};
  assign qe1_ext = {2'b0, qe1};
  assign norm1_ext = {2'b0, row1.norm};
  assign c_shift1 = c_reg << row1.shift;

  always_comb begin
    logic [17:0] e_group [3];
    logic [17:0] double_diff_mps;
    logic [17:0] double_diff_lps;
    logic [17:0] quad_diff_lps;
    logic [17:0] keep_exchange;
    logic [17:0] qe_compare;
    logic [17:0] norm_compare;
    logic [17:0] qe_minus;
    logic [17:0] norm_minus;
    logic [17:0] c_sum [6];

    for (int g = 0; g < 3; g++) begin
      qe2_ext[g] = {2'b0, qe2[g]};
      e_group[g] = minus2(a_ext, qe1_ext, qe2_ext[g]);
    end

    // interval less Qe2
    double_diff_mps = minus2(a_ext << 1, qe1_ext << 1, qe2_ext[1]);
    double_diff_lps = minus2(a_ext << 1, qe1_ext << 1, qe2_ext[2]);
    quad_diff_lps = minus2(a_ext << 2, qe1_ext << 2, qe2_ext[2]);
    qe_minus = (qe1_ext << 1) - qe2_ext[1];
    norm_minus = norm1_ext - qe2_ext[2];

    diff2[KEEP] = e_group[0][15:0];
    diff2[MPS_DIFF] = double_diff_mps[15:0];
    diff2[MPS_QE] = qe_minus[15:0];
    diff2[LPS_QE] = norm_minus[15:0];
    diff2[LPS_DIFF1] = double_diff_lps[15:0];
    diff2[LPS_DIFF2] = quad_diff_lps[15:0];

    // exchange when the interval is below 2 Qe2
    keep_exchange = minus2(a_ext, qe1_ext, qe2_ext[0] << 1);
    qe_compare = qe1_ext - qe2_ext[1];
    norm_compare = norm1_ext - (qe2_ext[2] << 1);

    exchange2[KEEP] = keep_exchange[17];
    exchange2[MPS_DIFF] = e_group[1][17];
    exchange2[MPS_QE] = qe_compare[17];
    exchange2[LPS_QE] = norm_compare[17];
    exchange2[LPS_DIFF1] = e_group[2][17];
    exchange2[LPS_DIFF2] = double_diff_lps[17];

    // code register after the first symbol
    c_after1[KEEP] = c_plus_qe1[15:0];
    c_after1[MPS_DIFF] = {c_plus_qe1[14:0], 1'b0};
    c_after1[MPS_QE] = {c_reg[14:0], 1'b0};
    c_after1[LPS_QE] = c_shift1;
    c_after1[LPS_DIFF1] = {c_plus_qe1[14:0], 1'b0};
    c_after1[LPS_DIFF2] = {c_plus_qe1[13:0], 2'b0};

    // Sums that include the first addend carry its overflow at bit 16;
    // the XOR removes it so that bit 16 is the second symbol's own carry.
    c_sum[KEEP] = plus2(c_ext, qe1_ext, qe2_ext[0]);
    c_sum[MPS_DIFF] = plus2(c_ext << 1, qe1_ext << 1, qe2_ext[1]);
    c_sum[MPS_QE] = {2'b0, c_after1[MPS_QE]} + qe2_ext[1];
    c_sum[LPS_QE] = {2'b0, c_after1[LPS_QE]} + qe2_ext[2];
    c_sum[LPS_DIFF1] = plus2(c_ext << 1, qe1_ext << 1, qe2_ext[2]);
    c_sum[LPS_DIFF2] = plus2(c_ext << 2, qe1_ext << 2, qe2_ext[2]);

    sum2[KEEP] = {c_sum[KEEP][16] ^ c_plus_qe1[16], c_sum[KEEP][15:0]};
    sum2[MPS_DIFF] = {c_sum[MPS_DIFF][16] ^ c_plus_qe1[15], c_sum[MPS_DIFF][15:0]};
    sum2[MPS_QE] = c_sum[MPS_QE][16:0];
    sum2[LPS_QE] = c_sum[LPS_QE][16:0];
    sum2[LPS_DIFF1] = {c_sum[LPS_DIFF1][16] ^ c_plus_qe1[15], c_sum[LPS_DIFF1][15:0]};
    sum2[LPS_DIFF2] = {c_sum[LPS_DIFF2][16] ^ c_plus_qe1[14], c_sum[LPS_DIFF2][15:0]};

    // bits that leave the code register with the first symbol
    t1_candidate[KEEP] = c_plus_qe1;
    t1_candidate[MPS_DIFF] = c_plus_qe1;
    t1_candidate[MPS_QE] = {1'b0, c_reg};
    t1_candidate[LPS_QE] = {1'b0, c_reg};
    t1_candidate[LPS_DIFF1] = c_plus_qe1;
    t1_candidate[LPS_DIFF2] = c_plus_qe1;

    s1_candidate[KEEP] = 4'd0;
    s1_candidate[MPS_DIFF] = 4'd1;
    s1_candidate[MPS_QE] = 4'd1;
    s1_candidate[LPS_QE] = row1.shift;
    s1_candidate[LPS_DIFF1] = 4'd1;
    s1_candidate[LPS_DIFF2] = 4'd2;
  end

  // LATE SELECT

  logic [15:0] diff2_sel;
  logic        exchange2_sel;
  logic [16:0] sum2_sel;
  logic [15:0] c_after1_sel;
  logic [16:0] t1_sel;
  logic [3:0]  s1_sel;
  logic [2:0]  group1;
  logic [15:0] qe2_sel;
  logic [15:0] norm2_sel;
  logic [3:0]  shift2_sel;
  logic        lps2_sel;
  logic [5:0]  index2_sel;
  logic        mps2_sel;
  logic [5:0]  nmps2_sel;
  logic [5:0]  nlps2_sel;
  logic        swap2_sel;

  assign group1 = {class1[LPS_QE] | class1[LPS_DIFF1] | class1[LPS_DIFF2],
                   class1[MPS_DIFF] | class1[MPS_QE],
                   class1[KEEP]};

  always_comb begin
    diff2_sel = '0;
    exchange2_sel = 1'b0;
    sum2_sel = '0;
    c_after1_sel = '0;
    t1_sel = '0;
    s1_sel = '0;
    for (int v = 0; v < 6; v++) begin
      diff2_sel |= class1[v] ? diff2[v] : 16'd0;
      exchange2_sel |= class1[v] & exchange2[v];
      sum2_sel |= class1[v] ? sum2[v] : 17'd0;
      c_after1_sel |= class1[v] ? c_after1[v] : 16'd0;
      t1_sel |= class1[v] ? t1_candidate[v] : 17'd0;
      s1_sel |= class1[v] ? s1_candidate[v] : 4'd0;
    end

    qe2_sel = '0;
    norm2_sel = '0;
    shift2_sel = '0;
    lps2_sel = 1'b0;
    index2_sel = '0;
    mps2_sel = 1'b0;
    nmps2_sel = '0;
    nlps2_sel = '0;
    swap2_sel = 1'b0;
    for (int g = 0; g < 3; g++) begin
      qe2_sel |= group1[g] ? qe2[g] : 16'd0;
      norm2_sel |= group1[g] ? norm2[g] : 16'd0;
      shift2_sel |= group1[g] ? shift2[g] : 4'd0;
      lps2_sel |= group1[g] & lps2[g];
      index2_sel |= group1[g] ? index2_in[g] : 6'd0;
      mps2_sel |= group1[g] & mps2_in[g];
      nmps2_sel |= group1[g] ? nmps2[g] : 6'd0;
      nlps2_sel |= group1[g] ? nlps2[g] : 6'd0;
      swap2_sel |= group1[g] & swap2[g];
    end
  end

  // SECOND SYMBOL OUTCOME

  logic [5:0]  class2;
  logic [15:0] a_next;
  logic [15:0] c_next;
  logic [16:0] t2_sel;
  logic [3:0]  s2_sel;

  always_comb begin
    class2 = '0;
    class2[KEEP] = !lps2_sel && diff2_sel[15];
    class2[MPS_DIFF] = !lps2_sel && !diff2_sel[15] && !exchange2_sel;
    class2[MPS_QE] = !lps2_sel && !diff2_sel[15] && exchange2_sel;
    class2[LPS_QE] = lps2_sel && !exchange2_sel;
    class2[LPS_DIFF1] = lps2_sel && exchange2_sel && diff2_sel[14];
    class2[LPS_DIFF2] = lps2_sel && exchange2_sel && !diff2_sel[14];
  end

  always_comb begin
    unique case (1'b1)
      class2[KEEP]: begin
        a_next = diff2_sel;
        c_next = sum2_sel[15:0];
        t2_sel = sum2_sel;
        s2_sel = 4'd0;
      end
      class2[MPS_DIFF], class2[LPS_DIFF1]: begin
        a_next = {diff2_sel[14:0], 1'b0};
        c_next = {sum2_sel[14:0], 1'b0};
        t2_sel = sum2_sel;
        s2_sel = 4'd1;
      end
      class2[MPS_QE]: begin
        a_next = {qe2_sel[14:0], 1'b0};
        c_next = {c_after1_sel[14:0], 1'b0};
        t2_sel = {1'b0, c_after1_sel};
        s2_sel = 4'd1;
      end
      class2[LPS_QE]: begin
        a_next = norm2_sel;
        c_next = c_after1_sel << shift2_sel;
        t2_sel = {1'b0, c_after1_sel};
        s2_sel = shift2_sel;
      end
      default: begin
        a_next = {diff2_sel[13:0], 2'b0};
        c_next = {sum2_sel[13:0], 2'b0};
        t2_sel = sum2_sel;
        s2_sel = 4'd2;
      end
    endcase
  end

  // CONTEXT UPDATE

  logic [5:0] new_index1;
  logic       new_mps1;
  logic [5:0] new_index2;
  logic       new_mps2;
  logic       block_done;

  assign block_done = loop_last || loop_empty;

  always_comb begin
    new_index1 = loop_index1;
    new_mps1 = loop_mps1;
    if (class1[MPS_DIFF] || class1[MPS_QE]) begin
      new_index1 = row1.nmps;
    end
    if (class1[LPS_QE] || class1[LPS_DIFF1] || class1[LPS_DIFF2]) begin
      new_index1 = row1.nlps;
      new_mps1 = loop_mps1 ^ row1.swap;
    end

    new_index2 = index2_sel;
    new_mps2 = mps2_sel;
    if (class2[MPS_DIFF] || class2[MPS_QE]) begin
      new_index2 = nmps2_sel;
    end
    if (class2[LPS_QE] || class2[LPS_DIFF1] || class2[LPS_DIFF2]) begin
      new_index2 = nlps2_sel;
      new_mps2 = mps2_sel ^ swap2_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_reg <= 16'h8000;
      c_reg <= 16'd0;
      for (int k = 0; k < CONTEXTS; k++) begin
        {context_index[k], context_mps[k]} <= initial_state(5'(k));
      end
    end else if (block_done) begin
      a_reg <= 16'h8000;
      c_reg <= 16'd0;
      for (int k = 0; k < CONTEXTS; k++) begin
        {context_index[k], context_mps[k]} <= initial_state(5'(k));
      end
    end else begin
      a_reg <= a_next;
      c_reg <= c_next;
      for (int k = 0; k < CONTEXTS; k++) begin
        if (loop_sym2 && loop_cx2 == 5'(k)) begin
          context_index[k] <= new_index2;
          context_mps[k] <= new_mps2;
        end else if (loop_sym1 && loop_cx1 == 5'(k)) begin
          context_index[k] <= new_index1;
          context_mps[k] <= new_mps1;
        end
      end
    end
  end

  // PREFETCH FOR THE NEXT PAIR

  // The next pair's states are read now, with this cycle's updates
  // forwarded, so the loop starts from registered state indices.
  function automatic logic [6:0] table_read(input logic [4:0] cx,
                                            input logic [5:0] index_table [CONTEXTS],
                                            input logic mps_table [CONTEXTS]);
    logic [6:0] entry;

    entry = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (cx == 5'(k)) begin
        entry = {index_table[k], mps_table[k]};
      end
    end
    return entry;
  endfunction

  logic [6:0] fetched1;
  logic [6:0] fetched2;

  always_comb begin
    if (block_done) begin
      fetched1 = initial_state(in_cx1);
    end else if (loop_sym2 && in_cx1 == loop_cx2) begin
      fetched1 = {new_index2, new_mps2};
    end else if (loop_sym1 && in_cx1 == loop_cx1) begin
      fetched1 = {new_index1, new_mps1};
    end else begin
      fetched1 = table_read(in_cx1, context_index, context_mps);
    end

    if (block_done) begin
      fetched2 = initial_state(in_cx2);
    end else if (loop_sym2 && in_cx2 == loop_cx2) begin
      fetched2 = {new_index2, new_mps2};
    end else if (loop_sym1 && in_cx2 == loop_cx1) begin
      fetched2 = {new_index1, new_mps1};
    end else begin
      fetched2 = table_read(in_cx2, context_index, context_mps);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
      loop_sym1 <= 1'b0;
      loop_sym2 <= 1'b0;
      loop_pass <= 1'b0;
      loop_last <= 1'b0;
      loop_empty <= 1'b0;
      loop_same <= 1'b0;
      loop_index1 <= '0;
      loop_mps1 <= 1'b0;
      loop_index2 <= '0;
      loop_mps2 <= 1'b0;
    end else begin
      loop_valid <= in_valid;
      loop_sym1 <= in_sym1;
      loop_sym2 <= in_sym2;
      loop_pass <= in_pass;
      loop_last <= in_last;
      loop_empty <= in_empty;
      loop_same <= in_cx1 == in_cx2;
      {loop_index1, loop_mps1} <= fetched1;
      {loop_index2, loop_mps2} <= fetched2;
    end
  end

  always_ff @(posedge clk) begin
    loop_cx1 <= in_cx1;
    loop_cx2 <= in_cx2;
    loop_d1 <= in_d1;
    loop_d2 <= in_d2;
  end

  // BITS LEAVING THE LOOP

  logic        bits_valid;
  logic [16:0] bits_t1;
  logic [3:0]  bits_s1;
  logic [16:0] bits_t2;
  logic [3:0]  bits_s2;
  logic        bits_pass;
  logic        bits_last;
  logic        bits_empty;
  logic [15:0] flush_c;
  logic [15:0] flush_a;
  logic        loop_output;

  assign loop_output = loop_valid
      && (s1_sel != 4'd0 || s2_sel != 4'd0 || t1_sel[16] || t2_sel[16]
          || loop_pass || loop_last || loop_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= loop_output;
    end
  end

  always_ff @(posedge clk) begin
    bits_t1 <= t1_sel;
    bits_s1 <= s1_sel;
    bits_t2 <= t2_sel;
    bits_s2 <= s2_sel;
    bits_pass <= loop_pass;
    bits_last <= loop_last;
    bits_empty <= loop_empty;
    flush_c <= c_next;
    flush_a <= a_next;
  end

  // Flush (SETBITS): the fraction becomes 0x7FFF when C + A stays below
  // 2^16, else 0xFFFF.
  logic [16:0] flush_sum;
  logic        flush_high;

  assign flush_sum = {1'b0, flush_c} + {1'b0, flush_a};
  assign flush_high = flush_sum[16];

  // CREDIT

  // mq_ready counts every entry that may still reach the byte-out queue,
  // so that the queue never overflows and the loop never stalls.
  logic [2:0] queue_held;
  logic [3:0] in_flight;

  assign in_flight = 4'(queue_held) + 4'(in_valid) + 4'(loop_valid) + 4'(bits_valid)
      + 4'(accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_ready <= 1'b0;
    end else begin
      mq_ready <= in_flight < 4'(QUEUE_DEPTH);
    end
  end

  // BYTE OUT

  t1_mq_byte_out #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PASS_LENGTH_MARGIN(PASS_LENGTH_MARGIN)
  ) u_byte_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(bits_valid),
    .push_t1(bits_t1),
    .push_s1(bits_s1),
    .push_t2(bits_t2),
    .push_s2(bits_s2),
    .push_pass(bits_pass),
    .push_last(bits_last),
    .push_empty(bits_empty),
    .push_flush_high(flush_high),
    .held(queue_held),
    .out_valid(mq_out_valid),
    .out_ready(mq_out_ready),
    .out_byte_count(mq_byte_count),
    .out_bytes(mq_bytes),
    .out_pass_valid(mq_pass_valid),
    .out_pass_length(mq_pass_length),
    .out_block_end(mq_block_end),
    .out_block_length(mq_block_length)
  );

endmodule
