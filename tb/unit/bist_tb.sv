// BIST engine bench

module bist_tb;

  logic clk;
  logic rst;
  logic dec_idle;
  logic apb_start;
  logic tap_start_req;
  logic tap_start_ack;
  logic refused_clear;
  logic [11:0] macro_fail;
  logic [11:0][7:0] macro_fail_addr;
  logic bist_mode;
  logic bist_clear;
  logic bist_valid;
  logic bist_write;
  logic bist_data;
  logic [7:0] bist_addr;
  logic status_running;
  logic status_done;
  logic status_pass;
  logic status_refused;
  logic status_source;
  logic [11:0] status_fail;
  logic [11:0][7:0] status_fail_addr;
  logic status_toggle;

  lzd_bist dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .dec_idle(dec_idle),
    .apb_start(apb_start),
    .tap_start_req(tap_start_req),
    .tap_start_ack(tap_start_ack),
    .refused_clear(refused_clear),
    .macro_fail(macro_fail),
    .macro_fail_addr(macro_fail_addr),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .status_running(status_running),
    .status_done(status_done),
    .status_pass(status_pass),
    .status_refused(status_refused),
    .status_source(status_source),
    .status_fail(status_fail),
    .status_fail_addr(status_fail_addr),
    .status_toggle(status_toggle)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Twelve collars in the order of the macro numbers
  for (genvar index = 0; index < 8; index++) begin : g_history
    lzd_sram_sp256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(1'b0),
      .we(1'b0),
      .addr(8'd0),
      .wdata(128'd0),
      .rdata(),
      .test_en(1'b0),
      .bist_mode(bist_mode),
      .bist_clear(bist_clear),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_fail(macro_fail[index]),
      .bist_fail_addr(macro_fail_addr[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_desc
    lzd_sram_rf128x64 u_sram (
      .clk(clk),
      .rst(rst),
      .test_en(1'b0),
      .wen(1'b0),
      .waddr(7'd0),
      .wdata(64'd0),
      .ren(1'b0),
      .raddr(7'd0),
      .rdata(),
      .bist_mode(bist_mode),
      .bist_clear(bist_clear),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_fail(macro_fail[8 + index]),
      .bist_fail_addr(macro_fail_addr[8 + index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_in
    lzd_sram_rf64x64 u_sram (
      .clk(clk),
      .rst(rst),
      .test_en(1'b0),
      .wen(1'b0),
      .waddr(6'd0),
      .wdata(64'd0),
      .ren(1'b0),
      .raddr(6'd0),
      .rdata(),
      .bist_mode(bist_mode),
      .bist_clear(bist_clear),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_fail(macro_fail[10 + index]),
      .bist_fail_addr(macro_fail_addr[10 + index])
    );
  end

  int errors;
  int cycle;
  int cycles;
  string path;
  string scope;
  string target;
  int stuck_row;
  int stuck_macro;
  logic [127:0] status_before;
  logic [127:0] status_now;
  logic toggle_before;
  logic change_pending;
  int change_cycle;
  int flip_cycle;
  int flips;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  assign status_now = {11'd0, status_running, status_done, status_pass, status_refused, status_source,
                       status_fail, status_fail_addr};

  // Check that every status change is followed by a spaced toggle edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      change_pending = 1'b1;
      change_cycle = cycle;
      flip_cycle = -100;
    end else begin
      if (status_now != status_before && !change_pending) begin
        change_pending = 1'b1;
        change_cycle = cycle;
      end
      if (status_toggle != toggle_before) begin
        flips++;
        if (!change_pending) begin
          fail("toggle edge without a status change");
        end
        if (cycle - flip_cycle < 48) begin
          fail($sformatf("toggle edges %0d cycles apart", cycle - flip_cycle));
        end
        change_pending = status_now != status_before;
        change_cycle = cycle;
        flip_cycle = cycle;
      end
      if (change_pending && cycle - change_cycle > 50) begin
        fail("status change without a toggle edge");
        change_pending = 1'b0;
      end
    end
    status_before = status_now;
    toggle_before = status_toggle;
  end

  // Check the collar port while a run is active
  always @(posedge clk) begin
    if (!rst && bist_valid && !bist_mode) begin
      fail("operation outside BIST mode");
    end
  end

  task automatic pulse_apb();
    apb_start = 1'b1;
    @(negedge clk);
    apb_start = 1'b0;
  endtask

  task automatic clear_refused();
    refused_clear = 1'b1;
    @(negedge clk);
    refused_clear = 1'b0;
  endtask

  task automatic wait_done(output int cycles);
    int start;
    start = cycle;
    while (!status_done && cycle - start < 4000) begin
      @(negedge clk);
    end
    cycles = cycle - start;
    if (!status_done || status_running) begin
      fail("run did not finish");
    end
  endtask

  task automatic expect_status(input string label, input logic running, input logic done, input logic pass,
                               input logic refused, input logic source);
    if ({status_running, status_done, status_pass, status_refused, status_source} !== {running, done, pass, refused, source}) begin
      fail($sformatf("%s: running %b done %b pass %b refused %b source %b", label, status_running, status_done,
                     status_pass, status_refused, status_source));
    end
  endtask

  task automatic expect_result(input string label);
    for (int index = 0; index < 12; index++) begin
      if (status_fail[index] !== (index == stuck_macro)) begin
        fail($sformatf("%s: macro %0d fail flag %b", label, index, status_fail[index]));
      end
      if (index == stuck_macro && status_fail_addr[index] !== 8'(stuck_row)) begin
        fail($sformatf("%s: macro %0d first failing address %0d, expected %0d", label, index,
                       status_fail_addr[index], stuck_row));
      end
    end
    if (status_pass !== (stuck_macro < 0)) begin
      fail($sformatf("%s: pass %b", label, status_pass));
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    flips = 0;
    rst = 1'b1;
    dec_idle = 1'b1;
    apb_start = 1'b0;
    tap_start_req = 1'b0;
    refused_clear = 1'b0;

    // Work out which macro should fail
    stuck_macro = -1;
    stuck_row = 0;
    scope = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target)) begin
      for (int index = 0; index < 12; index++) begin
        if (index < 8) begin
          path = $sformatf("%s.g_history[%0d].u_sram.u_macro", scope, index);
        end else if (index < 10) begin
          path = $sformatf("%s.g_desc[%0d].u_sram.u_macro", scope, index - 8);
        end else begin
          path = $sformatf("%s.g_in[%0d].u_sram.u_macro", scope, index - 10);
        end
        if (path == target) begin
          stuck_macro = index;
        end
      end
      if (stuck_macro < 0) begin
        fail($sformatf("stuck_macro %s names no macro under %s", target, scope));
      end
      void'($value$plusargs("stuck_row=%d", stuck_row));
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    expect_status("after reset", 0, 0, 0, 0, 0);

    $display("start from APB");
    pulse_apb();
    expect_status("APB start", 1, 0, 0, 0, 0);
    if (!bist_mode) begin
      fail("bist_mode low while running");
    end
    wait_done(cycles);
    $display("FIGURE bist_cycles %0d", cycles + 1);
    expect_status("APB run", 0, 1, stuck_macro < 0, 0, 0);
    expect_result("APB run");
    @(negedge clk);
    if (bist_mode) begin
      fail("bist_mode high after the run");
    end

    $display("starts refused while running and while busy");
    repeat (60) @(negedge clk);
    pulse_apb();
    expect_status("second start", 1, 0, 0, 0, 0);
    repeat (60) @(negedge clk);
    pulse_apb();
    expect_status("start while running", 1, 0, 0, 1, 0);
    tap_start_req = 1'b1;
    repeat (5) @(negedge clk);
    expect_status("TAP start while running", 1, 0, 0, 1, 0);
    wait_done(cycles);
    expect_result("second run");
    repeat (60) @(negedge clk);
    clear_refused();
    expect_status("refused cleared", 0, 1, stuck_macro < 0, 0, 0);
    repeat (60) @(negedge clk);
    dec_idle = 1'b0;
    pulse_apb();
    expect_status("start while busy", 0, 1, stuck_macro < 0, 1, 0);
    repeat (60) @(negedge clk);
    apb_start = 1'b1;
    refused_clear = 1'b1;
    @(negedge clk);
    apb_start = 1'b0;
    refused_clear = 1'b0;
    expect_status("refusal with clear", 0, 1, stuck_macro < 0, 1, 0);
    dec_idle = 1'b1;
    repeat (60) @(negedge clk);
    clear_refused();

    $display("start from the TAP after the request falls");
    repeat (60) @(negedge clk);
    tap_start_req = 1'b0;
    repeat (10) @(negedge clk);
    expect_status("TAP request falling", 0, 1, stuck_macro < 0, 0, 0);
    tap_start_req = 1'b1;
    repeat (4) @(negedge clk);
    expect_status("TAP start", 1, 0, 0, 0, 1);
    wait_done(cycles);
    expect_status("TAP run", 0, 1, stuck_macro < 0, 0, 1);
    expect_result("TAP run");

    $display("starts from both ports in one cycle");
    repeat (60) @(negedge clk);
    tap_start_req = 1'b0;
    repeat (10) @(negedge clk);
    tap_start_req = 1'b1;
    repeat (2) @(negedge clk);
    if (dut.tap_start !== 1'b1) begin
      fail("bench lost the TAP start alignment");
    end
    pulse_apb();
    expect_status("both ports", 1, 0, 0, 0, 0);
    wait_done(cycles);
    expect_status("both ports run", 0, 1, stuck_macro < 0, 0, 0);

    $display("reset in mid-run");
    repeat (60) @(negedge clk);
    pulse_apb();
    repeat (500) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    expect_status("after reset in mid-run", 0, 0, 0, 0, 0);
    if (bist_mode || bist_valid) begin
      fail("run continues after reset");
    end
    repeat (200) @(negedge clk);

    $display("status toggle edges %0d", flips);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
