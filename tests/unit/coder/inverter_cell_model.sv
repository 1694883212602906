// Functional model of the 16x inverter that drives the SRAM address pins.
module sky130_fd_sc_hd__inv_16 (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
