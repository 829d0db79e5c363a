// Veranda-LZD top-level testbench

module lzd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [511:0] ring_in_data = '0;
  logic [63:0] ring_in_ctrl = '0;
  logic [511:0] ring_out_data;
  logic [63:0] ring_out_ctrl;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lzd dut (.*);

  // run state
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  int error_count = 0;
  bit checks_on = 1'b0;
  bit test_mode_set = 1'b0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  `include "lzd_tb_lz4.svh"
  `include "lzd_tb_bus.svh"

  // clocks
  // The three clocks start at unrelated phases so that no edges meet.
  real tck_stretch = 0.0;
  realtime tck_fall_time = 0.0;
  bit tck_stopped = 1'b0;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_apb_clock();
    #3.2;
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF);
      apb_clk = 1'b0;
      #(APB_HALF);
    end
  endtask

  // Hold tck high for tck_stretch more once when it is set, to move the TAP's phase. While
  // tck_stopped is set, tck stays low, and it rises again half a period after the release.
  task automatic run_tck();
    #7.3;
    forever begin
      if (tck_stopped) begin
        wait (!tck_stopped);
        #(TCK_HALF);
      end
      tck = 1'b1;
      #(TCK_HALF);
      if (tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
      tck_fall_time = $realtime;
      tck = 1'b0;
      #(TCK_HALF);
    end
  endtask

  // Stop tck at 0 between TAP requests, and return once it is low
  task automatic stop_tck();
    if (tap_requests != tap_completions) fail("bench: tck stopped inside a TAP request");
    tck_stopped = 1'b1;
    if (tck) @(negedge tck);
  endtask

  task automatic start_tck();
    tck_stopped = 1'b0;
  endtask

  // reset synchronizer models
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic apb_sync1 = 1'b0;
  logic apb_sync2 = 1'b0;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge apb_clk) begin
    apb_sync1 <= apb_rst_n;
    apb_sync2 <= apb_sync1;
  end

  function automatic bit core_in_reset();
    return test_mode_set ? !core_rst_n : !core_sync2;
  endfunction

  function automatic bit apb_in_reset();
    return test_mode_set ? !apb_rst_n : !apb_sync2;
  endfunction

  // input stream source
  int source_length[$];
  bit source_trailing[$];
  int source_block[$];
  bit [7:0] source_bytes[$];
  int source_sent = 0;
  bit source_busy = 1'b0;
  int source_beat_bytes = 0;
  bit source_beat_last = 1'b0;
  int in_valid_percent = 100;
  bit source_hold_in_reset = 1'b0;
  longint source_beat_limit = 64'h7FFF_FFFF_FFFF_FFFF;
  longint source_hold_until = 0;

  // output stream sink
  localparam int KIND_DATA = 0;
  localparam int KIND_EMPTY = 1;
  localparam int KIND_ABORT = 2;

  int frame_kind[$];
  int frame_length[$];
  int frame_block[$];
  bit [7:0] frame_bytes[$];
  int out_taken = 0;
  int out_beat = 0;
  int out_ready_percent = 100;
  bit out_stalled = 1'b0;
  logic [289:0] out_stalled_beat = '0;
  bit out_quiet = 1'b0;

  // what the counters should read
  logic [31:0] model_blocks = '0;
  logic [31:0] model_errors = '0;
  logic [31:0] model_bytes = '0;
  logic [2:0] model_last_code = '0;
  bit model_error_flag = 1'b0;

  // measurements
  int next_block = 0;
  int frames_done = 0;
  longint first_in_cycle = -1;
  longint last_out_cycle = -1;
  longint out_data_bytes = 0;
  longint block_first_cycle[int];
  longint block_done_cycle[int];
  int block_code[int];
  longint input_beats = 0;
  int core_resets_seen = 0;
  bit core_reset_active = 1'b0;
  bit streams_off = 1'b0;
  bit record_activity = 1'b0;
  realtime activity_times[$];
  bit watch_ready_fall = 1'b0;
  realtime ready_fall_time = 0.0;
  bit stall_mode = 1'b0;

  // ring
  logic [575:0] ring_sent[4];
  longint ring_first_cycle = -1;

  // Queue the block in the codec for the source and its frame for the sink
  function automatic int queue_block(input int expected_code, input bit trailing, input string label);
    int code;
    int block;
    int difference;
    code = codec.decode();
    block = next_block;
    next_block++;
    if (code != expected_code) begin
      fail($sformatf("bench: block %0d (%s) decodes with code %0d in the reference, %0d intended",
                     block, label, code, expected_code));
    end
    difference = code == CODE_OK ? codec.first_difference() : -1;
    if (difference >= 0) begin
      fail($sformatf("bench: block %0d (%s) reference and encoder differ at byte %0d", block, label,
                     difference));
    end

    source_length.push_back(codec.compressed.size());
    source_trailing.push_back(trailing);
    source_block.push_back(block);
    foreach (codec.compressed[i]) source_bytes.push_back(codec.compressed[i]);

    frame_block.push_back(block);
    if (code != CODE_OK) begin
      frame_kind.push_back(KIND_ABORT);
      frame_length.push_back(0);
    end else if (codec.decoded.size() == 0) begin
      frame_kind.push_back(KIND_EMPTY);
      frame_length.push_back(0);
    end else begin
      frame_kind.push_back(KIND_DATA);
      frame_length.push_back(codec.decoded.size());
      foreach (codec.decoded[i]) frame_bytes.push_back(codec.decoded[i]);
    end
    block_code[block] = code;
    return block;
  endfunction

  // Drop every block inside the core when its reset takes effect
  function automatic void lose_all_blocks();
    source_length.delete();
    source_trailing.delete();
    source_block.delete();
    source_bytes.delete();
    source_sent = 0;
    source_busy = 1'b0;
    frame_kind.delete();
    frame_length.delete();
    frame_block.delete();
    frame_bytes.delete();
    out_taken = 0;
    out_beat = 0;
    out_stalled = 1'b0;
    model_blocks = '0;
    model_errors = '0;
    model_bytes = '0;
    model_error_flag = 1'b0;
    model_last_code = '0;
  endfunction

  // drive after the falling edge
  function automatic void drive_ring();
    logic [575:0] value;
    for (int word = 0; word < 18; word++) value[32 * word +: 32] = next_random(ring_state);
    ring_in_data = value[511:0];
    ring_in_ctrl = value[575:512];
    ring_sent[cycle % 4] = value;
    if (ring_first_cycle < 0) ring_first_cycle = cycle;
  endfunction

  function automatic void drive_source();
    int left;
    int count;
    bit last;
    logic [127:0] data;
    if (source_busy) return;
    // A test can stop the source after a number of accepted beats, or hold it until a cycle.
    if (source_length.size() > 0 && (!core_in_reset() || source_hold_in_reset)
        && input_beats < source_beat_limit && cycle >= source_hold_until
        && int'(next_random(stall_state) % 100) < in_valid_percent) begin
      left = source_length[0] - source_sent;
      count = left < 16 ? left : 16;
      last = (left <= 16) && !(left == 16 && source_trailing[0]);
      for (int i = 0; i < 4; i++) data[32 * i +: 32] = next_random(stall_state);
      for (int i = 0; i < count; i++) data[8 * i +: 8] = source_bytes[i];
      s_axis_tdata = data;
      s_axis_tkeep = 16'((17'd1 << count) - 17'd1);
      s_axis_tlast = last;
      s_axis_tvalid = 1'b1;
      source_busy = 1'b1;
      source_beat_bytes = count;
      source_beat_last = last;
    end else begin
      for (int i = 0; i < 4; i++) s_axis_tdata[32 * i +: 32] = next_random(stall_state);
      s_axis_tkeep = 16'(next_random(stall_state));
      s_axis_tlast = next_random(stall_state) % 2 == 1;
      s_axis_tvalid = 1'b0;
    end
  endfunction

  function automatic void drive_sink();
    if (out_quiet) m_axis_tready = 1'b0;
    else m_axis_tready = int'(next_random(stall_state) % 100) < out_ready_percent;
  endfunction

  function automatic void change_stall_pattern();
    int choice;
    choice = int'(next_random(stall_state) % 6);
    case (choice)
      0: in_valid_percent = 100;
      1: in_valid_percent = 80;
      2: in_valid_percent = 40;
      3: in_valid_percent = 10;
      4: in_valid_percent = 95;
      default: in_valid_percent = 60;
    endcase
    choice = int'(next_random(stall_state) % 7);
    case (choice)
      0: out_ready_percent = 100;
      1: out_ready_percent = 90;
      2: out_ready_percent = 50;
      3: out_ready_percent = 20;
      4: out_ready_percent = 0;
      5: out_ready_percent = 5;
      default: out_ready_percent = 70;
    endcase
  endfunction

  // check before the rising edge
  function automatic void check_ring();
    logic [575:0] expected;
    logic [575:0] actual;
    if (ring_first_cycle < 0 || cycle < ring_first_cycle + 2) return;
    expected = ring_sent[(cycle - 2) % 4];
    actual = {ring_out_ctrl, ring_out_data};
    if (actual !== expected) begin
      for (int word = 0; word < 18; word++) begin
        if (actual[32 * word +: 32] !== expected[32 * word +: 32]) begin
          fail($sformatf("ring: bits [%0d:%0d] read 0x%08h, expected 0x%08h from two cycles before",
                         32 * word + 31, 32 * word, actual[32 * word +: 32],
                         expected[32 * word +: 32]));
          break;
        end
      end
    end
  endfunction

  function automatic void take_input_beat();
    if (source_sent == 0) begin
      block_first_cycle[source_block[0]] = cycle;
      if (first_in_cycle < 0) first_in_cycle = cycle;
    end
    for (int i = 0; i < source_beat_bytes; i++) void'(source_bytes.pop_front());
    source_sent += source_beat_bytes;
    source_busy = 1'b0;
    input_beats++;
    if (source_beat_last) begin
      void'(source_length.pop_front());
      void'(source_trailing.pop_front());
      void'(source_block.pop_front());
      source_sent = 0;
    end
  endfunction

  function automatic void finish_frame(input int kind, input int length);
    block_done_cycle[frame_block[0]] = cycle;
    last_out_cycle = cycle;
    model_blocks = model_blocks + 1;
    if (kind == KIND_ABORT) begin
      model_errors = model_errors + 1;
      model_error_flag = 1'b1;
      model_last_code = 3'(block_code[frame_block[0]]);
    end else begin
      model_bytes = model_bytes + 32'(length);
    end
    frames_done++;
    note($sformatf("block %0d: %s frame checked", frame_block[0],
                   kind == KIND_ABORT ? "aborted" : (kind == KIND_EMPTY ? "empty" :
                   $sformatf("%0d-byte", length))));
    void'(frame_kind.pop_front());
    void'(frame_length.pop_front());
    void'(frame_block.pop_front());
    out_taken = 0;
    out_beat = 0;
  endfunction

  function automatic void check_output_beat();
    int kind;
    int length;
    int block;
    int left;
    int count;
    bit last;
    logic [31:0] keep;
    kind = frame_kind[0];
    length = frame_length[0];
    block = frame_block[0];

    if (kind != KIND_DATA) begin
      if (m_axis_tkeep !== '0 || m_axis_tlast !== 1'b1 || m_axis_tdata !== '0
          || m_axis_tuser !== (kind == KIND_ABORT)) begin
        fail($sformatf("block %0d: %s frame beat has tkeep 0x%08h tlast %0d tuser %0d tdata %s0, expected tkeep 0 tlast 1 tuser %0d tdata 0",
                       block, kind == KIND_ABORT ? "aborted" : "empty", m_axis_tkeep, m_axis_tlast,
                       m_axis_tuser, m_axis_tdata == '0 ? "" : "not ", kind == KIND_ABORT));
      end
      finish_frame(kind, 0);
      return;
    end

    left = length - out_taken;
    count = left < 32 ? left : 32;
    last = left <= 32;
    keep = count == 32 ? '1 : 32'((33'd1 << count) - 33'd1);
    if (m_axis_tkeep !== keep || m_axis_tlast !== last || m_axis_tuser !== 1'b0) begin
      fail($sformatf("block %0d beat %0d: tkeep 0x%08h tlast %0d tuser %0d, expected tkeep 0x%08h tlast %0d tuser 0",
                     block, out_beat, m_axis_tkeep, m_axis_tlast, m_axis_tuser, keep, last));
    end
    for (int i = 0; i < count; i++) begin
      if (m_axis_tdata[8 * i +: 8] !== frame_bytes[i]) begin
        fail($sformatf("block %0d beat %0d byte %0d (frame byte %0d): 0x%02h, expected 0x%02h",
                       block, out_beat, i, out_taken + i, m_axis_tdata[8 * i +: 8], frame_bytes[i]));
        break;
      end
    end
    for (int i = 0; i < count; i++) void'(frame_bytes.pop_front());
    out_taken += count;
    out_beat++;
    out_data_bytes += count;
    if (last) finish_frame(kind, length);
  endfunction

  function automatic void sample_cycle();
    check_ring();

    // check the reset hold-off
    if (core_in_reset()) begin
      if (checks_on && s_axis_tready) fail("s_axis_tready high while the core is in reset");
      if (checks_on && m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
      if (!core_reset_active) begin
        core_reset_active = 1'b1;
        core_resets_seen++;
        lose_all_blocks();
      end
      return;
    end
    core_reset_active = 1'b0;
    if (!checks_on) return;

    // check the BIST hold-off
    if (streams_off && (s_axis_tready || m_axis_tvalid)) begin
      fail($sformatf("streams not held off: s_axis_tready %0d m_axis_tvalid %0d", s_axis_tready,
                     m_axis_tvalid));
    end
    if (record_activity && (s_axis_tready || m_axis_tvalid)) activity_times.push_back($realtime);
    if (watch_ready_fall && !s_axis_tready) begin
      watch_ready_fall = 1'b0;
      ready_fall_time = $realtime;
    end

    // take the input beat
    if (s_axis_tvalid && s_axis_tready) take_input_beat();

    // check the output beat
    if (out_stalled) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid dropped before the beat was taken");
      else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== out_stalled_beat) begin
        fail("m_axis beat changed before it was taken");
      end
    end
    if (m_axis_tvalid && frame_kind.size() == 0) begin
      fail($sformatf("m_axis_tvalid with no frame expected (tkeep 0x%08h tlast %0d tuser %0d)",
                     m_axis_tkeep, m_axis_tlast, m_axis_tuser));
    end else if (m_axis_tvalid && m_axis_tready) begin
      check_output_beat();
    end
    out_stalled = m_axis_tvalid && !m_axis_tready;
    out_stalled_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
  endfunction

  task automatic run_core_loop();
    forever begin
      @(negedge core_clk);
      cycle++;
      if (stall_mode && cycle % 64 == 0) change_stall_pattern();
      drive_ring();
      drive_source();
      drive_sink();
      #(core_period * 0.35);
      sample_cycle();
    end
  endtask

  // monitors
  // Start after three APB edges, when the reset has reached the APB domain from any initial state.
  task automatic run_apb_monitor();
    repeat (3) @(posedge apb_clk);
    forever begin
      @(negedge apb_clk);
      #(APB_HALF / 2.0);
      if (checks_on && apb_in_reset() && apb_pready) fail("apb_pready high while APB is in reset");
    end
  endtask

  always @(tdo) begin
    if (checks_on && trst_n && $realtime != tck_fall_time) begin
      fail("tdo changed away from a falling edge of tck");
    end
  end

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  int idle_limit = 0;
  longint idle_last_progress = 0;
  longint idle_last_change = 0;

  function automatic void idle_watch_begin(input int limit);
    idle_limit = limit;
    idle_last_progress = -1;
    idle_last_change = cycle;
  endfunction

  // Return 1 once nothing is queued or due, or when progress stops
  function automatic bit idle_watch_step(input string what);
    longint progress;
    if (source_length.size() == 0 && frame_kind.size() == 0) return 1'b1;
    progress = input_beats + out_data_bytes + frames_done;
    if (progress != idle_last_progress) begin
      idle_last_progress = progress;
      idle_last_change = cycle;
    end
    if (cycle - idle_last_change > idle_limit) begin
      fail($sformatf("%s: no progress for %0d cycles, %0d blocks waiting at the input, %0d frames due, block %0d at beat %0d",
                     what, idle_limit, source_length.size(), frame_kind.size(),
                     frame_block.size() > 0 ? frame_block[0] : -1, out_beat));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    idle_watch_begin(limit);
    while (!idle_watch_step(what)) @(negedge core_clk);
    wait_cycles(8);
  endtask

  task automatic wait_core_reset_active();
    int seen;
    seen = core_resets_seen;
    while (core_resets_seen == seen) @(negedge core_clk);
  endtask

  // register checks
  task automatic check_counters(input string what);
    apb_expect(REG_BLOCKS, model_blocks, '1, {what, ": BLOCKS"});
    apb_expect(REG_ERRORS, model_errors, '1, {what, ": ERRORS"});
    apb_expect(REG_BYTES, model_bytes, '1, {what, ": BYTES"});
  endtask

  // Reserved bits of ERROR are taken to read 0. The code field is left
  // unchecked once bit 0 has been cleared.
  task automatic check_error_register(input string what);
    if (model_error_flag) apb_expect(REG_ERROR, {25'b0, model_last_code, 4'b0001}, '1, what);
    else apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FF8F, what);
  endtask

  task automatic clear_error_register();
    apb_write(REG_ERROR, 32'h1, 4'b0001);
    model_error_flag = 1'b0;
  endtask

  task automatic clear_counters();
    apb_write(REG_BLOCKS, 32'hFFFF_FFFF);
    apb_write(REG_ERRORS, 32'h0000_0001);
    apb_write(REG_BYTES, 32'h1234_5678);
    model_blocks = '0;
    model_errors = '0;
    model_bytes = '0;
  endtask

  // start-up
  task automatic start_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #60;
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (core_in_reset() || apb_in_reset()) @(negedge core_clk);
    wait_cycles(4);
    tap_reset_tms();
    note("out of reset");
  endtask

  task automatic finish_run();
    wait_idle(20000, "end of run");
    wait_cycles(20);
    if (error_count == 0 && checks_on) begin
      note($sformatf("%0d frames checked, %0d APB accesses of %0d to %0d cycles, %0d core cycles",
                     frames_done, apb_accesses, apb_fewest_cycles, apb_most_cycles, cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  `include "lzd_tb_tests.svh"
  `include "lzd_tb_doc.svh"
  `include "lzd_tb_pack.svh"
  `include "lzd_tb_cross.svh"

  // run
  realtime time_limit = 300000.0;
  string test_names[$];

  function automatic void split_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic realtime test_time_limit(input string name);
    case (name)
      "workload", "regs": return 100000.0;
      "bist_stuck", "abort_reuse", "cut_block": return 60000.0;
      "bist", "hazards": return 150000.0;
      "bist_beat": return 200000.0;
      default: return 300000.0;
    endcase
  endfunction

  task automatic run_watchdog();
    wait (checks_on);
    #(time_limit);
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, time_limit));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period <= 0.0) core_period = 1.0;
    codec.set_seed(seed);
    ring_state = ring_state ^ 64'(seed);
    stall_state = stall_state ^ (64'(seed) << 17);
    for (int i = 0; i < 4; i++) ring_sent[i] = '0;
    $display("lzd_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    fork
      run_core_clock();
      run_apb_clock();
      run_tck();
      run_core_loop();
      run_apb_monitor();
      run_apb_server();
      run_tap_server();
      run_watchdog();
    join_none

    // Judge no output until the synchronizers have seen the reset.
    fork
      begin
        wait_cycles(4);
        checks_on = 1'b1;
      end
    join_none

    // A run can chain tests with '+', each starting from reset.
    split_tests();
    time_limit = 0.0;
    foreach (test_names[i]) time_limit += test_time_limit(test_names[i]);

    foreach (test_names[i]) begin
      case (test_names[i])
        "workload": test_workload();
        "random": test_random();
        "stalls": test_stalls();
        "errors": test_errors();
        "resets": test_resets();
        "regs": test_regs();
        "bist": test_bist();
        "bist_stuck": test_bist_stuck();
        "hazards": test_hazards();
        "abort_reuse": test_abort_reuse();
        "cut_block": test_cut_block();
        "bist_beat": test_bist_beat();
        "tap_doc": test_tap_doc();
        "packing": test_packing();
        "parser_steps": test_parser_steps();
        "replay_slots": test_replay_slots();
        "tap_powerup": test_tap_powerup();
        "tap_status_stopped": test_tap_status_stopped();
        "tap_bist_close": test_tap_bist_close();
        "regs_reset_read": test_regs_reset_read();
        default: begin
          fail($sformatf("unknown test %s", test_names[i]));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
    finish_run();
  end

endmodule
