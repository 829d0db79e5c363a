// Clock crossing tests

  // BIST status copy
  // Build the TAP's BIST_STATUS layout from BIST_STATUS and the BIST_FAIL_ADDR registers
  task automatic apb_status_copy(output logic [111:0] copy, output logic [31:0] status);
    logic [31:0] value;
    apb_read(REG_BIST_STATUS, status);
    copy = '0;
    copy[3:0] = status[3:0];
    copy[15:4] = status[27:16];
    for (int i = 0; i < 12; i++) begin
      apb_read(REG_BIST_FAIL_ADDR + 12'(4 * i), value);
      copy[16 + 8 * i +: 8] = value[7:0];
    end
  endtask

  // Run tck, wait eight tck cycles in Run-Test/Idle and compare the TAP's BIST_STATUS with the
  // copy built over APB. BIST_STATUS is read again just after Capture-DR, so that a check made
  // while BIST runs can show that the status held until the capture.
  task automatic tap_check_copy(input logic [111:0] expected, input logic [31:0] status,
                                input logic [111:0] known, input string what);
    logic [111:0] copy;
    logic [31:0] after;
    int base;
    copy = '0;
    after = status;
    if (expected !== known) begin
      fail($sformatf("%s: the APB registers give the copy 0x%028h, expected 0x%028h", what, expected,
                     known));
    end
    start_tck();
    repeat (8) @(posedge tck);
    base = tap_requests;
    fork
      tap_read_bist_status(copy);
      begin
        wait (tap_requests == base + 2);
        repeat (3) @(posedge tck);
        apb_read(REG_BIST_STATUS, after);
      end
    join
    if (after !== status) begin
      fail($sformatf("bench: %s: BIST_STATUS changed from 0x%08h to 0x%08h before the capture", what,
                     status, after));
    end
    if (copy !== expected) begin
      fail($sformatf("%s: TAP BIST_STATUS 0x%028h, expected 0x%028h as read over APB", what, copy,
                     expected));
    end else begin
      note($sformatf("%s: TAP BIST_STATUS 0x%028h, as over APB", what, copy));
    end
  endtask

  // Pulse core_rst_n, and return once the APB front end no longer refuses accesses
  task automatic core_reset_pulse();
    @(negedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    wait_core_reset_active();
    wait_cycles(10);
    end_core_reset();
    repeat (3) @(negedge apb_clk);
  endtask

  // Reset the core and start BIST over APB with tck stopped, delay core cycles apart, then check
  // the copy while the run goes on and once it is done
  task automatic reset_and_start_stopped(input int delay, input string what);
    logic [111:0] expected;
    logic [31:0] status;
    expected = '0;
    status = '0;
    stop_tck();
    core_reset_pulse();
    wait_cycles(delay);
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'h1, '1, {"BIST_STATUS after ", what});
    tap_check_copy(expected, status, 112'h1, {what, " with tck stopped"});
    wait_bist_done_quiet(what);
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'h6, '1, {"BIST_STATUS at the end of the run after ", what});
    tap_check_copy(expected, status, 112'h6, {"end of the run after ", what});
  endtask

  // Each check follows status changes made while tck was stopped at 0. The copy shows another
  // value before each stop, so that a copy left from before the stop differs from the one expected.
  task automatic test_tap_status_stopped();
    logic [111:0] expected;
    logic [31:0] status;
    expected = '0;
    status = '0;
    start_up();

    // copy after reset
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'h0, '1, "BIST_STATUS after reset");
    tap_check_copy(expected, status, '0, "after reset");

    // TAP start, then tck stopped until the run is done
    note("TAP start with tck stopped from the edge that leaves Update-DR");
    tap_bist_start();
    stop_tck();
    apb_expect(REG_BIST_STATUS, 32'h11, '1, "BIST_STATUS while a TAP start runs with tck stopped");
    wait_bist_done_quiet("TAP start with tck stopped");
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'h16, '1, "BIST_STATUS after a TAP start with tck stopped");
    tap_check_copy(expected, status, 112'h6, "TAP start with tck stopped");

    // APB start with tck stopped
    note("APB start with tck stopped, after a core reset");
    core_reset_pulse();
    apb_status_copy(expected, status);
    tap_check_copy(expected, status, '0, "after a core reset");
    stop_tck();
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_STATUS, 32'h1, '1, "BIST_STATUS while an APB start runs with tck stopped");
    wait_bist_done_quiet("APB start with tck stopped");
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'h6, '1, "BIST_STATUS after an APB start with tck stopped");
    tap_check_copy(expected, status, 112'h6, "APB start with tck stopped");

    // core reset and a start with tck stopped
    note("core reset and an APB start 200 cycles later with tck stopped, after a refused start");
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done_quiet("run with a start refused");
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'hE, '1, "BIST_STATUS after a start refused while running");
    tap_check_copy(expected, status, 112'hE, "after a start refused while running");
    reset_and_start_stopped(200, "a core reset and an APB start 200 cycles later");
    note("core reset and an APB start at once with tck stopped, after a passing run");
    reset_and_start_stopped(0, "a core reset and an APB start at once");

    // refusal set and cleared with tck stopped
    note("APB start, a refused start and its clearing with tck stopped, after a core reset");
    core_reset_pulse();
    apb_status_copy(expected, status);
    tap_check_copy(expected, status, '0, "after a second core reset");
    stop_tck();
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_STATUS, 32'h9, '1, "BIST_STATUS after a start refused while running");
    apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
    apb_expect(REG_BIST_STATUS, 32'h1, '1, "BIST_STATUS after clearing the refusal");
    wait_bist_done_quiet("run with a refusal set and cleared with tck stopped");
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'h6, '1, "BIST_STATUS after a refusal set and cleared");
    tap_check_copy(expected, status, 112'h6, "refusal set and cleared in a run with tck stopped");
  endtask

  // Power up with tck idle, and read the copy once tck runs. The test must be the first of its
  // run, because tck must not have run since time 0.
  task automatic test_tap_powerup();
    logic [111:0] expected;
    logic [31:0] status;
    expected = '0;
    status = '0;
    if ($realtime > 0.0) begin
      fail("bench: tap_powerup must be the first test of its run");
      return;
    end
    tck_stopped = 1'b1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tms = 1'b1;

    // Pulse trst_n from high, because a variable that starts at 0 gives no falling edge.
    trst_n = 1'b1;
    #1;
    trst_n = 1'b0;
    #59;
    trst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (core_in_reset() || apb_in_reset()) @(negedge core_clk);
    wait_cycles(500);
    note("500 core cycles after the resets with tck idle");
    apb_status_copy(expected, status);
    apb_compare(REG_BIST_STATUS, status, 32'h0, '1, "BIST_STATUS after power-up");

    // leave Test-Logic-Reset
    start_tck();
    tap_add_moves("0");
    tap_go();
    tap_check_copy(expected, status, '0, "after power-up with tck idle");
  endtask
