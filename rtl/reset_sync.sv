// ----------------------------------------------------------------
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ----------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // The pin is sampled like data. Assertion and release both reach the
  // logic on clock edges.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_sync_n = test_mode ? rst_n : stage2_q;

endmodule
