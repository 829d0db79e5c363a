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

  // BIST starts close together
  // s_axis_tready is low while BIST runs, so its edges show where a run starts and ends.
  bit watch_ready_edges = 1'b0;
  int ready_falls = 0;
  realtime ready_rise_times[$];
  realtime ready_fall_times[$];

  always @(s_axis_tready) begin
    if (watch_ready_edges) begin
      if (s_axis_tready === 1'b1) begin
        ready_rise_times.push_back($realtime);
      end else begin
        ready_fall_times.push_back($realtime);
        ready_falls++;
      end
    end
  end

  function automatic void ready_edges_begin();
    ready_rise_times.delete();
    ready_fall_times.delete();
    ready_falls = 0;
    watch_ready_edges = 1'b1;
  endfunction

  // Return the first rise or fall of s_axis_tready after a time, or -1
  function automatic realtime ready_rise_after(input realtime moment);
    foreach (ready_rise_times[i]) if (ready_rise_times[i] > moment) return ready_rise_times[i];
    return -1.0;
  endfunction

  function automatic realtime ready_fall_after(input realtime moment);
    foreach (ready_fall_times[i]) if (ready_fall_times[i] > moment) return ready_fall_times[i];
    return -1.0;
  endfunction

  // Make two BIST starts through the TAP, gap tck edges from one Update-DR to the next, with
  // BIST_CTRL selected and the TAP in Run-Test/Idle. Each start is requested by the rising edge
  // that leaves Update-DR. With a target, the first of them falls within a tck period before it.
  task automatic tap_double_start(input int gap, input realtime target, output realtime first,
                                  output realtime second);
    // first Update-DR
    tap_add_moves("100");
    tap_add(1'b1, 1'b1);
    tap_add_moves("1");

    // second Update-DR, then Run-Test/Idle
    tap_add_moves("100");
    for (int i = 5; i < gap; i++) tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b1);
    tap_add_moves("1");
    tap_add_moves("0");

    // run the steps
    if (target > 0.0) begin
      if (target - 13 * TCK_HALF < $realtime) fail("bench: TAP starts due before their steps can run");
      else #(target - 13 * TCK_HALF - $realtime);
    end
    tap_go();
    first = tap_first_fall + TCK_HALF + 10 * TCK_HALF;
    second = first + 2 * gap * TCK_HALF;
  endtask

  // Check that the run after two TAP starts began one TAP latency after the start at request
  function automatic void check_run_began(input realtime request, input realtime after,
                                          input realtime latency, input string what);
    realtime began;
    began = ready_fall_after(after);
    if (began < 0.0) begin
      fail($sformatf("%s: no run began", what));
    end else if (began - request - latency > 3 * core_period || request + latency - began > 3 * core_period) begin
      fail($sformatf("%s: s_axis_tready fell %0.1f ns after that start, %0.1f ns expected", what,
                     began - request, latency));
    end
  endfunction

  task automatic test_tap_bist_close();
    realtime fall;
    realtime rise;
    realtime first;
    realtime second;
    realtime request;
    realtime run_length;
    realtime tap_latency;
    string what;
    start_up();

    // measure a run and a TAP start at the ports
    ready_edges_begin();
    apb_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done_quiet("run to measure");
    if (ready_fall_times.size() == 0 || ready_rise_after(ready_fall_times[0]) < 0.0) begin
      fail("bench: s_axis_tready did not fall and rise again around the run");
      return;
    end
    run_length = ready_rise_after(ready_fall_times[0]) - ready_fall_times[0];
    ready_edges_begin();
    tap_bist_start();
    request = $realtime;
    wait_bist_done_quiet("TAP start to measure");
    watch_ready_edges = 1'b0;
    if (ready_fall_after(request) < 0.0) begin
      fail("bench: s_axis_tready did not fall after the TAP start");
      return;
    end
    tap_latency = ready_fall_after(request) - request;
    apb_expect(REG_BIST_STATUS, 32'h16, '1, "BIST_STATUS after the TAP start to measure");
    note($sformatf("a run holds s_axis_tready low for %0.0f core cycles, and it falls %0.1f ns after the edge that leaves Update-DR",
                   run_length / core_period, tap_latency));

    for (int gap = 5; gap <= 6; gap++) begin
      // Refuse a TAP start that reaches the core 40 to 60 ns before an APB run ends, and run the
      // next one.
      what = $sformatf("TAP starts %0d edges apart around the end of an APB run", gap);
      note(what);
      ready_edges_begin();
      apb_write(REG_BIST_CTRL, 32'h1);
      wait (ready_falls > 0);
      fall = ready_fall_times[0];
      tap_double_start(gap, fall + run_length - tap_latency - 40.0, first, second);
      apb_expect(REG_BIST_STATUS, 32'h19, '1, {"BIST_STATUS after ", what});
      while ($realtime < second + tap_latency + 10 * core_period) @(negedge core_clk);
      watch_ready_edges = 1'b0;
      rise = ready_rise_after(fall);
      if (rise < 0.0 || first + tap_latency > rise || second + tap_latency < rise) begin
        fail($sformatf("bench: TAP starts at %0.3f and %0.3f ns, APB run ending at %0.3f ns", first,
                       second, rise));
      end
      note($sformatf("the starts reach the core %0.1f ns before and %0.1f ns after s_axis_tready rises",
                     rise - first - tap_latency, second + tap_latency - rise));
      check_run_began(second, rise, tap_latency, {"second of the ", what});
      apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
      apb_expect(REG_BIST_STATUS, 32'h11, '1, {"BIST_STATUS after clearing the refusal of the ", what});
      wait_bist_done_quiet(what);
      apb_expect(REG_BIST_STATUS, 32'h16, '1, {"BIST_STATUS at the end of the run after the ", what});

      // Run the first of two TAP starts and refuse the second.
      what = $sformatf("TAP starts %0d edges apart with the decoder idle", gap);
      note(what);
      ready_edges_begin();
      tap_double_start(gap, 0.0, first, second);
      apb_expect(REG_BIST_STATUS, 32'h19, '1, {"BIST_STATUS after ", what});
      watch_ready_edges = 1'b0;
      check_run_began(first, first - 1.0, tap_latency, {"first of the ", what});
      wait_bist_done_quiet(what);
      apb_expect(REG_BIST_STATUS, 32'h1E, '1, {"BIST_STATUS at the end of the run after the ", what});
      apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
    end

    // decode after the starts
    queue_good_block(3000);
    wait_idle(20000, "after the TAP starts");
    check_counters("after the TAP starts");
  endtask

  // Register read across a core reset
  // Read BLOCKS and pulse core_rst_n low for length core cycles, starting offset core cycles after
  // the apb_clk edge that takes the access. Every read must return the count or the reset value.
  // The read data hold check on the crossing judges the timing of each point.
  task automatic test_regs_reset_read();
    logic [31:0] count;
    logic [31:0] value;
    realtime request;
    realtime setup;
    int zeros;
    int points;
    int errors_before;
    start_up();
    note("BLOCKS reads that meet core resets of 1 to 20 cycles, from 0 to 29 cycles after the request");
    zeros = 0;
    points = 0;
    for (int length = 1; length <= 20; length++) begin
      for (int offset = 0; offset < 30; offset++) begin
        errors_before = error_count;

        // count two blocks
        for (int i = 0; i < 2; i++) begin
          codec.clear();
          void'(queue_block(CODE_OK, 1'b0, "empty"));
        end
        wait_idle(20000, "blocks before the read");
        count = model_blocks;
        apb_expect(REG_BLOCKS, count, '1, "BLOCKS before the read");

        // read and reset
        setup = apb_setup_time;
        apb_post(REG_BLOCKS, 1'b0, '0, 4'b0000);
        wait (apb_setup_time != setup);
        request = apb_setup_time + APB_HALF;
        #(request - $realtime + offset * core_period);
        @(negedge core_clk);
        #(core_period * 0.1);
        core_rst_n = 1'b0;
        repeat (length) @(negedge core_clk);
        #(core_period * 0.1);
        core_rst_n = 1'b1;
        wait (apb_completions == apb_requests);
        value = apb_judge(1'b0, 1'b0);
        if (value !== count && value !== 32'h0) begin
          fail($sformatf("BLOCKS read across a core reset of %0d cycles from %0d cycles after the request: 0x%08h, expected 0x%08h or 0",
                         length, offset, value, count));
        end
        points++;
        if (value === 32'h0) zeros++;
        wait_cycles(4);
        while (core_in_reset()) @(negedge core_clk);
        if (error_count != errors_before) begin
          note($sformatf("core reset of %0d cycles from %0d cycles after the request failed", length,
                         offset));
        end
      end
      note($sformatf("core resets of %0d cycles done", length));
    end
    note($sformatf("%0d reads across a core reset: %0d returned the count and %0d the reset value",
                   points, points - zeros, zeros));
    queue_good_block(2000);
    wait_idle(20000, "after the reads");
    check_counters("after the reads");
  endtask
