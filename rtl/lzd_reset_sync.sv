// Reset synchronizer

module lzd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Bypass the flops in test mode so that the tester owns the reset.
  assign rst = test_mode ? !rst_n_in : !stage2_q;

endmodule
