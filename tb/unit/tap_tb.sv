// TAP testbench

module tap_tb;

  localparam logic [31:0] IDCODE = 32'h14C5_A001;
  localparam int STATUS_BITS = 112;
  localparam int SHIFT_BITS = 128;

  // instruction codes
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_CFG = 4'h8;
  localparam logic [3:0] IR_BIST_CTRL = 4'h9;
  localparam logic [3:0] IR_BIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  logic tck = 1'b0;
  logic core_clk = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode;
  logic bist_start_req;
  logic bist_start_ack = 1'b0;

  logic tck_enable = 1'b1;

  always begin
    #10;
    if (tck_enable) begin
      tck = !tck;
    end
  end
  always #0.5 core_clk = !core_clk;

  // core-side status
  logic status_running = 1'b0;
  logic status_done = 1'b0;
  logic status_pass = 1'b0;
  logic status_refused = 1'b0;
  logic [11:0] status_fail = '0;
  logic [11:0][7:0] status_fail_addr = '0;
  logic status_toggle = 1'b0;

  int errors = 0;

  lzd_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start_req(bist_start_req),
    .bist_start_ack(bist_start_ack),
    .status_running(status_running),
    .status_done(status_done),
    .status_pass(status_pass),
    .status_refused(status_refused),
    .status_fail(status_fail),
    .status_fail_addr(status_fail_addr),
    .status_toggle(status_toggle)
  );

  // check that tdo moves only on a falling edge
  always @(tdo) begin
    if (trst_n === 1'b1 && tck !== 1'b0) begin
      $display("BENCH FAIL %0t: tdo changed while tck is high", $time);
      errors++;
    end
  end

  task automatic miss(input string text);
    $display("BENCH FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // one tck cycle: drive on the falling edge, sample tdo on the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-DR
  task automatic shift_dr(input int length, input logic [SHIFT_BITS-1:0] data_in, output logic [SHIFT_BITS-1:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001) begin
      miss($sformatf("instruction register captured %b", captured));
    end
  endtask

  task automatic check_idcode(input string label);
    logic [SHIFT_BITS-1:0] data_out;
    shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      miss($sformatf("%s: IDCODE read 0x%08h", label, data_out[31:0]));
    end
  endtask

  // five tms high, then Run-Test/Idle
  task automatic tms_reset();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // change the status in the core domain, then flip the toggle a cycle later
  task automatic core_status(input logic [STATUS_BITS-1:0] value, input logic flip);
    @(posedge core_clk);
    #0.1;
    {status_fail_addr, status_fail, status_refused, status_pass, status_done, status_running} = value;
    if (flip) begin
      @(posedge core_clk);
      #0.1;
      status_toggle = !status_toggle;
    end
  endtask

  function automatic logic [STATUS_BITS-1:0] random_status();
    logic [STATUS_BITS-1:0] value;
    for (int i = 0; i < STATUS_BITS; i += 32) begin
      value = {value[STATUS_BITS-33:0], $urandom()};
    end
    return value;
  endfunction

  task automatic check_status(input logic [STATUS_BITS-1:0] expected, input string label);
    logic [SHIFT_BITS-1:0] data_out;
    load_ir(IR_BIST_STATUS);
    shift_dr(STATUS_BITS, '0, data_out);
    if (data_out[STATUS_BITS-1:0] !== expected) begin
      miss($sformatf("%s: BIST_STATUS read 0x%028h, expected 0x%028h", label, data_out[STATUS_BITS-1:0], expected));
    end
  endtask

  initial begin
    logic [SHIFT_BITS-1:0] data_out;
    logic [SHIFT_BITS-1:0] pattern;
    logic [STATUS_BITS-1:0] status_value;
    logic [3:0] captured;
    int cycles;

    // Fill the status copy with garbage, as at power-up, so that the reload after trst_n is seen.
    force u_tap.status_copy = random_status();
    #1;
    release u_tap.status_copy;

    // trst_n then IDCODE on the first rising edge
    $display("tap_tb: trst_n and IDCODE from the first tck edge");
    repeat (3) @(posedge tck);
    @(negedge tck);
    tms = 1'b0;
    #7;
    trst_n = 1'b1;
    @(posedge tck);
    #1;
    if (u_tap.state !== u_tap.RUN_TEST_IDLE) begin
      miss("first rising edge after trst_n did not leave Test-Logic-Reset");
    end
    if ($isunknown({tdo, test_mode, bist_start_req})) begin
      miss("an output is unknown after trst_n");
    end
    check_idcode("after trst_n");

    // same with trst_n released 2 ns before the edge
    load_ir(IR_BYPASS);
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b0;
    #8;
    trst_n = 1'b1;
    @(posedge tck);
    check_idcode("trst_n released 2 ns before the edge");

    // instruction capture and IDCODE by instruction
    $display("tap_tb: IDCODE instruction and reset by tms");
    load_ir(IR_BYPASS);
    tms_reset();
    check_idcode("after five tms high");
    load_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");

    // bypass
    $display("tap_tb: BYPASS on 0xF and unused codes");
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_IDCODE || 4'(code) == IR_SCAN_CFG || 4'(code) == IR_BIST_CTRL || 4'(code) == IR_BIST_STATUS) begin
        continue;
      end
      load_ir(4'(code));
      pattern = SHIFT_BITS'(random_status());
      shift_dr(40, pattern, data_out);
      if (data_out[39:0] !== {pattern[38:0], 1'b0}) begin
        miss($sformatf("code 0x%h: bypass shifted 0x%010h for 0x%010h", code, data_out[39:0], pattern[39:0]));
      end
    end

    // scan configuration
    $display("tap_tb: SCAN_CFG round trip");
    load_ir(IR_SCAN_CFG);
    shift_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b0 || test_mode !== 1'b1) begin
      miss($sformatf("SCAN_CFG write 1: captured %b, test_mode %b", data_out[0], test_mode));
    end
    shift_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b1 || test_mode !== 1'b1) begin
      miss($sformatf("SCAN_CFG read back: captured %b, test_mode %b", data_out[0], test_mode));
    end
    shift_dr(1, 128'd0, data_out);
    if (data_out[0] !== 1'b1 || test_mode !== 1'b0) begin
      miss($sformatf("SCAN_CFG write 0: captured %b, test_mode %b", data_out[0], test_mode));
    end
    shift_dr(1, 128'd1, data_out);
    load_ir(IR_IDCODE);
    if (test_mode !== 1'b1) begin
      miss("test_mode lost on an instruction change");
    end
    tms_reset();
    if (test_mode !== 1'b0) begin
      miss("test_mode kept through Test-Logic-Reset");
    end
    load_ir(IR_SCAN_CFG);
    shift_dr(1, 128'd1, data_out);
    @(negedge tck);
    trst_n = 1'b0;
    #1;
    if (test_mode !== 1'b0 || u_tap.ir !== IR_IDCODE || u_tap.state !== u_tap.TEST_LOGIC_RESET) begin
      miss("trst_n did not reset the controller, test_mode and the instruction at once");
    end
    #3;
    trst_n = 1'b1;
    move(1'b0);

    // BIST start request
    $display("tap_tb: BIST_CTRL request");
    load_ir(IR_BIST_CTRL);
    shift_dr(1, 128'd0, data_out);
    if (bist_start_req !== 1'b0) begin
      miss("BIST_CTRL 0 raised bist_start_req");
    end
    shift_dr(1, 128'd1, data_out);
    if (bist_start_req !== 1'b1 || data_out[0] !== 1'b0) begin
      miss("BIST_CTRL 1 did not raise bist_start_req");
    end
    bist_start_ack = 1'b1;
    repeat (4) @(negedge tck);
    if (bist_start_req !== 1'b0) begin
      miss("bist_start_req did not fall after the acknowledge");
    end
    bist_start_ack = 1'b0;
    repeat (3) @(negedge tck);
    shift_dr(1, 128'd1, data_out);
    if (bist_start_req !== 1'b1) begin
      miss("second BIST_CTRL 1 did not raise bist_start_req");
    end
    trst_n = 1'b0;
    #3;
    if (bist_start_req !== 1'b0) begin
      miss("trst_n did not clear bist_start_req");
    end
    trst_n = 1'b1;
    move(1'b0);

    // BIST status copy
    $display("tap_tb: BIST_STATUS capture");
    check_status('0, "reset status");
    for (int round = 0; round < 4; round++) begin
      status_value = random_status();
      core_status(status_value, 1'b1);
      cycles = 0;
      while (u_tap.status_copy !== status_value && cycles < 20) begin
        @(posedge tck);
        #1;
        cycles++;
      end
      $display("tap_tb:   copy followed the status after %0d tck edges", cycles);
      if (cycles > 8) begin
        miss($sformatf("status copy took %0d tck cycles", cycles));
      end
      check_status(status_value, "after a toggle");
    end

    // a change without a toggle is not copied
    pattern = SHIFT_BITS'(random_status());
    core_status(pattern[STATUS_BITS-1:0], 1'b0);
    repeat (10) @(posedge tck);
    check_status(status_value, "change without a toggle");
    @(posedge core_clk);
    #0.1;
    status_toggle = !status_toggle;
    repeat (8) @(posedge tck);
    check_status(pattern[STATUS_BITS-1:0], "after the late toggle");

    // copy after trst_n with the toggle low and a non-zero status
    $display("tap_tb: status copy across trst_n");
    if (status_toggle !== 1'b0) begin
      core_status(pattern[STATUS_BITS-1:0], 1'b1);
      repeat (8) @(posedge tck);
    end
    @(negedge tck);
    trst_n = 1'b0;
    #5;
    trst_n = 1'b1;
    tms = 1'b0;
    repeat (8) @(posedge tck);
    check_status(pattern[STATUS_BITS-1:0], "trst_n with the toggle low");
    status_value = random_status();
    core_status(status_value, 1'b1);
    repeat (8) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b0;
    #5;
    trst_n = 1'b1;
    tms = 1'b0;
    repeat (8) @(posedge tck);
    check_status(status_value, "trst_n with the toggle high");

    // Garbage in the copy and trst_n with tck stopped, as at power-up without a running tck.
    status_value = random_status();
    core_status(status_value, 1'b1);
    repeat (8) @(posedge tck);
    if (status_toggle !== 1'b0) begin
      miss("bench expected the toggle low");
    end
    @(negedge tck);
    tck_enable = 1'b0;
    force u_tap.status_copy = random_status();
    #1;
    release u_tap.status_copy;
    trst_n = 1'b0;
    #25;
    trst_n = 1'b1;
    #5;
    tck_enable = 1'b1;
    tms = 1'b0;
    repeat (8) @(posedge tck);
    check_status(status_value, "trst_n with tck stopped");

    // register lengths
    $display("tap_tb: data register lengths");
    for (int i = 0; i < 4; i++) begin
      int length;
      logic [3:0] code;
      case (i)
        0: code = IR_IDCODE;
        1: code = IR_SCAN_CFG;
        2: code = IR_BIST_CTRL;
        default: code = IR_BIST_STATUS;
      endcase
      case (i)
        0: length = 32;
        1: length = 1;
        2: length = 1;
        default: length = STATUS_BITS;
      endcase
      load_ir(code);
      pattern = SHIFT_BITS'(random_status());
      shift_dr(length + 8, pattern, data_out);
      if (data_out[length +: 8] !== pattern[7:0]) begin
        miss($sformatf("instruction 0x%h: register is not %0d bits long", code, length));
      end
    end

    // final IDCODE
    tms_reset();
    check_idcode("at the end");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", errors);
      $fatal(1, "tap_tb failed");
    end
    $finish;
  end

  // overall time limit
  initial begin
    #2ms;
    $display("BENCH FAIL time limit");
    $fatal(1, "tap_tb: time limit reached");
  end

endmodule
