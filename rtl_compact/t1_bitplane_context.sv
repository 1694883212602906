// Context formation for one coded stripe column, in the standard's coding order.
module t1_bitplane_context (
  input  logic [1:0]  band,
  input  logic        pass_mr,
  input  logic [3:0]  bit_value,
  input  logic [3:1]  sig_old,         // before this column was coded
  input  logic [2:0]  sig_new,         // after this column was coded
  input  logic [3:0]  refined,
  input  logic [3:0]  sign,
  input  logic        sign_above,
  input  logic        sign_below,
  input  logic [3:0]  left_sig,
  input  logic [3:0]  left_sign,
  input  logic [3:0]  right_sig,
  input  logic [3:0]  right_sign,
  input  logic [2:0]  above_sig,       // columns c-1, c, c+1 of the row above
  input  logic [2:0]  below_sig,       // columns c-1, c, c+1 of the row below
  input  logic [5:0]  marker,
  output logic [71:0] entry            // run, two uniform, two per row, marker
);

  localparam logic [4:0] CX_RUN = 5'd17;
  localparam logic [4:0] CX_UNIFORM = 5'd18;

  // ZERO CODING LABEL
  function automatic logic [4:0] zero_label(
    input logic [1:0] band_code,
    input logic [1:0] h_count,
    input logic [1:0] v_count,
    input logic [2:0] d_count
  );
    logic [1:0] major;
    logic [1:0] minor;
    logic [2:0] hv_count;
    logic [4:0] label;

    major = (band_code == 2'd1) ? v_count : h_count;
    minor = (band_code == 2'd1) ? h_count : v_count;
    hv_count = {1'b0, h_count} + {1'b0, v_count};

    if (band_code == 2'd3) begin
      if (d_count >= 3'd3)
        label = 5'd8;
      else if (d_count == 3'd2)
        label = (hv_count != 3'd0) ? 5'd7 : 5'd6;
      else if (d_count == 3'd1)
        label = (hv_count >= 3'd2) ? 5'd5 : (hv_count == 3'd1) ? 5'd4 : 5'd3;
      else
        label = (hv_count >= 3'd2) ? 5'd2 : (hv_count == 3'd1) ? 5'd1 : 5'd0;
    end else begin
      if (major == 2'd2)
        label = 5'd8;
      else if (major == 2'd1)
        label = (minor != 2'd0) ? 5'd7 : (d_count != 3'd0) ? 5'd6 : 5'd5;
      else if (minor == 2'd2)
        label = 5'd4;
      else if (minor == 2'd1)
        label = 5'd3;
      else
        label = (d_count >= 3'd2) ? 5'd2 : (d_count == 3'd1) ? 5'd1 : 5'd0;
    end

    return label;
  endfunction

  // SIGN CODING LABEL AND XOR BIT
  // A contribution is coded as {positive, negative}, and zero has both bits clear.
  function automatic logic [5:0] sign_entry(
    input logic [1:0] h_contribution,
    input logic [1:0] v_contribution,
    input logic       sample_sign
  );
    logic [4:0] label;
    logic       flip;

    flip = h_contribution[0] | (~h_contribution[1] & v_contribution[0]);

    if (h_contribution == 2'b00)
      label = (v_contribution == 2'b00) ? 5'd9 : 5'd10;
    else if (v_contribution == 2'b00)
      label = 5'd12;
    else if (h_contribution == v_contribution)
      label = 5'd13;
    else
      label = 5'd11;

    return {label, sample_sign ^ flip};
  endfunction

  function automatic logic [1:0] contribution(
    input logic first_sig,
    input logic first_sign,
    input logic second_sig,
    input logic second_sign
  );
    logic [1:0] positive;
    logic [1:0] negative;

    positive = {1'b0, first_sig & ~first_sign} + {1'b0, second_sig & ~second_sign};
    negative = {1'b0, first_sig & first_sign} + {1'b0, second_sig & second_sign};
    return {positive > negative, negative > positive};
  endfunction

  // RUN INTERRUPTION
  logic       run_any;
  logic [1:0] run_first;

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

  // PER ROW ENTRIES
  logic [5:0] row_code [4];
  logic [5:0] row_sign [4];

  for (genvar j = 0; j < 4; j++) begin : g_row
    logic       up_sig;
    logic       up_sign;
    logic       down_sig;
    logic       down_sign;
    logic       up_left;
    logic       up_right;
    logic       down_left;
    logic       down_right;
    logic [1:0] h_count;
    logic [1:0] v_count;
    logic [2:0] d_count;
    logic [4:0] refine_label;

    if (j == 0) begin : g_top_row
      assign up_sig = above_sig[1];
      assign up_sign = sign_above;
      assign up_left = above_sig[0];
      assign up_right = above_sig[2];
    end else begin : g_inner_up
      assign up_sig = sig_new[j-1];
      assign up_sign = sign[j-1];
      assign up_left = left_sig[j-1];
      assign up_right = right_sig[j-1];
    end

    if (j == 3) begin : g_bottom_row
      assign down_sig = below_sig[1];
      assign down_sign = sign_below;
      assign down_left = below_sig[0];
      assign down_right = below_sig[2];
    end else begin : g_inner_down
      assign down_sig = sig_old[j+1];
      assign down_sign = sign[j+1];
      assign down_left = left_sig[j+1];
      assign down_right = right_sig[j+1];
    end

    assign h_count = {1'b0, left_sig[j]} + {1'b0, right_sig[j]};
    assign v_count = {1'b0, up_sig} + {1'b0, down_sig};
    assign d_count = {2'b0, up_left} + {2'b0, up_right} + {2'b0, down_left} + {2'b0, down_right};

    assign refine_label = refined[j] ? 5'd16
                        : ((h_count != 2'd0) || (v_count != 2'd0) || (d_count != 3'd0)) ? 5'd15
                        : 5'd14;

    assign row_code[j] = pass_mr ? {refine_label, bit_value[j]}
                                 : {zero_label(band, h_count, v_count, d_count), bit_value[j]};
    assign row_sign[j] = sign_entry(contribution(left_sig[j], left_sign[j], right_sig[j], right_sign[j]),
                                    contribution(up_sig, up_sign, down_sig, down_sign),
                                    sign[j]);
  end

  // SLOTS IN CODING ORDER
  assign entry = {marker,
                  row_sign[3], row_code[3],
                  row_sign[2], row_code[2],
                  row_sign[1], row_code[1],
                  row_sign[0], row_code[0],
                  CX_UNIFORM, run_first[0],
                  CX_UNIFORM, run_first[1],
                  CX_RUN, run_any};

endmodule
