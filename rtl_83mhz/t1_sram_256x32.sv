// Stripe-column state store: one 256x32 OpenRAM macro, write on port 0, read on port 1.
module t1_sram_256x32 (
  input  logic        clk,
  input  logic        rst,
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

  // MACRO
  logic [31:0] dout0_unused;
  logic [31:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(wr_csb_q),
    .web0(1'b0),
    .wmask0(4'b1111),
    .addr0(wr_addr_pin),
    .din0(wr_data_q),
    .dout0(dout0_unused),
    .clk1(clk),
    .csb1(rd_csb_q),
    .addr1(rd_addr_pin),
    .dout1(dout1)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
