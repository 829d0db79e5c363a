// Ring bench

module ring_tb;

  logic clk;
  logic [511:0] ring_in_data;
  logic [63:0] ring_in_ctrl;
  logic [511:0] ring_out_data;
  logic [63:0] ring_out_ctrl;
  logic [575:0] sent [$];
  int errors;

  lzd_ring dut (
    .clk(clk),
    .ring_in_data(ring_in_data),
    .ring_in_ctrl(ring_in_ctrl),
    .ring_out_data(ring_out_data),
    .ring_out_ctrl(ring_out_ctrl)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  initial begin
    logic [575:0] expected;
    errors = 0;
    $display("random words, output two cycles later");
    for (int step = 0; step < 500; step++) begin
      @(negedge clk);
      if (step >= 2) begin
        expected = sent.pop_front();
        if ({ring_out_ctrl, ring_out_data} !== expected) begin
          $display("BENCH FAIL step %0d: ring output differs", step);
          errors++;
        end
      end
      for (int word = 0; word < 16; word++) begin
        ring_in_data[32*word +: 32] = $urandom;
      end
      ring_in_ctrl = {$urandom, $urandom};
      if (step < 64) begin
        ring_in_data = 512'd1 << (step * 8);
        ring_in_ctrl = 64'd1 << step;
      end
      sent.push_back({ring_in_ctrl, ring_in_data});
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
