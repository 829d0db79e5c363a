// Synchronizer and clock gate bench

module misc_tb;

  logic clk;
  logic rst;
  logic sync_d;
  logic sync_q0;
  logic sync_q1;
  logic rst_n_in;
  logic test_mode;
  logic core_rst;
  logic gate_en;
  logic gate_random;
  logic test_random;
  logic test_en;
  logic gclk;
  logic [7:0] count;
  logic [7:0] gated_q;
  logic [7:0] expect_q;
  logic [7:0] history [3];
  int errors;

  initial clk = 1'b0;
  always #1 clk = !clk;

  lzd_sync u_sync0 (
    .clk(clk),
    .rst(rst),
    .d(sync_d),
    .q(sync_q0)
  );

  lzd_sync #(.RESET_VALUE(1'b1)) u_sync1 (
    .clk(clk),
    .rst(rst),
    .d(sync_d),
    .q(sync_q1)
  );

  lzd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  lzd_clock_gate u_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(test_en),
    .gclk(gclk)
  );

  // Count on the free clock and sample on the gated one
  // Drive the enables from flops, as the design does.
  always @(posedge clk) begin
    count <= count + 8'd1;
    gate_en <= gate_random;
    test_en <= test_random;
  end

  always @(posedge gclk) begin
    gated_q <= count;
  end

  // Model the gated flop from the enables seen before each edge
  always @(posedge clk) begin
    if (gate_en || test_en) begin
      expect_q <= count;
    end
  end

  always @(posedge clk) begin
    history[0] <= {7'd0, sync_d};
    history[1] <= history[0];
    history[2] <= history[1];
  end

  task automatic expect_bit(input string label, input logic actual, input logic wanted);
    if (actual !== wanted) begin
      $display("BENCH FAIL %s is %b, expected %b", label, actual, wanted);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    count = 8'd0;
    gated_q = 8'd0;
    expect_q = 8'd0;
    rst = 1'b1;
    sync_d = 1'b0;
    rst_n_in = 1'b0;
    test_mode = 1'b0;
    gate_random = 1'b0;
    test_random = 1'b0;

    $display("synchronizer reset values");
    repeat (2) @(posedge clk);
    @(negedge clk);
    expect_bit("sync0 in reset", sync_q0, 1'b0);
    expect_bit("sync1 in reset", sync_q1, 1'b1);

    $display("synchronizer latency");
    @(negedge clk);
    rst = 1'b0;
    for (int step = 0; step < 40; step++) begin
      @(negedge clk);
      sync_d = 1'($urandom);
      if (step > 3) begin
        expect_bit("sync0 output", sync_q0, history[1][0]);
        expect_bit("sync1 output", sync_q1, history[1][0]);
      end
    end

    $display("reset synchronizer");
    @(negedge clk);
    rst_n_in = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    expect_bit("reset held", core_rst, 1'b1);
    rst_n_in = 1'b1;
    @(posedge clk);
    @(negedge clk);
    expect_bit("reset after one edge", core_rst, 1'b1);
    @(posedge clk);
    @(negedge clk);
    expect_bit("reset after two edges", core_rst, 1'b0);
    rst_n_in = 1'b0;
    @(posedge clk);
    @(negedge clk);
    expect_bit("assert after one edge", core_rst, 1'b0);
    @(posedge clk);
    @(negedge clk);
    expect_bit("assert after two edges", core_rst, 1'b1);
    test_mode = 1'b1;
    rst_n_in = 1'b1;
    #0;
    expect_bit("test mode release", core_rst, 1'b0);
    @(posedge clk);
    @(negedge clk);
    rst_n_in = 1'b0;
    #0;
    expect_bit("test mode assert", core_rst, 1'b1);
    test_mode = 1'b0;

    $display("clock gate");
    for (int step = 0; step < 200; step++) begin
      @(negedge clk);
      gate_random = 1'($urandom);
      test_random = ($urandom % 8) == 0;
      if (gated_q !== expect_q) begin
        $display("BENCH FAIL gated flop %0d, expected %0d", gated_q, expect_q);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
