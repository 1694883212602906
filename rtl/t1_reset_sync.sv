// Reset synchronizer: assertion and release both pass through two flops.
module t1_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  // Assertion is synchronous too, so that every register of the domain
  // enters reset on the same timed edge and no port sees a partial clear.
  always_ff @(posedge clk) begin
    rst_early <= ~rst_n;
    rst <= rst_early;
  end

endmodule
