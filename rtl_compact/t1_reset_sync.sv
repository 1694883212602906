// Reset synchronizer: assertion and release both pass through two flops.
module t1_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  // Assertion is synchronous too, so that every register of the domain
  // enters reset on the same timed edge and no port sees a partial clear.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    rst_early <= stage1;
  end

  // The domain's logic takes its reset one cycle after the synchronizer's
  // output, so that in_ready can fall a cycle before the logic is cleared.
  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

endmodule
