// Stripe-column state store: one 256x32 OpenRAM macro, write on port 0, read on port 1.
module t1_sram_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // INPUT REGISTERS
  logic        wr_csb_q;
  logic        rd_csb_q;
  logic [7:0]  wr_addr_n_q;     // complement, driven through inv_16
  logic [7:0]  rd_addr_n_q;     // complement, driven through inv_16
  logic [31:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_csb_q <= 1'b1;
      rd_csb_q <= 1'b1;
    end else begin
      wr_csb_q <= ~wr_en;
      rd_csb_q <= ~rd_en;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_n_q <= ~wr_addr;
    rd_addr_n_q <= ~rd_addr;
    wr_data_q <= wr_data;
  end

  // ADDRESS DRIVERS
  // The macro's address pins allow 40 ps of slew at ss, which only an inv_16
  // placed at the pin meets, so the flops hold the complement.
  logic [7:0] wr_addr_pin;
  logic [7:0] rd_addr_pin;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_addr_drive
    sky130_fd_sc_hd__inv_16 u_wr_addr_inv (
      .A(wr_addr_n_q[bit_index]),
      .Y(wr_addr_pin[bit_index])
    );
    sky130_fd_sc_hd__inv_16 u_rd_addr_inv (
      .A(rd_addr_n_q[bit_index]),
      .Y(rd_addr_pin[bit_index])
    );
  end

  // PORT CLOCK GATES
  // Each gate also passes the edge after an access, because the macro builds
  // its wordline from the chip select it registered, and a stopped clock would
  // hold a selected row open. Every gate passes while rst is asserted, which
  // clears whatever the macro held at power-on or after a scan test.
  logic wr_clk;
  logic rd_clk;
  logic wr_selected_before;
  logic rd_selected_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_selected_before <= 1'b0;
      rd_selected_before <= 1'b0;
    end else begin
      wr_selected_before <= ~wr_csb_q;
      rd_selected_before <= ~rd_csb_q;
    end
  end

  t1_clock_gate u_wr_gate (
    .clk(clk),
    .enable(~wr_csb_q | wr_selected_before | rst),
    .test_enable(scan_en),
    .gclk(wr_clk)
  );

  t1_clock_gate u_rd_gate (
    .clk(clk),
    .enable(~rd_csb_q | rd_selected_before | rst),
    .test_enable(scan_en),
    .gclk(rd_clk)
  );

  // MACRO
  logic [31:0] dout0_unused;
  logic [31:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(wr_clk),
    .csb0(wr_csb_q),
    .web0(1'b0),
    .wmask0(4'b1111),
    .addr0(wr_addr_pin),
    .din0(wr_data_q),
    .dout0(dout0_unused),
    .clk1(rd_clk),
    .csb1(rd_csb_q),
    .addr1(rd_addr_pin),
    .dout1(dout1)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

  // GATED CLOCK CHECKS
  // Sampled at the falling edge of clk, the gated clock is still high exactly
  // when the rising edge before passed, and $past of a chip-select flop is the
  // value that the macro registered on that edge.
  wr_trailing_deselect: assert property (@(negedge clk)
    (wr_clk && !$past(wr_csb_q)) |=> wr_clk)
    else $error("t1_sram_256x32: write port (clk0) stopped after a selected edge");

  rd_trailing_deselect: assert property (@(negedge clk)
    (rd_clk && !$past(rd_csb_q)) |=> rd_clk)
    else $error("t1_sram_256x32: read port (clk1) stopped after a selected edge");

  wr_passes_in_reset: assert property (@(negedge clk)
    $past(rst) |-> wr_clk)
    else $error("t1_sram_256x32: write port (clk0) blocked during reset");

  rd_passes_in_reset: assert property (@(negedge clk)
    $past(rst) |-> rd_clk)
    else $error("t1_sram_256x32: read port (clk1) blocked during reset");

  wr_no_lost_access: assert property (@(negedge clk)
    !$past(wr_csb_q) |-> wr_clk)
    else $error("t1_sram_256x32: write port (clk0) blocked while selected");

  rd_no_lost_access: assert property (@(negedge clk)
    !$past(rd_csb_q) |-> rd_clk)
    else $error("t1_sram_256x32: read port (clk1) blocked while selected");

  // scan_en is a port that may change in either phase, so its samples on both
  // sides of the rising edge are accepted.
  wr_no_extra_edge: assert property (@(negedge clk)
    wr_clk |-> !$past(wr_csb_q) || !$past(wr_csb_q, 2) || $past(rst) || $past(scan_en) || scan_en)
    else $error("t1_sram_256x32: write port (clk0) passed an edge with no access, reset or shift");

  rd_no_extra_edge: assert property (@(negedge clk)
    rd_clk |-> !$past(rd_csb_q) || !$past(rd_csb_q, 2) || $past(rst) || $past(scan_en) || scan_en)
    else $error("t1_sram_256x32: read port (clk1) passed an edge with no access, reset or shift");

endmodule
