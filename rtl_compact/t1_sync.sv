// Two-flop synchronizer for one level signal.
module t1_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on purpose: the stages settle two edges after the source does.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
