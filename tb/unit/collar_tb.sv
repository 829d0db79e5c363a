// Collar and macro model bench

module collar_tb;

  logic clk;
  logic rst;
  logic test_en;
  logic bist_mode;
  logic bist_clear;
  logic bist_valid;
  logic bist_write;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [2:0] fail;
  logic [2:0][7:0] fail_addr;

  logic sp_ce;
  logic sp_we;
  logic [7:0] sp_addr;
  logic [127:0] sp_wdata;
  logic [127:0] sp_rdata;
  logic rf128_wen;
  logic [6:0] rf128_waddr;
  logic [63:0] rf128_wdata;
  logic rf128_ren;
  logic [6:0] rf128_raddr;
  logic [63:0] rf128_rdata;
  logic rf64_wen;
  logic [5:0] rf64_waddr;
  logic [63:0] rf64_wdata;
  logic rf64_ren;
  logic [5:0] rf64_raddr;
  logic [63:0] rf64_rdata;

  string target;
  int stuck_row;
  logic [2:0] expect_fail;
  int errors;
  int cycle;

  initial clk = 1'b0;
  always #1 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  lzd_sram_sp256x128 u_sp (
    .clk(clk),
    .rst(rst),
    .ce(sp_ce),
    .we(sp_we),
    .addr(sp_addr),
    .wdata(sp_wdata),
    .rdata(sp_rdata),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(fail[0]),
    .bist_fail_addr(fail_addr[0])
  );

  lzd_sram_rf128x64 u_rf128 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .wen(rf128_wen),
    .waddr(rf128_waddr),
    .wdata(rf128_wdata),
    .ren(rf128_ren),
    .raddr(rf128_raddr),
    .rdata(rf128_rdata),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(fail[1]),
    .bist_fail_addr(fail_addr[1])
  );

  lzd_sram_rf64x64 u_rf64 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .wen(rf64_wen),
    .waddr(rf64_waddr),
    .wdata(rf64_wdata),
    .ren(rf64_ren),
    .raddr(rf64_raddr),
    .rdata(rf64_rdata),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(fail[2]),
    .bist_fail_addr(fail_addr[2])
  );

  // Scramble the functional inputs
  // They must have no effect while the collars own the macros.
  task automatic scramble();
    sp_ce <= 1'($urandom);
    sp_we <= 1'($urandom);
    sp_addr <= 8'($urandom);
    sp_wdata <= {$urandom, $urandom, $urandom, $urandom};
    rf128_wen <= 1'($urandom);
    rf128_waddr <= 7'($urandom);
    rf128_wdata <= {$urandom, $urandom};
    rf128_ren <= 1'($urandom);
    rf128_raddr <= 7'($urandom);
    rf64_wen <= 1'($urandom);
    rf64_waddr <= 6'($urandom);
    rf64_wdata <= {$urandom, $urandom};
    rf64_ren <= 1'($urandom);
    rf64_raddr <= 6'($urandom);
  endtask

  task automatic idle_functional();
    sp_ce <= 1'b0;
    sp_we <= 1'b0;
    rf128_wen <= 1'b0;
    rf128_ren <= 1'b0;
    rf64_wen <= 1'b0;
    rf64_ren <= 1'b0;
  endtask

  task automatic operation(input logic write, input int address, input logic value);
    @(negedge clk);
    bist_valid <= 1'b1;
    bist_write <= write;
    bist_addr <= 8'(address);
    bist_data <= value;
    scramble();
  endtask

  // Run March C- over 256 rows
  task automatic march();
    @(negedge clk);
    bist_mode <= 1'b1;
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    @(negedge clk);
    if (fail != '0) begin
      $display("BENCH FAIL flags %b not cleared", fail);
      errors++;
    end
    for (int row = 0; row < 256; row++) begin
      operation(1'b1, row, 1'b0);
    end
    for (int row = 0; row < 256; row++) begin
      operation(1'b0, row, 1'b0);
      operation(1'b1, row, 1'b1);
    end
    for (int row = 0; row < 256; row++) begin
      operation(1'b0, row, 1'b1);
      operation(1'b1, row, 1'b0);
    end
    for (int row = 255; row >= 0; row--) begin
      operation(1'b0, row, 1'b0);
      operation(1'b1, row, 1'b1);
    end
    for (int row = 255; row >= 0; row--) begin
      operation(1'b0, row, 1'b1);
      operation(1'b1, row, 1'b0);
    end
    for (int row = 0; row < 256; row++) begin
      operation(1'b0, row, 1'b0);
    end
    @(negedge clk);
    bist_valid <= 1'b0;
    idle_functional();
    repeat (4) @(negedge clk);
    bist_mode <= 1'b0;
    @(negedge clk);
  endtask

  // Check functional write and read
  task automatic functional_check();
    logic [127:0] sp_expect [4];
    logic [63:0] rf128_expect [4];
    logic [63:0] rf64_expect [4];
    for (int index = 0; index < 4; index++) begin
      sp_expect[index] = {$urandom, $urandom, $urandom, $urandom};
      rf128_expect[index] = {$urandom, $urandom};
      rf64_expect[index] = {$urandom, $urandom};
      @(negedge clk);
      sp_ce <= 1'b1;
      sp_we <= 1'b1;
      sp_addr <= 8'(index * 67);
      sp_wdata <= sp_expect[index];
      rf128_wen <= 1'b1;
      rf128_waddr <= 7'(index * 31);
      rf128_wdata <= rf128_expect[index];
      rf64_wen <= 1'b1;
      rf64_waddr <= 6'(index * 13);
      rf64_wdata <= rf64_expect[index];
    end
    for (int index = 0; index < 4; index++) begin
      @(negedge clk);
      sp_ce <= 1'b1;
      sp_we <= 1'b0;
      sp_addr <= 8'(index * 67);
      rf128_wen <= 1'b0;
      rf128_ren <= 1'b1;
      rf128_raddr <= 7'(index * 31);
      rf64_wen <= 1'b0;
      rf64_ren <= 1'b1;
      rf64_raddr <= 6'(index * 13);
      @(negedge clk);
      idle_functional();
      @(negedge clk);
      if (sp_rdata != sp_expect[index] || rf128_rdata != rf128_expect[index] || rf64_rdata != rf64_expect[index]) begin
        $display("BENCH FAIL functional read %0d wrong", index);
        errors++;
      end
    end
    @(negedge clk);
    idle_functional();
  endtask

  // Compare the flags with the fault the run asked for
  task automatic check_flags(input string label, input logic [2:0] expect_fail, input int expect_addr);
    for (int index = 0; index < 3; index++) begin
      if (fail[index] !== expect_fail[index] || (expect_fail[index] && fail_addr[index] !== 8'(expect_addr))) begin
        $display("BENCH FAIL %s: collar %0d fail %b address %0d, expected %b address %0d", label, index,
                 fail[index], fail_addr[index], expect_fail[index], expect_addr);
        errors++;
      end
    end
    $display("%s: flags %b, addresses %0d %0d %0d", label, fail, fail_addr[0], fail_addr[1], fail_addr[2]);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst = 1'b1;
    test_en = 1'b0;
    bist_mode = 1'b0;
    bist_clear = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    idle_functional();

    // Work out the expected result
    expect_fail = '0;
    stuck_row = 0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      expect_fail[0] = target == $sformatf("%m.u_sp.u_macro");
      expect_fail[1] = target == $sformatf("%m.u_rf128.u_macro");
      expect_fail[2] = target == $sformatf("%m.u_rf64.u_macro");
      if (expect_fail == '0) begin
        $display("BENCH FAIL stuck_macro %s names no macro under %m", target);
        errors++;
      end
      void'($value$plusargs("stuck_row=%d", stuck_row));
    end

    repeat (3) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    check_flags("after reset", 3'b000, 0);

    $display("functional access before BIST");
    if (expect_fail == '0) begin
      functional_check();
    end

    $display("March C- run 1");
    march();
    check_flags("run 1", expect_fail, stuck_row);

    $display("March C- run 2 after clear");
    march();
    check_flags("run 2", expect_fail, stuck_row);

    $display("functional access after BIST");
    if (expect_fail == '0) begin
      functional_check();
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
