// APB master and TAP driver

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_BLOCKS = 12'h00C;
  localparam logic [11:0] REG_ERRORS = 12'h010;
  localparam logic [11:0] REG_BYTES = 12'h014;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4C5A_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C5_A001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_CFG = 4'h8;
  localparam logic [3:0] IR_BIST_CTRL = 4'h9;
  localparam logic [3:0] IR_BIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  localparam real APB_HALF = 5.0;
  localparam real TCK_HALF = 10.0;
  localparam int APB_TIMEOUT = 500;

  // APB requests
  // One process owns the bus and serves requests in order, which keeps the
  // callers small.
  logic [11:0] apb_request_address = '0;
  bit apb_request_write = 1'b0;
  logic [31:0] apb_request_data = '0;
  logic [3:0] apb_request_strobe = '0;
  int apb_requests = 0;
  int apb_completions = 0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  bit apb_result_aborted = 1'b0;
  int apb_result_cycles = 0;
  realtime apb_setup_time = 0.0;
  int apb_accesses = 0;
  int apb_fewest_cycles = 0;
  int apb_most_cycles = 0;

  // Drive one APB4 transfer. It is abandoned as soon as apb_rst_n is low.
  task automatic apb_transfer();
    apb_result_data = '0;
    apb_result_error = 1'b0;
    apb_result_aborted = 1'b0;

    // setup phase
    @(negedge apb_clk);
    apb_setup_time = $realtime;
    apb_paddr = apb_request_address;
    apb_pwrite = apb_request_write;
    apb_pwdata = apb_request_write ? apb_request_data : next_random(stall_state);
    apb_pstrb = apb_request_write ? apb_request_strobe : 4'b0000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_result_cycles = 1;

    // access phase
    @(negedge apb_clk);
    apb_penable = 1'b1;
    apb_result_cycles = 2;
    forever begin
      #(APB_HALF / 2.0);
      if (!apb_rst_n) begin
        apb_result_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        apb_accesses++;
        @(negedge apb_clk);
        break;
      end
      @(negedge apb_clk);
      apb_result_cycles++;
      if (apb_result_cycles > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h: no PREADY after %0d cycles", apb_request_address,
                       apb_result_cycles));
        break;
      end
    end

    // back to idle
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(next_random(stall_state));
  endtask

  task automatic run_apb_server();
    forever begin
      wait (apb_requests != apb_completions);
      apb_transfer();
      apb_completions++;
    end
  endtask

  function automatic void apb_post(input logic [11:0] address, input bit write,
                                   input logic [31:0] data, input logic [3:0] strobe);
    apb_request_address = address;
    apb_request_write = write;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_requests++;
  endfunction

  function automatic logic [31:0] apb_judge(input bit expect_error, input bit core_refuses);
    string kind;
    kind = apb_request_write ? "write" : "read";
    if (apb_result_aborted) fail($sformatf("APB %s of 0x%03h abandoned", kind, apb_request_address));
    if (apb_result_error != expect_error) begin
      fail($sformatf("APB %s of 0x%03h: PSLVERR %0d, expected %0d", kind, apb_request_address,
                     apb_result_error, expect_error));
    end
    if (apb_fewest_cycles == 0 || apb_result_cycles < apb_fewest_cycles) begin
      apb_fewest_cycles = apb_result_cycles;
    end
    if (apb_result_cycles > apb_most_cycles) apb_most_cycles = apb_result_cycles;
    // An access refused during a core reset does not cross into the core,
    // so the four-cycle minimum is reported for it but not enforced.
    if (apb_result_cycles < 4 && core_refuses) begin
      note($sformatf("APB %s of 0x%03h refused in %0d cycles during a core reset", kind,
                     apb_request_address, apb_result_cycles));
    end else if (apb_result_cycles < 4) begin
      fail($sformatf("APB %s of 0x%03h took %0d cycles, at least 4 expected", kind,
                     apb_request_address, apb_result_cycles));
    end
    return apb_result_data;
  endfunction

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            input logic [3:0] strobe, input bit expect_error,
                            output logic [31:0] read_data, input bit core_refuses = 1'b0);
    apb_post(address, write, data, strobe);
    wait (apb_completions == apb_requests);
    read_data = apb_judge(expect_error, core_refuses);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(address, 1'b0, '0, 4'b0000, 1'b0, value);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobe = 4'b1111);
    logic [31:0] unused;
    apb_access(address, 1'b1, value, strobe, 1'b0, unused);
  endtask

  function automatic void apb_compare(input logic [11:0] address, input logic [31:0] value,
                                      input logic [31:0] expected, input logic [31:0] mask,
                                      input string what);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
    end
  endfunction

  // Read a register and compare the bits under mask
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    apb_read(address, value);
    apb_compare(address, value, expected, mask, what);
  endtask

  // TAP requests
  // A request is a list of steps. tms and tdi change on the falling edge of
  // tck, and tdo is sampled just before the rising edge that shifts.
  localparam int TAP_STEPS = 256;
  logic [TAP_STEPS-1:0] tap_request_tms = '0;
  logic [TAP_STEPS-1:0] tap_request_tdi = '0;
  logic [TAP_STEPS-1:0] tap_result_tdo = '0;
  int tap_request_steps = 0;
  bit tap_request_now = 1'b0;
  int tap_requests = 0;
  int tap_completions = 0;
  int tap_length = 0;
  realtime tap_first_fall = 0.0;

  task automatic run_tap_server();
    forever begin
      wait (tap_requests != tap_completions);
      tap_result_tdo = '0;
      for (int i = 0; i < tap_request_steps; i++) begin
        if (i > 0 || !tap_request_now) @(negedge tck);
        if (i == 0) tap_first_fall = $realtime;
        tms = tap_request_tms[i];
        tdi = tap_request_tdi[i];
        #(TCK_HALF - 1.0);
        if (tck !== 1'b0) fail("bench: TAP step out of phase with tck");
        tap_result_tdo[i] = tdo;
        @(posedge tck);
      end
      tap_completions++;
    end
  endtask

  function automatic void tap_add(input logic tms_value, input logic tdi_value);
    tap_request_tms[tap_length] = tms_value;
    tap_request_tdi[tap_length] = tdi_value;
    tap_length++;
  endfunction

  // Add a step whose sampled tdo must equal expected
  logic [TAP_STEPS-1:0] tap_expect_tdo = '0;
  logic [TAP_STEPS-1:0] tap_expect_mask = '0;

  function automatic void tap_add_checked(input logic tms_value, input logic tdi_value,
                                          input logic expected);
    tap_expect_tdo[tap_length] = expected;
    tap_expect_mask[tap_length] = 1'b1;
    tap_add(tms_value, tdi_value);
  endfunction

  function automatic void tap_check_expected(input string what);
    for (int i = 0; i < TAP_STEPS; i++) begin
      if (tap_expect_mask[i] && tap_result_tdo[i] !== tap_expect_tdo[i]) begin
        fail($sformatf("%s: tdo %0d at step %0d, expected %0d", what, tap_result_tdo[i], i,
                       tap_expect_tdo[i]));
        break;
      end
    end
    tap_expect_mask = '0;
  endfunction

  function automatic void tap_add_moves(input string moves);
    for (int i = 0; i < moves.len(); i++) tap_add(moves.getc(i) == "1", 1'b0);
  endfunction

  function automatic void tap_add_shift(input int length, input logic [127:0] data_in);
    for (int i = 0; i < length; i++) tap_add(i == length - 1, data_in[i]);
  endfunction

  // Run the steps added so far. With now set, the first step starts at once in the low phase of tck.
  task automatic tap_go(input bit now = 1'b0);
    tap_request_steps = tap_length;
    tap_request_now = now;
    tap_length = 0;
    tap_requests++;
    wait (tap_completions == tap_requests);
  endtask

  function automatic logic [127:0] tap_bits(input int first, input int length);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < length; i++) value[i] = tap_result_tdo[first + i];
    return value;
  endfunction

  // Reset through tms and go to Run-Test/Idle
  task automatic tap_reset_tms();
    tap_add_moves("111110");
    tap_go();
  endtask

  function automatic void tap_add_instruction(input logic [3:0] code);
    tap_add_moves("1100");
    tap_add_shift(4, {124'b0, code});
    tap_add_moves("10");
  endfunction

  function automatic void tap_check_capture(input int first);
    logic [3:0] captured;
    captured = tap_bits(first, 4);
    if (captured !== 4'b0001) fail($sformatf("TAP: Shift-IR captured %04b, expected 0001", captured));
  endfunction

  // Load an instruction from Run-Test/Idle and check the captured pattern
  task automatic tap_instruction(input logic [3:0] code);
    tap_add_instruction(code);
    tap_go();
    tap_check_capture(4);
  endtask

  // Shift a data register from Run-Test/Idle and go back there
  task automatic tap_data(input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    tap_add_moves("100");
    tap_add_shift(length, data_in);
    tap_add_moves("10");
    tap_go();
    data_out = tap_bits(3, length);
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [127:0] value;
    tap_instruction(IR_IDCODE);
    tap_data(32, 128'h5555_AAAA, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_read_bist_status(output logic [111:0] status);
    logic [127:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_data(112, '0, value);
    status = value[111:0];
  endtask
