// Result ring stages

module lzd_ring (
  input  logic clk,
  input  logic [511:0] ring_in_data,
  input  logic [63:0] ring_in_ctrl,
  output logic [511:0] ring_out_data,
  output logic [63:0] ring_out_ctrl
);

  logic [511:0] stage1_data;
  logic [63:0] stage1_ctrl;
  logic [511:0] stage2_data;
  logic [63:0] stage2_ctrl;

  // Pass the ring through without reset
  // The accelerator's ring must keep moving while the core is in reset.
  always_ff @(posedge clk) begin
    stage1_data <= ring_in_data;
    stage1_ctrl <= ring_in_ctrl;
    stage2_data <= stage1_data;
    stage2_ctrl <= stage1_ctrl;
  end

  assign ring_out_data = stage2_data;
  assign ring_out_ctrl = stage2_ctrl;

endmodule
