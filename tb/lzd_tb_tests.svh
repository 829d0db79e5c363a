// Test sequences

  function automatic void queue_good_block(input int size);
    codec.clear();
    codec.random_sequences(size, 1'b0, 1'b0);
    void'(queue_block(CODE_OK, 1'b0, "good"));
  endfunction

  // workload
  localparam int CORPUS_BYTES = 1 << 20;
  localparam int CORPUS_BLOCKS = 256;
  logic [7:0] corpus_compressed[CORPUS_BYTES];
  logic [7:0] corpus_plain[CORPUS_BYTES];
  logic [31:0] corpus_index[2 * CORPUS_BLOCKS];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_workload();
    string folder;
    int blocks;
    int compressed_position;
    int plain_position;
    int compressed_length;
    int plain_length;
    int first_block;
    longint cycles;
    folder = "tests/cases/corpus";
    void'($value$plusargs("corpus=%s", folder));
    foreach (corpus_index[i]) corpus_index[i] = '1;
    if (!file_exists({folder, "/index.memh"}) || !file_exists({folder, "/blocks.memh"})
        || !file_exists({folder, "/decoded.memh"})) begin
      fail($sformatf("workload: corpus files missing in %s", folder));
      return;
    end
    $readmemh({folder, "/index.memh"}, corpus_index);
    $readmemh({folder, "/blocks.memh"}, corpus_compressed);
    $readmemh({folder, "/decoded.memh"}, corpus_plain);
    blocks = 0;
    while (blocks < CORPUS_BLOCKS && corpus_index[2 * blocks] != '1) blocks++;
    if (blocks == 0) begin
      fail("workload: corpus index is empty");
      return;
    end
    start_up();

    // queue every block back to back
    first_block = next_block;
    compressed_position = 0;
    plain_position = 0;
    for (int block = 0; block < blocks; block++) begin
      compressed_length = int'(corpus_index[2 * block]);
      plain_length = int'(corpus_index[2 * block + 1]);
      if (plain_length > BLOCK_LIMIT || compressed_position + compressed_length > CORPUS_BYTES
          || plain_position + plain_length > CORPUS_BYTES) begin
        fail($sformatf("workload: corpus block %0d has lengths %0d and %0d", block, compressed_length,
                       plain_length));
        return;
      end
      codec.clear();
      for (int i = 0; i < compressed_length; i++) codec.raw(corpus_compressed[compressed_position + i]);
      for (int i = 0; i < plain_length; i++) codec.plain.push_back(corpus_plain[plain_position + i]);
      compressed_position += compressed_length;
      plain_position += plain_length;
      void'(queue_block(CODE_OK, 1'b0, $sformatf("corpus block %0d", block)));
    end
    note($sformatf("%0d corpus blocks, %0d compressed bytes, %0d decoded bytes", blocks,
                   compressed_position, plain_position));

    wait_idle(20000, "workload");
    cycles = last_out_cycle - first_in_cycle + 1;
    note($sformatf("%0d bytes in %0d cycles from the first input beat to the last output beat",
                   out_data_bytes, cycles));
    $display("FIGURE output_bytes_per_cycle %0.2f", real'(out_data_bytes) / real'(cycles));
    $display("FIGURE copy_lanes %0d", lzd_pkg::COPY_LANES);
    $display("FIGURE cycles %0d", cycles);

    // report each block's first input beat and last output beat, counted from the first input beat
    for (int block = first_block; block < first_block + blocks; block++) begin
      note($sformatf("corpus block %0d: first input beat in cycle %0d, last output beat in cycle %0d",
                     block - first_block, block_first_cycle[block] - first_in_cycle,
                     block_done_cycle[block] - first_in_cycle));
    end
    check_counters("workload");
    check_error_register("workload");
    apb_expect(REG_STATUS, 32'h1, '1, "workload: STATUS");
  endtask

  // random blocks
  task automatic test_random();
    string label;
    int block;
    start_up();

    // queue the corner cases
    codec.clear();
    void'(queue_block(CODE_OK, 1'b0, "empty"));
    codec.clear();
    void'(queue_block(CODE_OK, 1'b0, "empty"));
    codec.literal_block(30);
    void'(queue_block(CODE_OK, 1'b1, "30 literals and an empty last beat"));
    codec.literal_block(1);
    void'(queue_block(CODE_OK, 1'b0, "one literal"));
    codec.literal_block(BLOCK_LIMIT);
    void'(queue_block(CODE_OK, 1'b0, "16384 literals"));
    codec.clear();
    codec.random_sequences(BLOCK_LIMIT, 1'b1, 1'b0);
    void'(queue_block(CODE_OK, 1'b0, "full"));
    codec.clear();
    codec.raw(8'h1F);
    codec.raw(8'h41);
    codec.raw(8'h01);
    codec.raw(8'h00);
    codec.raw(8'h00);
    codec.plain.push_back(8'h41);
    for (int i = 0; i < 19; i++) codec.plain.push_back(8'h41);
    void'(queue_block(CODE_OK, 1'b0, "offset 1 length 19 then no literals"));
    codec.literal_block(46);
    void'(queue_block(CODE_OK, 1'b1, "46 literals and an empty last beat"));

    // queue random blocks
    for (int i = 0; i < 30; i++) begin
      label = codec.random_block();
      block = queue_block(CODE_OK, codec.chance(50), label);
    end
    note($sformatf("%0d blocks queued back to back", next_block));
    wait_idle(20000, "random");
    check_counters("random");
    check_error_register("random");
    apb_expect(REG_STATUS, 32'h1, '1, "random: STATUS");
  endtask

  // stalls
  task automatic test_stalls();
    string name;
    int code;
    start_up();
    stall_mode = 1'b1;
    for (int i = 0; i < 24; i++) begin
      if (i == 7 || i == 15) begin
        code = codec.error_block(i == 7 ? 11 : 2, name);
        void'(queue_block(code, 1'b0, name));
      end else begin
        codec.clear();
        codec.random_sequences(codec.range(1, 6000), 1'b0, codec.chance(30));
        void'(queue_block(CODE_OK, codec.chance(50), "random"));
      end
    end
    note("24 blocks with random tvalid and tready");
    wait_idle(20000, "stalls");
    stall_mode = 1'b0;
    in_valid_percent = 100;
    out_ready_percent = 100;
    check_counters("stalls");

    // Two blocks must be taken whole while the output is stalled.
    note("two blocks with m_axis_tready low");
    out_quiet = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 2; i++) begin
      codec.clear();
      codec.random_sequences(BLOCK_LIMIT, 1'b1, 1'b0);
      void'(queue_block(CODE_OK, 1'b0, "full"));
    end
    for (int waited = 0; source_length.size() > 0; waited++) begin
      if (waited > 20000) begin
        fail("stalls: two blocks not taken in 20000 cycles with the output stalled");
        break;
      end
      @(negedge core_clk);
    end
    wait_cycles(200);
    in_valid_percent = 100;
    out_ready_percent = 30;
    out_quiet = 1'b0;
    wait_idle(20000, "stalls");
    out_ready_percent = 100;
    check_counters("stalls");
  endtask

  // malformed blocks
  task automatic test_errors();
    string name;
    int code;
    logic [31:0] value;
    start_up();
    for (int index = 0; index < ERROR_CASES; index++) begin
      code = codec.error_block(index, name);
      note($sformatf("case %0d: %s, code %0d", index, name, code));
      void'(queue_block(code, index == 16, name));
      queue_good_block(codec.range(100, 3000));
      wait_idle(20000, name);
      check_error_register(name);
      check_counters(name);

      // clear the error flag in every other case
      if (index % 2 == 1) begin
        apb_write(REG_ERROR, 32'h1, 4'b1110);
        apb_write(REG_ERROR, 32'hFFFF_FFFE, 4'b1111);
        check_error_register({name, ": ERROR after writes that must not clear it"});
        clear_error_register();
        check_error_register({name, ": ERROR after clearing"});
      end
    end

    // The code field follows the latest abort.
    note("aborted blocks back to back");
    code = codec.error_block(2, name);
    void'(queue_block(code, 1'b0, name));
    queue_good_block(500);
    code = codec.error_block(12, name);
    void'(queue_block(code, 1'b0, name));
    code = codec.error_block(1, name);
    void'(queue_block(code, 1'b0, name));
    codec.clear();
    void'(queue_block(CODE_OK, 1'b0, "empty"));
    queue_good_block(2000);
    wait_idle(20000, "aborted blocks back to back");
    check_error_register("latest abort");
    check_counters("aborted blocks back to back");

    // clear the counters
    clear_counters();
    check_counters("after clearing");
    clear_error_register();
    check_error_register("after clearing");
    queue_good_block(700);
    code = codec.error_block(3, name);
    void'(queue_block(code, 1'b0, name));
    wait_idle(20000, "after clearing");
    check_counters("after clearing");
    check_error_register("after clearing");
  endtask

  // resets
  task automatic test_resets();
    logic [31:0] value;
    logic [127:0] bits;
    string name;
    int code;
    start_up();

    // Put every core register away from its reset value.
    queue_good_block(3000);
    code = codec.error_block(0, name);
    void'(queue_block(code, 1'b0, name));
    wait_idle(20000, "before core reset");
    apb_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done_quiet("before core reset");
    apb_expect(REG_BIST_STATUS, 32'h6, '1, "before core reset: BIST_STATUS");
    check_counters("before core reset");
    check_error_register("before core reset");

    // reset the core during input
    note("core reset while a block is coming in");
    codec.literal_block(12000);
    void'(queue_block(CODE_OK, 1'b0, "12000 literals"));
    while (input_beats < 300) @(negedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    wait_core_reset_active();
    wait_cycles(60);
    apb_access(REG_ID, 1'b0, '0, 4'b0000, 1'b1, value, 1'b1);
    apb_access(REG_BIST_CTRL, 1'b1, 32'h1, 4'b1111, 1'b1, value, 1'b1);
    apb_access(REG_BLOCKS, 1'b1, 32'h0, 4'b1111, 1'b1, value, 1'b1);
    tap_expect_idcode("TAP during core reset");

    // The source holds this block back until the cycle in which the reset ends.
    queue_good_block(5000);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_idle(20000, "first block after core reset");
    check_counters("after core reset");
    check_error_register("after core reset");
    apb_expect(REG_BIST_STATUS, 32'h0, '1, "after core reset: BIST_STATUS");
    for (int i = 0; i < 12; i++) begin
      apb_expect(REG_BIST_FAIL_ADDR + 12'(4 * i), 32'h0, '1, "after core reset: BIST_FAIL_ADDR");
    end
    apb_expect(REG_STATUS, 32'h1, '1, "after core reset: STATUS");

    // reset the core during output
    note("core reset in the middle of an output frame");
    out_ready_percent = 40;
    queue_good_block(BLOCK_LIMIT);
    queue_good_block(8000);
    while (out_beat < 20) @(negedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    wait_core_reset_active();
    source_hold_in_reset = 1'b1;
    queue_good_block(4000);
    wait_cycles(30);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_idle(20000, "block offered during core reset");
    source_hold_in_reset = 1'b0;
    out_ready_percent = 100;
    check_counters("after second core reset");

    // stop BIST by a core reset
    note("core reset during BIST");
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_STATUS, 32'h1, '1, "BIST running");
    wait_cycles(300);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core_reset_active();
    wait_cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (core_in_reset()) @(negedge core_clk);
    wait_cycles(4000);
    apb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after core reset during BIST");
    apb_expect(REG_STATUS, 32'h1, '1, "STATUS after core reset during BIST");
    queue_good_block(6000);
    wait_idle(20000, "block after BIST cut by reset");

    // reset APB during an access
    note("APB reset during an access");
    out_ready_percent = 60;
    for (int i = 0; i < 4; i++) queue_good_block(codec.range(2000, BLOCK_LIMIT));
    apb_post(REG_BLOCKS, 1'b0, '0, 4'b0000);
    wait (apb_penable === 1'b1);
    @(negedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    wait (apb_completions == apb_requests);
    if (!apb_result_aborted) fail("APB reset: the access was not abandoned");
    repeat (6) @(negedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_expect(REG_ID, ID_VALUE, '1, "first access after APB reset");
    wait_idle(40000, "traffic across APB reset");
    out_ready_percent = 100;
    check_counters("after APB reset");

    // reset the TAP during a shift
    note("TAP reset during a shift");
    out_ready_percent = 70;
    for (int i = 0; i < 3; i++) queue_good_block(codec.range(2000, BLOCK_LIMIT));
    tap_add_instruction(IR_BIST_STATUS);
    tap_add_moves("100");
    for (int i = 0; i < 40; i++) tap_add(1'b0, 1'b1);
    tap_go();
    @(negedge tck);
    #1;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    #0.5;
    trst_n = 1'b1;
    tap_add_moves("0100");
    tap_add_shift(32, '0);
    tap_add_moves("10");
    tap_go(1'b1);
    bits = tap_bits(4, 32);
    if (bits[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE shifted from the first tck edge after trst_n: 0x%08h", bits[31:0]));
    end
    wait_idle(40000, "traffic across TAP reset");
    out_ready_percent = 100;
    check_counters("after TAP reset");

    // clear SCAN_CFG by a TAP reset
    note("TAP reset clears SCAN_CFG");
    tap_instruction(IR_SCAN_CFG);
    tap_data(1, 128'h1, bits);
    test_mode_set = 1'b1;
    tap_data(1, 128'h1, bits);
    if (bits[0] !== 1'b1) fail("SCAN_CFG does not read back 1");
    @(negedge tck);
    #1;
    trst_n = 1'b0;
    test_mode_set = 1'b0;
    repeat (2) @(negedge tck);
    #1;
    trst_n = 1'b1;
    tap_add_moves("0");
    tap_go();
    tap_instruction(IR_SCAN_CFG);
    tap_data(1, 128'h0, bits);
    if (bits[0] !== 1'b0) fail("SCAN_CFG reads 1 after trst_n");

    // With test_mode set the resets skip their synchronizers.
    note("core reset with test_mode set");
    tap_data(1, 128'h1, bits);
    test_mode_set = 1'b1;
    wait_cycles(20);
    @(negedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    #(core_period * 0.2);
    if (s_axis_tready) fail("s_axis_tready high right after core_rst_n fell with test_mode set");
    wait_cycles(10);
    core_rst_n = 1'b1;
    tap_data(1, 128'h0, bits);
    test_mode_set = 1'b0;
    if (bits[0] !== 1'b1) fail("SCAN_CFG does not read back 1");
    wait_cycles(20);
    queue_good_block(3000);
    wait_idle(20000, "after test_mode");
    check_counters("after test_mode");
  endtask

  // registers and TAP
  task automatic test_regs();
    logic [31:0] value;
    logic [127:0] bits;
    logic [11:0] unmapped[$];
    string name;
    int code;
    start_up();

    // check the reset values
    note("reset values");
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_expect(REG_STATUS, 32'h1, '1, "STATUS");
    apb_expect(REG_ERROR, 32'h0, '1, "ERROR");
    check_counters("reset values");
    apb_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL");
    apb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS");
    for (int i = 0; i < 12; i++) begin
      apb_expect(REG_BIST_FAIL_ADDR + 12'(4 * i), 32'h0, '1, $sformatf("BIST_FAIL_ADDR %0d", i));
    end
    apb_expect(12'h001, ID_VALUE, '1, "ID at 0x001");
    apb_expect(12'h002, ID_VALUE, '1, "ID at 0x002");
    apb_expect(12'h003, ID_VALUE, '1, "ID at 0x003");
    apb_expect(12'h017, 32'h0, '1, "BYTES at 0x017");

    // count frames
    note("counters");
    queue_good_block(4000);
    code = codec.error_block(13, name);
    void'(queue_block(code, 1'b0, name));
    queue_good_block(BLOCK_LIMIT);
    codec.clear();
    void'(queue_block(CODE_OK, 1'b0, "empty"));
    wait_idle(20000, "counters");
    check_counters("counters");
    check_error_register("counters");

    // write the read-only registers
    note("writes to read-only registers");
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_BIST_FAIL_ADDR, 32'hFFFF_FFFF);
    apb_write(REG_BIST_FAIL_ADDR + 12'd44, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    apb_expect(REG_STATUS, 32'h1, '1, "STATUS after a write");
    apb_expect(REG_BIST_FAIL_ADDR, 32'h0, '1, "BIST_FAIL_ADDR 0 after a write");
    apb_expect(REG_BIST_FAIL_ADDR + 12'd44, 32'h0, '1, "BIST_FAIL_ADDR 11 after a write");

    // access unmapped addresses
    note("unmapped addresses");
    unmapped = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h038, 12'h03C, 12'h070, 12'h074,
                 12'h07C, 12'h080, 12'h08C, 12'h10C, 12'h20C, 12'h40C, 12'h80C, 12'h810, 12'h814,
                 12'h808, 12'h824, 12'hC20, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(unmapped[i], 1'b0, '0, 4'b0000, 1'b1, value);
      if (value !== 32'h0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
      apb_access(unmapped[i], 1'b1, 32'hFFFF_FFFF, 4'b1111, 1'b1, value);
    end
    check_counters("after unmapped writes");
    check_error_register("after unmapped writes");
    apb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after unmapped writes");

    // write with partial strobes
    note("byte strobes");
    apb_write(REG_ERROR, 32'h1, 4'b1110);
    apb_write(REG_ERROR, 32'h1, 4'b0000);
    check_error_register("ERROR after writes without lane 0");
    apb_write(REG_ERROR, 32'h0, 4'b1111);
    check_error_register("ERROR after writing 0");
    clear_error_register();
    check_error_register("ERROR after clearing");
    apb_write(REG_BIST_CTRL, 32'h1, 4'b1110);
    apb_write(REG_BIST_CTRL, 32'hFFFF_FFFE, 4'b1111);
    wait_cycles(100);
    apb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after writes that start nothing");
    apb_expect(REG_STATUS, 32'h1, '1, "STATUS after writes that start nothing");

    // clear each counter alone
    note("counter clears");
    apb_write(REG_BLOCKS, 32'h0);
    model_blocks = '0;
    check_counters("BLOCKS cleared");
    apb_write(REG_ERRORS, 32'hFFFF_FFFF);
    model_errors = '0;
    check_counters("ERRORS cleared");
    apb_write(12'h016, 32'h5);
    model_bytes = '0;
    check_counters("BYTES cleared at 0x016");
    queue_good_block(900);
    wait_idle(20000, "after clears");
    check_counters("after clears");

    // shift every TAP register
    note("TAP registers");
    tap_reset_tms();
    tap_data(32, '0, bits);
    if (bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after reset: 0x%08h", bits[31:0]));
    for (int code_value = 0; code_value < 16; code_value++) begin
      if (code_value == 1 || (code_value >= 8 && code_value <= 10)) continue;
      tap_instruction(4'(code_value));
      tap_data(17, 128'h1_A5C3, bits);
      if (bits[16:0] !== {16'hA5C3, 1'b0}) begin
        fail($sformatf("BYPASS under code 0x%0h shifts out 0x%05h", code_value, bits[16:0]));
      end
    end
    tap_expect_idcode("IDCODE after BYPASS");

    // Walk through both pause states and the less common exits.
    tap_add_moves("1100");
    tap_add_checked(1'b0, 1'b1, 1'b1);
    tap_add_checked(1'b0, 1'b0, 1'b0);
    tap_add_checked(1'b1, 1'b0, 1'b0);
    tap_add_moves("0010");
    tap_add_checked(1'b1, 1'b0, 1'b0);
    tap_add_moves("1100");
    for (int i = 0; i < 16; i++) tap_add_checked(i == 15, 1'b0, IDCODE_VALUE[i]);
    tap_add_moves("010");
    for (int i = 16; i < 32; i++) tap_add_checked(i == 31, 1'b1, IDCODE_VALUE[i]);
    tap_add_moves("11110");
    tap_go();
    tap_check_expected("TAP walk through the pause states");
    tap_expect_idcode("IDCODE after the pause states");
    tap_instruction(IR_SCAN_CFG);
    tap_data(1, 128'h1, bits);
    if (bits[0] !== 1'b0) fail("SCAN_CFG captures 1 after reset");
    test_mode_set = 1'b1;
    tap_data(1, 128'h0, bits);
    test_mode_set = 1'b0;
    if (bits[0] !== 1'b1) fail("SCAN_CFG does not read back 1");
    tap_data(1, 128'h0, bits);
    if (bits[0] !== 1'b0) fail("SCAN_CFG does not read back 0");
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 128'h0, bits);
    if (bits[0] !== 1'b0) fail("TAP BIST_CTRL does not capture 0");
    tap_read_bist_status(bits[111:0]);
    if (bits[111:0] !== '0) fail($sformatf("TAP BIST_STATUS after reset: 0x%028h", bits[111:0]));
    apb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after TAP writes of 0");
    tap_reset_tms();
    tap_data(32, '0, bits);
    if (bits[31:0] !== IDCODE_VALUE) fail("IDCODE not selected by Test-Logic-Reset");
    queue_good_block(1500);
    wait_idle(20000, "after TAP");
    check_counters("after TAP");
  endtask

  // BIST tasks
  // Poll until BIST is done and check that both streams were held off
  // between the first and the last poll that saw it running.
  realtime bist_first_running;
  realtime bist_last_running;
  int bist_polls;

  function automatic bit bist_poll_done(input logic [31:0] value, input realtime poll_start,
                                        input string what);
    bist_polls++;
    if (value[0]) begin
      if (bist_first_running < 0.0) bist_first_running = $realtime;
      bist_last_running = poll_start;
    end
    if (value[1] && !value[0]) return 1'b1;
    if (bist_polls > 400) begin
      fail($sformatf("%s: BIST not done after %0d polls (BIST_STATUS 0x%08h)", what, bist_polls,
                     value));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void bist_check_held_off(input string what);
    record_activity = 1'b0;
    foreach (activity_times[i]) begin
      if (activity_times[i] > bist_first_running && activity_times[i] < bist_last_running) begin
        fail($sformatf("%s: s_axis_tready or m_axis_tvalid high at %0.3f ns while BIST ran", what,
                       activity_times[i]));
        break;
      end
    end
  endfunction

  task automatic wait_bist_done(input string what, output int polls);
    logic [31:0] value;
    realtime poll_start;
    bist_first_running = -1.0;
    bist_last_running = -1.0;
    bist_polls = 0;
    activity_times.delete();
    record_activity = 1'b1;
    do begin
      poll_start = $realtime;
      apb_read(REG_BIST_STATUS, value);
    end while (!bist_poll_done(value, poll_start, what));
    bist_check_held_off(what);
    polls = bist_polls;
  endtask

  task automatic wait_bist_done_quiet(input string what);
    int polls;
    wait_bist_done(what, polls);
  endtask

  task automatic tap_bist_start();
    logic [127:0] bits;
    tap_add_instruction(IR_BIST_CTRL);
    tap_add_moves("100");
    tap_add_shift(1, 128'h1);
    tap_add_moves("10");
    tap_go();
    tap_check_capture(4);
    if (tap_result_tdo[13] !== 1'b0) fail("TAP BIST_CTRL does not capture 0");
  endtask

  task automatic tap_expect_bist_status(input logic [111:0] expected, input string what);
    logic [111:0] status;
    repeat (10) @(negedge tck);
    tap_read_bist_status(status);
    if (status !== expected) begin
      fail($sformatf("%s: TAP BIST_STATUS 0x%028h, expected 0x%028h", what, status, expected));
    end
  endtask

  // Return the least common multiple of two periods, on a 1 ps grid
  function automatic realtime common_period(input realtime first, input realtime second);
    longint a;
    longint b;
    longint remainder;
    longint product;
    a = longint'(first * 1000.0);
    b = longint'(second * 1000.0);
    product = a * b;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return realtime'(product / a) / 1000.0;
  endfunction

  // Park the TAP in Pause-DR of BIST_CTRL with a 1 shifted in
  task automatic tap_park_bist_start();
    tap_add_instruction(IR_BIST_CTRL);
    tap_add_moves("100");
    tap_add(1'b1, 1'b1);
    tap_add_moves("0");
    tap_go();
    tap_check_capture(4);
  endtask

  // Leave Pause-DR through Update-DR. The step into Update-DR is driven one tck period after the call.
  task automatic tap_release_bist_start(output realtime update_time);
    tap_add_moves("110");
    tap_go();
    update_time = tap_first_fall + 2 * TCK_HALF;
  endtask

  // BIST
  task automatic test_bist();
    logic [31:0] value;
    logic [127:0] bits;
    int polls;
    longint start_cycle;
    realtime apb_latency;
    realtime tap_latency;
    realtime apb_time;
    realtime calibration_time;
    realtime phase_period;
    realtime tap_time;
    realtime target;
    realtime next_fall;
    int outcome_source;
    int outcome_refused;
    start_up();

    // check the reset values
    apb_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after reset");
    tap_expect_bist_status('0, "after reset");

    // start from APB with a block waiting
    note("BIST from APB");
    start_cycle = cycle;
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_STATUS, 32'h1, '1, "BIST_STATUS while running");
    apb_expect(REG_STATUS, 32'h2, 32'h2, "STATUS while BIST runs");
    queue_good_block(5000);
    wait_bist_done("BIST from APB", polls);
    note($sformatf("BIST done after about %0d core cycles", cycle - start_cycle));
    apb_expect(REG_BIST_STATUS, 32'h6, '1, "BIST_STATUS after a passing run from APB");
    for (int i = 0; i < 12; i++) begin
      apb_expect(REG_BIST_FAIL_ADDR + 12'(4 * i), 32'h0, '1, "BIST_FAIL_ADDR after a passing run");
    end
    apb_expect(REG_STATUS, 32'h0, 32'h2, "STATUS after BIST");
    wait_idle(20000, "block held during BIST");
    tap_expect_bist_status(112'h6, "after a passing run from APB");

    // start from the TAP
    note("BIST from the TAP");
    tap_bist_start();
    tap_expect_bist_status(112'h1, "while running from the TAP");
    wait_bist_done("BIST from the TAP", polls);
    apb_expect(REG_BIST_STATUS, 32'h16, '1, "BIST_STATUS after a passing run from the TAP");
    tap_expect_bist_status(112'h6, "after a passing run from the TAP");
    queue_good_block(BLOCK_LIMIT);
    wait_idle(20000, "after BIST from the TAP");

    // refuse starts while decoding
    note("starts refused while a frame waits");
    out_quiet = 1'b1;
    queue_good_block(BLOCK_LIMIT);
    while (!m_axis_tvalid) @(negedge core_clk);
    apb_expect(REG_STATUS, 32'h0, '1, "STATUS while a frame waits");
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_STATUS, 32'h1E, '1, "BIST_STATUS after an APB start while decoding");
    apb_write(REG_BIST_STATUS, 32'h8, 4'b1110);
    apb_expect(REG_BIST_STATUS, 32'h1E, '1, "BIST_STATUS after a write without lane 0");
    apb_write(REG_BIST_STATUS, 32'hFFFF_FFF7, 4'b1111);
    apb_expect(REG_BIST_STATUS, 32'h1E, '1, "BIST_STATUS after a write of 0 to bit 3");
    apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
    apb_expect(REG_BIST_STATUS, 32'h16, '1, "BIST_STATUS after clearing refused");
    tap_bist_start();
    apb_expect(REG_BIST_STATUS, 32'h1E, '1, "BIST_STATUS after a TAP start while decoding");
    tap_expect_bist_status(112'hE, "after a refused TAP start");
    out_quiet = 1'b0;
    wait_idle(20000, "frame held during refused starts");
    apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
    apb_expect(REG_BIST_STATUS, 32'h16, '1, "BIST_STATUS after clearing refused");

    // refuse a start while running
    note("start refused while BIST runs");
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_STATUS, 32'h1, '1, "BIST_STATUS while running");
    tap_bist_start();
    wait_bist_done("BIST with a second start", polls);
    apb_expect(REG_BIST_STATUS, 32'hE, '1, "BIST_STATUS after a start refused while running");
    apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);

    // Find each port's delay from its start to the fall of s_axis_tready.
    note("latency of each port's start");
    wait_cycles(20);
    if (!s_axis_tready) fail("s_axis_tready low while the decoder is idle");
    watch_ready_fall = 1'b1;
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_time = apb_setup_time;
    wait_bist_done_quiet("latency from APB");
    apb_latency = ready_fall_time - apb_time;
    tap_park_bist_start();
    wait_cycles(20);
    if (!s_axis_tready) fail("s_axis_tready low while the decoder is idle");
    watch_ready_fall = 1'b1;
    tap_release_bist_start(tap_time);
    wait_bist_done_quiet("latency from the TAP");
    tap_latency = ready_fall_time - tap_time;
    note($sformatf("start to s_axis_tready low: %0.3f ns from APB, %0.3f ns from the TAP",
                   apb_latency, tap_latency));

    // Start from both ports in the same core cycle, and one cycle apart either way.
    // Each APB start keeps the calibration's phase to core_clk, so it comes a
    // whole number of both clock periods after the calibrating start.
    calibration_time = apb_time;
    phase_period = common_period(core_period, 2 * APB_HALF);
    for (int shift = -1; shift <= 1; shift++) begin
      apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
      tap_park_bist_start();
      apb_time = calibration_time;
      while (apb_time < $realtime + 300.0) apb_time += phase_period;
      target = apb_time + apb_latency - tap_latency + shift * core_period;
      @(negedge tck);
      next_fall = $realtime + 2 * TCK_HALF;
      tck_stretch = target - 2 * TCK_HALF - next_fall;
      while (tck_stretch >= 2 * TCK_HALF) tck_stretch -= 2 * TCK_HALF;
      fork
        begin
          #(apb_time - $realtime - 1.0);
          apb_write(REG_BIST_CTRL, 32'h1);
          if (apb_setup_time != apb_time) fail("bench: APB start missed its time");
        end
        begin
          #(target - 2 * TCK_HALF - $realtime - 1.0);
          tap_release_bist_start(tap_time);
          if (tap_time - target > 0.001 || target - tap_time > 0.001) begin
            fail($sformatf("bench: TAP start at %0.3f ns, wanted %0.3f ns", tap_time, target));
          end
        end
      join
      wait_bist_done_quiet("starts from both ports");
      apb_read(REG_BIST_STATUS, value);
      outcome_refused = value[3];
      outcome_source = value[4];
      note($sformatf("TAP start %0d cycle(s) after the APB start: BIST_STATUS 0x%08h", shift, value));
      if ((value & 32'hFFFF_FFE7) !== 32'h6) fail("BIST_STATUS after starts from both ports");
      if (shift == 0 && (outcome_refused != 0 || outcome_source != 0)) begin
        fail("starts in the same core cycle were not taken as one start from APB");
      end
      if (shift == -1 && (outcome_refused != 1 || outcome_source != 1)) begin
        fail("TAP start one cycle ahead: expected the TAP start taken and the APB start refused");
      end
      if (shift == 1 && (outcome_refused != 1 || outcome_source != 0)) begin
        fail("APB start one cycle ahead: expected the APB start taken and the TAP start refused");
      end
    end

    // decode after BIST
    apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
    for (int i = 0; i < 3; i++) queue_good_block(BLOCK_LIMIT);
    wait_idle(20000, "after BIST");
    check_counters("after BIST");
  endtask

  // stuck bit and coupling fault
  // Run March C- on one macro and return the first failing address, or -1 when every read is right.
  // A negative bit leaves its fault out, and a negative stuck_row puts the stuck bit in every row.
  function automatic int march_first_failure(input int words, input int stuck_bit, input int stuck_value,
                                             input int stuck_row, input int couple_bit,
                                             input int couple_value, input int couple_aggressor,
                                             input int couple_victim);
    bit [127:0] memory[];
    bit [127:0] word;
    bit expected;
    bit written;
    int address;
    memory = new[words];
    for (int element = 0; element <= 5; element++) begin
      expected = element == 2 || element == 4;
      written = element == 1 || element == 3;
      for (int step = 0; step < words; step++) begin
        address = element == 3 || element == 4 ? words - 1 - step : step;

        // read
        if (element > 0) begin
          word = memory[address];
          if (stuck_bit >= 0 && (stuck_row < 0 || stuck_row == address)) word[stuck_bit] = stuck_value[0];
          if (word != {128{expected}}) return address;
        end

        // write, then force the victim on the aggressor's transition
        if (element < 5) begin
          if (couple_bit >= 0 && address == couple_aggressor && memory[address][couple_bit] != couple_value[0]
              && written == couple_value[0]) begin
            memory[couple_victim][couple_bit] = couple_value[0];
          end
          memory[address] = {128{written}};
        end
      end
    end
    return -1;
  endfunction

  function automatic bit path_has(input string path, input string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int path_digit(input string path, input string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return path.getc(i + key.len()) - "0";
    end
    return -1;
  endfunction

  // Return the BIST number of the macro at path, or -1
  function automatic int macro_number(input string path);
    if (path_has(path, "u_history")) return 4 * path_digit(path, "_set") + path_digit(path, "_bank");
    if (path_has(path, "u_desc_fifo")) return 8 + path_digit(path, "u_ram");
    if (path_has(path, "u_in_buf")) return 10 + path_digit(path, "u_ram");
    return -1;
  endfunction

  task automatic test_bist_stuck();
    string path;
    string couple_path;
    int stuck_bit;
    int stuck_value;
    int stuck_row;
    int macro;
    int couple_bit;
    int couple_value;
    int couple_aggressor;
    int couple_victim;
    int couple_macro;
    int addresses[12];
    int polls;
    logic [31:0] expected;
    logic [111:0] tap_expected;
    path = "";
    stuck_bit = 0;
    stuck_value = 0;
    stuck_row = -1;
    void'($value$plusargs("stuck_macro=%s", path));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("stuck_row=%d", stuck_row));
    macro = macro_number(path);
    void'($value$plusargs("stuck_number=%d", macro));
    if (macro < 0 || macro > 11) begin
      fail($sformatf("bist_stuck: no macro number for +stuck_macro=%s", path));
      return;
    end

    // read the optional coupling fault
    couple_path = "";
    couple_bit = 0;
    couple_value = 0;
    couple_aggressor = -1;
    couple_victim = -1;
    couple_macro = -1;
    if ($value$plusargs("couple_macro=%s", couple_path)) begin
      void'($value$plusargs("couple_bit=%d", couple_bit));
      void'($value$plusargs("couple_value=%d", couple_value));
      void'($value$plusargs("couple_aggressor=%d", couple_aggressor));
      void'($value$plusargs("couple_victim=%d", couple_victim));
      couple_macro = macro_number(couple_path);
      void'($value$plusargs("couple_number=%d", couple_macro));
      if (couple_macro < 0 || couple_macro > 11) begin
        fail($sformatf("bist_stuck: no macro number for +couple_macro=%s", couple_path));
        return;
      end
    end

    // expect each macro's first failure from its own March C- run
    expected = 32'h2;
    tap_expected = 112'h2;
    for (int i = 0; i < 12; i++) begin
      addresses[i] = march_first_failure(i < 8 ? 256 : (i < 10 ? 128 : 64),
                                         i == macro ? stuck_bit : -1, stuck_value, stuck_row,
                                         i == couple_macro ? couple_bit : -1, couple_value,
                                         couple_aggressor, couple_victim);
      if (addresses[i] >= 0) begin
        expected |= 32'h1 << (16 + i);
        tap_expected |= (112'h1 << (4 + i)) | (112'(addresses[i]) << (16 + 8 * i));
      end
    end
    note($sformatf("macro %0d (%s), row %0d stuck at %0d, first failing address %0d", macro, path,
                   stuck_row, stuck_value, addresses[macro]));
    if (couple_macro >= 0) begin
      note($sformatf("macro %0d (%s), bit %0d of row %0d coupled to row %0d at %0d, first failing address %0d",
                     couple_macro, couple_path, couple_bit, couple_victim, couple_aggressor, couple_value,
                     addresses[couple_macro]));
    end
    start_up();

    apb_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done("stuck bit from APB", polls);
    apb_expect(REG_BIST_STATUS, expected, '1, "BIST_STATUS with a stuck bit");
    for (int i = 0; i < 12; i++) begin
      apb_expect(REG_BIST_FAIL_ADDR + 12'(4 * i), addresses[i] >= 0 ? 32'(addresses[i]) : 32'h0, '1,
                 $sformatf("BIST_FAIL_ADDR %0d", i));
    end
    tap_expect_bist_status(tap_expected, "stuck bit");

    // repeat from the TAP
    tap_bist_start();
    wait_bist_done("stuck bit from the TAP", polls);
    apb_expect(REG_BIST_STATUS, expected | 32'h10, '1, "BIST_STATUS with a stuck bit from the TAP");
    tap_expect_bist_status(tap_expected, "stuck bit from the TAP");
  endtask

  // hazards
  task automatic run_hazard(input string label);
    int block;
    longint cycles;
    block = queue_block(CODE_OK, 1'b0, label);
    wait_idle(20000, label);
    cycles = block_done_cycle[block] - block_first_cycle[block] + 1;
    note($sformatf("%s: %0d bytes in %0d cycles (%0.2f bytes a cycle)", label, codec.plain.size(),
                   cycles, real'(codec.plain.size()) / real'(cycles)));
  endtask

  task automatic run_bounded(input string label);
    int block;
    longint cycles;
    longint budget;
    budget = codec.cycle_budget(lzd_pkg::COPY_LANES);
    block = queue_block(CODE_OK, 1'b0, label);
    wait_idle(20000, label);
    cycles = block_done_cycle[block] - block_first_cycle[block] + 1;
    note($sformatf("%s: %0d bytes in %0d cycles, budget %0d", label, codec.plain.size(), cycles,
                   budget));
    if (cycles > budget) fail($sformatf("%s: %0d cycles, over the budget of %0d", label, cycles, budget));
  endtask

  task automatic test_hazards();
    int destination;
    int length;
    int offsets[4];
    int block;
    longint cycles;
    longint budget;
    start_up();

    // DR-1 with a long match that holds the copy engine and short sequences that wait on it
    codec.clear();
    codec.sequence_of(64, 64, 3000);
    destination = codec.plain.size();
    for (int i = 0; i < 16; i++) begin
      codec.sequence_of(codec.range(1, 3), codec.plain.size() + 3 - destination + codec.range(100, 2000),
                   codec.range(5, 7));
    end
    codec.final_literals(7);
    run_hazard("DR-1 long match then 16 short dependent sequences");

    codec.clear();
    codec.sequence_of(64, 64, 3000);
    for (int i = 0; i < 16; i++) begin
      codec.sequence_of(3, codec.plain.size() + 3 - codec.range(0, 60), codec.range(5, 7));
    end
    codec.final_literals(7);
    run_hazard("DR-1 long match then 16 short independent sequences");

    codec.clear();
    codec.sequence_of(1, 1, 1000);
    codec.final_literals(5);
    run_hazard("DR-1 offset 1 length 1000");

    codec.clear();
    codec.sequence_of(1, 1, 1000);
    codec.sequence_of(16, 1, 1000);
    codec.sequence_of(3, 1, 1000);
    run_hazard("DR-1 three offset-1 runs of 1000");

    // DR-5 with each copy reading the output of the copy just before it
    codec.clear();
    codec.sequence_of(40, 40, 32);
    for (int i = 0; i < 8; i++) codec.sequence_of(0, 32, 32);
    for (int i = 0; i < 8; i++) codec.sequence_of(0, 20, 20);
    for (int i = 0; i < 8; i++) codec.sequence_of(0, codec.range(4, 9), codec.range(4, 9));
    codec.final_literals(2);
    run_hazard("DR-5 copies reading the copy before");

    // DR-6 with a last match that depends on the copy before it
    codec.clear();
    codec.sequence_of(50, 50, 40);
    codec.sequence_of(0, 40, 40);
    run_hazard("DR-6 last match reads the copy before");

    codec.clear();
    codec.sequence_of(50, 50, 40);
    codec.sequence_of(1, 41, 40);
    run_hazard("DR-6 last match after one literal");

    codec.clear();
    codec.sequence_of(20, 7, 6);
    codec.sequence_of(0, 4, 4);
    run_hazard("DR-6 short last match in the same word");

    // DR-7 with long overlapping matches
    offsets = '{32, 33, 100, 191};
    foreach (offsets[i]) begin
      codec.clear();
      codec.sequence_of(offsets[i], offsets[i], 8000);
      codec.final_literals(1);
      run_hazard($sformatf("DR-7 offset %0d length 8000", offsets[i]));
    end
    codec.clear();
    for (int i = 0; i < 4; i++) codec.sequence_of(i == 0 ? 191 : 0, offsets[i], 2000);
    run_hazard("DR-7 offsets 32, 33, 100 and 191 in one block");

    // chain 32-byte copies to test the merge-buffer credits
    for (int i = 0; i < 3; i++) begin
      codec.chain_block();
      run_hazard("credit chain");
    end

    // DR-12 with chains of copies, each reading the one before
    codec.dependent_chain(300, 1'b0);
    run_hazard("DR-12 abutting copies, each reading the one before");
    codec.dependent_chain(300, 1'b1);
    run_hazard("DR-12 dependent copies behind partial literal words");

    // time chains of dependent single-chunk copies
    for (int i = 0; i < 2; i++) begin
      codec.single_chunk_chain(200);
      run_bounded("dependent single-chunk copies");
    end

    // DR-15 with a copy parked in the cycle in which its blocker becomes visible, then a chain of
    // copies that fills the replay queue while matches wait in the descriptor queue
    note("copies parked as their blocker becomes visible, then a full replay queue");
    for (int spacers = 0; spacers <= 3; spacers++) begin
      for (length = 32; length <= 96; length += 16) begin
        codec.late_park_block(spacers, length, 30);
        run_bounded($sformatf("late park with %0d spacers behind a %0d-byte blocker", spacers, length));
      end
    end

    // DR-18 with sequences of 30 to 36 bytes, which keep the banks busy enough for flushes to wait
    for (int i = 0; i < 2; i++) begin
      codec.bank_pressure_block(BLOCK_LIMIT);
      run_hazard("sequences of 30 to 36 bytes");
    end

    // time a literal block, which the parser takes at 16 bytes a cycle
    codec.literal_block(BLOCK_LIMIT);
    run_bounded("16384 literals");

    // park copies on a long copy, then read the two youngest of them in one copy
    for (int parked = 2; parked <= 7; parked++) begin
      codec.shared_blockers(parked);
      run_bounded($sformatf("last copy reads two of %0d parked copies", parked));
    end

    // End a block on a parked copy while the next block fills the copy pipeline in the other set.
    note("block ending on a parked copy, then a long copy in the other set");
    codec.clear();
    codec.sequence_of(64, 64, 1500);
    codec.sequence_of(0, 700, 24);
    budget = codec.cycle_budget(lzd_pkg::COPY_LANES);
    block = queue_block(CODE_OK, 1'b0, "last copy parked");
    codec.clear();
    codec.sequence_of(16, 1, 16000);
    codec.final_literals(3);

    // The next block's copy can be decided while the last copy is parked, and
    // a decided copy issues all its chunks first, so they count here too.
    budget += codec.cycle_budget(lzd_pkg::COPY_LANES);
    void'(queue_block(CODE_OK, 1'b0, "offset 1 length 16000"));
    wait_idle(20000, "block ending on a parked copy");
    cycles = block_done_cycle[block] - block_first_cycle[block] + 1;
    note($sformatf("last copy parked: %0d cycles, budget %0d", cycles, budget));
    if (cycles > budget) fail($sformatf("last copy parked: %0d cycles, over the budget of %0d", cycles, budget));

    // run the hazard blocks back to back
    note("hazard blocks back to back");
    for (int i = 0; i < 6; i++) begin
      codec.chain_block();
      void'(queue_block(CODE_OK, 1'b0, "credit chain"));
      codec.clear();
      codec.sequence_of(1, 1, 1000);
      codec.sequence_of(64, 64, 3000);
      void'(queue_block(CODE_OK, 1'b0, "DR-1 and DR-7"));
      codec.dependent_chain(150, i % 2 == 1);
      void'(queue_block(CODE_OK, 1'b0, "DR-12 chain"));
    end
    wait_idle(20000, "hazards back to back");
    check_counters("hazards");
  endtask

  // aborts behind queued copies
  task automatic test_abort_reuse();
    int word;
    int codes[2];
    string name;
    start_up();
    codes = '{CODE_OFFSET_ZERO, CODE_OFFSET_RANGE};
    foreach (codes[i]) begin
      name = codes[i] == CODE_OFFSET_ZERO ? "offset 0" : "offset past the destination";
      note($sformatf("%s behind ten parked copies, then blocks that reuse its history set", name));

      // The third block decodes in the aborted block's set and writes literals into the word
      // that the aborted block left partial.
      word = codec.aborted_behind_copies(codes[i]);
      void'(queue_block(codes[i], 1'b0, $sformatf("%s behind parked copies", name)));
      queue_good_block(2000);
      codec.partial_word_block(word);
      void'(queue_block(CODE_OK, 1'b0, $sformatf("literals into bytes 4 to 15 of word %0d", word)));
      codec.partial_word_block(word);
      void'(queue_block(CODE_OK, 1'b0, $sformatf("literals into bytes 4 to 15 of word %0d", word)));
      wait_idle(20000, name);

      check_counters(name);
      check_error_register(name);
    end
  endtask

  // core reset inside an input block
  // Stop the source after count beats of the block at its head, then reset the core alone.
  task automatic cut_after_beats(input int count);
    longint base;
    base = input_beats;
    source_beat_limit = base + count;
    while (input_beats < base + count) @(negedge core_clk);
    wait_cycles(8);
    @(negedge core_clk);
    note("core reset in the middle of the block");
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    wait_core_reset_active();
    source_beat_limit = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_cycles(20);
  endtask

  task automatic end_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (core_in_reset()) @(negedge core_clk);
  endtask

  // Queue bytes as a block of their own, with the reference decoder's result as the expected frame
  function automatic int queue_raw_block(input bit [7:0] bytes[$], input string label);
    int code;
    codec.clear();
    foreach (bytes[i]) codec.raw(bytes[i]);
    code = codec.decode();
    codec.plain = codec.decoded;
    void'(queue_block(code, 1'b0, label));
    return code;
  endfunction

  task automatic test_cut_block();
    int beats;
    int cut;
    int code;
    bit [7:0] tail[$];
    start_up();

    // Cut a block at its first, middle and last beat and go on with a new block.
    for (int i = 0; i < 3; i++) begin
      codec.clear();
      codec.random_sequences(3000, 1'b1, 1'b1);
      beats = (codec.compressed.size() + 15) / 16;
      cut = i == 0 ? 1 : (i == 1 ? beats / 2 : beats - 1);
      note($sformatf("core reset after beat %0d of %0d, then a new block", cut, beats));
      void'(queue_block(CODE_OK, 1'b0, "block cut by a core reset"));
      cut_after_beats(cut);
      queue_good_block(2000);
      end_core_reset();
      wait_idle(20000, "new block after a cut block");
      check_counters("new block after a cut block");
      check_error_register("new block after a cut block");
    end

    // Resume with the rest of the cut block, which is decoded as a block of its own.
    note("core reset before the last beat 0x40 '1' '2' '3' '4', then that beat");
    codec.clear();
    codec.sequence_of(60, 20, 8);
    codec.raw(8'h40);
    for (int i = 0; i < 4; i++) begin
      codec.raw(8'h31 + i);
      codec.plain.push_back(8'h31 + i);
    end
    if (codec.compressed.size() != 69) fail("bench: block with the 1234 tail is not 69 bytes");
    tail.delete();
    for (int i = 64; i < codec.compressed.size(); i++) tail.push_back(codec.compressed[i]);
    void'(queue_block(CODE_OK, 1'b0, "block ending in 0x40 '1' '2' '3' '4'"));
    cut_after_beats(4);
    code = queue_raw_block(tail, "tail 0x40 '1' '2' '3' '4'");
    end_core_reset();
    wait_idle(20000, "tail 0x40 '1' '2' '3' '4'");
    if (code != CODE_OK) fail("bench: the 1234 tail is not a good block in the reference");
    check_counters("tail 0x40 '1' '2' '3' '4'");
    apb_expect(REG_BLOCKS, 32'h1, '1, "BLOCKS after the 1234 tail");
    apb_expect(REG_BYTES, 32'h4, '1, "BYTES after the 1234 tail");

    note("core reset inside a literal run, then the rest of the block");
    codec.clear();
    codec.sequence_of(200, 100, 50);
    codec.final_literals(10);
    tail.delete();
    for (int i = 48; i < codec.compressed.size(); i++) tail.push_back(codec.compressed[i]);
    void'(queue_block(CODE_OK, 1'b0, "block with a literal run of 200"));
    cut_after_beats(3);
    code = queue_raw_block(tail, "tail from inside a literal run");
    end_core_reset();
    wait_idle(20000, "tail from inside a literal run");
    note($sformatf("tail from inside a literal run: code %0d, %0d bytes", code, codec.decoded.size()));
    check_counters("tail from inside a literal run");
    check_error_register("tail from inside a literal run");
  endtask

  // BIST start against the first beat of a block
  function automatic longint cycle_at(input realtime moment);
    return longint'($floor(moment / core_period));
  endfunction

  // Poll until no run is in progress and the start has either run or been refused
  task automatic wait_bist_settled(input string what, output logic [31:0] value);
    int polls;
    polls = 0;
    do begin
      apb_read(REG_BIST_STATUS, value);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: BIST not settled after %0d polls (BIST_STATUS 0x%08h)", what, polls, value));
        break;
      end
    end while (value[0] || !(value[1] || value[3]));
  endtask

  task automatic test_bist_beat();
    logic [31:0] value;
    realtime reference;
    realtime tap_time;
    realtime old_time;
    longint taken;
    longint lag[2];
    longint target;
    longint start_cycle;
    int block;
    int errors_before;
    int failed_points;
    int first_source;
    int last_source;
    bit ran;
    string port;
    string ports;
    ports = "both";
    void'($value$plusargs("bist_port=%s", ports));
    first_source = ports == "tap" ? 1 : 0;
    last_source = ports == "apb" ? 0 : 1;
    if (ports != "apb" && ports != "tap" && ports != "both") fail($sformatf("bench: +bist_port=%s", ports));
    start_up();

    // Measure each port's cycles from its start to the first cycle with s_axis_tready low.
    watch_ready_fall = 1'b1;
    apb_write(REG_BIST_CTRL, 32'h1);
    reference = apb_setup_time;
    wait_bist_settled("calibration from APB", value);
    if (watch_ready_fall) fail("calibration from APB: s_axis_tready did not fall");
    lag[0] = cycle_at(ready_fall_time) - cycle_at(reference);
    tap_park_bist_start();
    watch_ready_fall = 1'b1;
    tap_release_bist_start(reference);
    wait_bist_settled("calibration from the TAP", value);
    if (watch_ready_fall) fail("calibration from the TAP: s_axis_tready did not fall");
    lag[1] = cycle_at(ready_fall_time) - cycle_at(reference);
    note($sformatf("s_axis_tready falls %0d cycles after the APB setup phase and %0d after the TAP drives its step into Update-DR",
                   lag[0], lag[1]));

    // Sweep the first beat from four cycles before the start's cycle to four after it.
    failed_points = 0;
    for (int source = first_source; source <= last_source; source++) begin
      port = source == 0 ? "APB" : "TAP";
      for (int shift = -4; shift <= 4; shift++) begin
        apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
        errors_before = error_count;
        source_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
        codec.literal_block(30);
        block = queue_block(CODE_OK, 1'b0, "two beats of literals");
        if (source == 1) tap_park_bist_start();
        watch_ready_fall = 1'b1;
        target = -1;
        fork
          begin
            if (source == 0) apb_write(REG_BIST_CTRL, 32'h1);
            else tap_release_bist_start(tap_time);
          end
          begin
            if (source == 0) begin
              old_time = apb_setup_time;
              wait (apb_setup_time != old_time);
              reference = apb_setup_time;
            end else begin
              old_time = tap_first_fall;
              wait (tap_first_fall != old_time);
              reference = tap_first_fall + 2 * TCK_HALF;
            end
            start_cycle = cycle_at(reference) + lag[source] - 1;
            target = start_cycle + shift;
            if (target <= cycle) fail($sformatf("bench: first beat due in cycle %0d, now %0d", target, cycle));
            source_hold_until = target;
          end
        join
        wait_bist_settled($sformatf("%s start, beat %0d", port, shift), value);
        wait_idle(20000, $sformatf("%s start, beat %0d", port, shift));
        source_hold_until = 0;
        ran = !watch_ready_fall;
        watch_ready_fall = 1'b0;
        if (ran) start_cycle = cycle_at(ready_fall_time) - 1;

        // Judge the point. A beat offered while BIST runs waits for its end.
        taken = block_first_cycle.exists(block) ? block_first_cycle[block] - start_cycle : -1000;
        note($sformatf("%s start in cycle %0d, first beat offered %0d and taken %0d cycles from it: %s, BIST_STATUS 0x%08h, block %s",
                       port, start_cycle, target - start_cycle, taken, ran ? "BIST ran" : "start refused",
                       value, error_count == errors_before ? "decoded" : "wrong"));
        if (target - start_cycle != shift || taken < shift || (shift <= 0 && taken != shift)) begin
          fail($sformatf("bench: %s start, first beat not offered %0d cycles from the start", port, shift));
        end
        if (value[3] == ran) fail($sformatf("%s start, beat %0d: refused bit %0d with BIST %s", port,
                                            shift, value[3], ran ? "run" : "not run"));
        if (ran && value[2:0] !== 3'b110) fail($sformatf("%s start, beat %0d: BIST did not pass", port, shift));

        // Reset the core after a failed point, so that a run that goes on after errors starts
        // the next point clean.
        if (error_count != errors_before) begin
          failed_points++;
          apb_read(REG_ERROR, value);
          note($sformatf("%s start, beat %0d failed with ERROR 0x%08h; resetting the core", port, shift,
                         value));
          @(negedge core_clk);
          core_rst_n = 1'b0;
          wait_core_reset_active();
          wait_cycles(10);
          end_core_reset();
          wait_cycles(60);
        end
      end
    end
    note($sformatf("%0d of %0d points failed", failed_points, 9 * (last_source - first_source + 1)));
    apb_write(REG_BIST_STATUS, 32'h8, 4'b0001);
    queue_good_block(3000);
    wait_idle(20000, "after the sweep");
    check_counters("after the sweep");
  endtask

  // parser steps
  // Veranda-LZD specification, section Input buffer and parser: the offset is taken with the last
  // literal piece when both of its bytes are in the window, and otherwise in a cycle of its own; a
  // literal run of 15 bytes or more takes its token and first literal-length byte in one cycle.

  // Send the block's first beats, hold the source for a gap, then send the rest
  task automatic run_paused(input string label, input int beats, input int gap);
    int block;
    source_beat_limit = input_beats + beats;
    block = queue_block(CODE_OK, 1'b0, label);
    while (input_beats < source_beat_limit) @(negedge core_clk);
    wait_cycles(gap);
    source_beat_limit = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_idle(20000, label);
  endtask

  task automatic test_parser_steps();
    int literal_count;
    int match_length;
    int parser_cycles;
    int block;
    longint cycles;
    longint budget;
    start_up();

    // The offset arrives after the last literal piece: the run ends at the end of a beat, or one
    // byte before it, and the source holds the next beat back.
    note("offsets that arrive after the last literal piece");
    for (int i = 0; i < 4; i++) begin
      literal_count = i < 2 ? 30 - i : 46 - (i - 2);
      for (int extra = 0; extra < 2; extra++) begin
        codec.clear();
        match_length = extra == 1 ? 40 : 8;
        codec.sequence_of(literal_count, literal_count - 3, match_length);
        codec.sequence_of(2, 11, 6);
        codec.final_literals(9);
        run_paused($sformatf("%0d literals, offset in a later beat, %0d-byte match", literal_count,
                             match_length), (literal_count + 3) / 16, 24);
      end
    end

    // the same behind a short sequence, so that the run starts inside a beat
    codec.clear();
    codec.sequence_of(5, 5, 8);
    codec.sequence_of(22, 20, 40);
    codec.final_literals(6);
    run_paused("22 literals behind a sequence, offset in a later beat", 2, 24);

    // a run with two literal-length bytes, ending at the end of beat 19
    codec.clear();
    codec.sequence_of(301, 100, 12);
    codec.final_literals(5);
    run_paused("301 literals, offset in a later beat", 19, 24);

    // then a block of the same shape with no hold, which takes the offset with the last piece
    codec.clear();
    codec.sequence_of(30, 27, 8);
    codec.sequence_of(2, 11, 6);
    codec.final_literals(9);
    run_hazard("30 literals, offset with the last piece");

    // Time sequences of 15 to 18 literals. Each takes its token and first literal-length byte in
    // one cycle, then its literals at 16 a cycle with the offset in the last of those cycles, so
    // the parser takes two cycles for 15 or 16 literals and three for 17 or 18, and the final run
    // one cycle and one for each 16 literals. The budget adds the drain at 32 bytes a cycle and
    // the 128 cycles that the other budgets allow for the latencies from the input port to the
    // parser and from the parser through the copy engine to the drain.
    note("sequences of 15 to 18 literals against the parser's rate");
    for (int round = 0; round < 2; round++) begin
      codec.clear();
      parser_cycles = 0;
      for (int i = 0; i < 600; i++) begin
        literal_count = codec.range(15, 18);
        match_length = codec.range(4, 6);
        codec.sequence_of(literal_count, codec.range(1, codec.plain.size() + literal_count),
                          match_length);
        parser_cycles += 1 + (literal_count + 15) / 16;
      end
      codec.final_literals(20);
      parser_cycles += 1 + (20 + 15) / 16;
      budget = 128 + parser_cycles + (codec.plain.size() + 31) / 32;
      block = queue_block(CODE_OK, 1'b0, "600 sequences of 15 to 18 literals");
      wait_idle(20000, "600 sequences of 15 to 18 literals");
      cycles = block_done_cycle[block] - block_first_cycle[block] + 1;
      note($sformatf("600 sequences of 15 to 18 literals: %0d bytes in %0d cycles, %0d parser cycles, budget %0d",
                     codec.plain.size(), cycles, parser_cycles, budget));
      if (cycles > budget) begin
        fail($sformatf("600 sequences of 15 to 18 literals: %0d cycles, over the budget of %0d",
                       cycles, budget));
      end
    end
    check_counters("parser steps");
  endtask

  // replay tags and the oldest copy
  // Veranda-LZD specification, section Replay decision: a copy that fails is parked with the tag
  // of the youngest copy that blocks it, and retried when that copy becomes visible. The blocks
  // rely on the replay table taking the lowest free slot, which only decides where the copies
  // go. Nothing is checked beyond the frames, so a wrong tag shows as a hang.

  // Fill the replay table behind a long copy in slot 0 with 8-byte copies that read it, one slot
  // each in order. Return the destination of the first of them.
  function automatic int queue_parked_copies(input int count);
    int first;
    codec.clear();
    codec.sequence_of(64, 64, 1000);
    first = codec.plain.size();
    for (int k = 0; k < count; k++) codec.sequence_of(0, codec.plain.size() - (64 + 8 * k), 8);
    return first;
  endfunction

  // Build a block of 8-byte copies behind a long copy in slot 0, shaped by a seed of its own. The
  // first 15 copies read the long copy or an earlier one of them, so they are released in an
  // order set by their depth, and the copies behind them take the freed slots. Each later copy
  // reads one of the four deepest of the first 15, or the last four bytes of a recent later copy
  // and the first four of the next, which blocks it on both.
  function automatic void queue_tag_block(input int seed);
    Lz4Codec shape;
    int parent;
    int chance;
    int roll;
    int depth[16];
    int filler_destination[16];
    int deep[4];
    int copies;
    int span_chance;
    int copy_destination[$];
    int source;
    int pick;
    bit taken;
    shape = new;
    shape.set_seed(seed);
    codec.clear();
    codec.sequence_of(64, 64, 1000);

    // first 15 copies
    depth[0] = 0;
    chance = shape.range(10, 60);
    for (int k = 1; k < 16; k++) begin
      roll = shape.range(0, 99);
      if (roll < chance) parent = 0;
      else if (roll < chance + 25) parent = k - 1;
      else parent = shape.range(0, k - 1);
      depth[k] = depth[parent] + 1;
      filler_destination[k] = codec.plain.size();
      codec.sequence_of(0, codec.plain.size() - (parent == 0 ? 64 + 8 * k : filler_destination[parent]), 8);
    end

    // find the four deepest, the lower slot first on a tie
    for (int n = 0; n < 4; n++) begin
      deep[n] = 0;
      for (int k = 1; k < 16; k++) begin
        taken = 1'b0;
        for (int m = 0; m < n; m++) if (deep[m] == k) taken = 1'b1;
        if (!taken && (deep[n] == 0 || depth[k] > depth[deep[n]])) deep[n] = k;
      end
    end

    // later copies
    copies = shape.range(12, 29);
    span_chance = shape.range(20, 80);
    for (int n = 0; n < copies; n++) begin
      if (n >= 2 && shape.range(0, 99) < span_chance) begin
        pick = shape.range(0, 99) < 60 ? n - 2 : shape.range(n > 6 ? n - 6 : 0, n - 2);
        source = copy_destination[pick] + 4;
      end else if (shape.range(0, 99) < 70) begin
        source = filler_destination[deep[shape.range(0, 3)]];
      end else begin
        source = filler_destination[shape.range(1, 15)];
      end
      copy_destination.push_back(codec.plain.size());
      codec.sequence_of(0, codec.plain.size() - source, 8);
    end
    codec.final_literals(3);
  endfunction

  // Queue copy A in slot 10, which reads the copy in slot blocker, and the 600-byte copy Y, which
  // reads the copies up to slot waiter, behind nine parked copies. The short sequences behind Y
  // wait on it, and their literals hold merge-buffer entries in every partition, so Y needs the
  // entries kept for the oldest copy.
  function automatic void queue_slot10_wakeup(input int blocker, input int waiter);
    int first;
    int destination;
    first = queue_parked_copies(9);
    codec.sequence_of(0, codec.plain.size() - (first + 8 * (blocker - 1)), 8);
    destination = codec.plain.size();
    codec.sequence_of(0, destination - (first + 8 * waiter - 600), 600);
    for (int k = 0; k < 120; k++) codec.sequence_of(2, codec.plain.size() + 2 - (destination + 4 * k), 4);
    codec.final_literals(5);
  endfunction

  // Queue groups of copy L, which repeats the last period bytes written over length bytes, and
  // copies W1 and W2 of 8 bytes that read L, then hold the block to the copy loop's rate.
  task automatic run_wake_chain(input int groups, input int lead, input int length, input int period);
    string label;
    int group_cycles;
    int block;
    longint cycles;
    longint budget;
    label = $sformatf("%0d groups of a %0d-byte copy from byte %0d", groups, length, lead);

    // build the chain
    codec.clear();
    for (int k = 0; k < groups; k++) begin
      codec.sequence_of(k == 0 ? lead : 0, period, length);
      codec.sequence_of(0, length, 8);
      codec.sequence_of(0, 16, 8);
    end
    codec.final_literals(3);

    // W1 and W2 are ready when L is released, two cycles after its chunk. W1 is the candidate a
    // cycle later and issues from the active register in the cycle after, with W2 beside it as the
    // second piece. The next L waits on W2 in the same way. The budget adds the drain at 32 bytes a
    // cycle and the usual 128 cycles of latency through the input, the parser and the copy engine.
    group_cycles = 2 * (2 + 1 + 1);
    budget = 128 + groups * group_cycles + (codec.plain.size() + 31) / 32;

    // run and check
    block = queue_block(CODE_OK, 1'b0, label);
    wait_idle(20000, label);
    cycles = block_done_cycle[block] - block_first_cycle[block] + 1;
    note($sformatf("%s: %0d bytes in %0d cycles, %0d cycles a group, budget %0d", label,
                   codec.plain.size(), cycles, group_cycles, budget));
    if (cycles > budget) fail($sformatf("%s: %0d cycles, over the budget of %0d", label, cycles, budget));
  endtask

  // Each seed gives a block in which some copy C is blocked by exactly two copies in slots i
  // and j, and i OR j is C's own slot. The seeds were chosen so that, with the blocks of slots i
  // and i + 1, as many as possible of the pairs whose OR is a third slot occur.
  int tag_seeds[] = '{
    320, 1327, 1341, 1793, 2665, 2682, 3141, 3591, 5089, 5605,
    5678, 6159, 6514, 6765, 7267, 7304, 8332, 8377, 9190, 10320,
    12943, 13333, 13341, 13384, 14248, 14731, 15158, 15441, 16804, 17225,
    17617, 18137, 18766, 19490, 20551, 21194, 21391, 22736, 22794, 23349,
    23402, 23455, 23676
  };

  task automatic test_replay_slots();
    int first;
    int older;
    int tag;
    int copy_slot;
    int destination;
    int younger;
    int waiter;
    int chain;
    start_up();

    // Copy C in slot c reads the last bytes of the copy in slot i and the first of the one in
    // slot i + 1, and only those two block it. For every odd i below 15, i OR (i + 1) is a third
    // slot: C's own when it is i + 2, else the slot of a later copy D that reads C and so waits
    // on it. A tag naming C or D would never be released, so a wrong youngest-blocker tag hangs
    // the block.
    note("copies blocked by two parked copies in slots i and i + 1");
    for (older = 1; older < 15; older += 2) begin
      tag = older | (older + 1);
      first = queue_parked_copies(older + 1);
      copy_slot = older + 2;
      destination = codec.plain.size();
      codec.sequence_of(0, destination - (first + 8 * (older - 1) + 4), 8);
      for (int k = copy_slot + 1; k < tag; k++) codec.sequence_of(0, codec.plain.size() - (600 + 8 * k), 8);
      if (tag > copy_slot) codec.sequence_of(0, codec.plain.size() - destination, 8);
      codec.final_literals(3);
      run_hazard($sformatf("copy in slot %0d behind slots %0d and %0d", copy_slot, older, older + 1));
    end

    // C reads the last bytes of X in slot 11 and the first of Y in slot 13, and 11 OR 13 is C's own
    // slot 15. Slots 11 and 13 are first taken by copies that read their own literals, so they are
    // freed while the copies in slots 12 and 14 still wait on a long copy in slot 1. The next copy
    // refills slot 0, and X, Y and C then take slots 11, 13 and 15.
    note("copy in slot 15 behind slots 11 and 13");
    codec.clear();
    codec.sequence_of(64, 64, 1000);
    chain = codec.plain.size();
    codec.sequence_of(0, chain - 72, 1000);
    for (int k = 2; k < 11; k++) codec.sequence_of(0, codec.plain.size() - (chain + 8 * k), 8);
    codec.sequence_of(16, 8, 8);
    codec.sequence_of(0, codec.plain.size() - (chain + 88), 8);
    codec.sequence_of(16, 8, 8);
    for (int k = 14; k < 16; k++) codec.sequence_of(0, codec.plain.size() - (chain + 8 * k), 8);
    destination = codec.plain.size();
    for (int k = 16; k < 18; k++) codec.sequence_of(0, codec.plain.size() - (chain + 8 * k), 8);
    codec.sequence_of(0, codec.plain.size() - (destination + 4), 8);
    codec.final_literals(3);
    run_hazard("copy in slot 15 behind slots 11 and 13");

    note($sformatf("%0d blocks of copies blocked by two copies in other slots", tag_seeds.size()));
    foreach (tag_seeds[n]) begin
      queue_tag_block(tag_seeds[n]);
      run_hazard($sformatf("tag block %0d", tag_seeds[n]));
    end

    // Copies A and Y park in slots 10 and 11 on one or two of nine parked copies, and A is
    // retried just before Y. In some of these blocks Y, a long copy, is decided while A still
    // holds slot 10 but has issued its last chunk, and Y is then the oldest copy with chunks to
    // issue.
    note("a long copy decided just after the copy in slot 10 has issued its last chunk");
    for (int blocker = 3; blocker <= 8; blocker++) begin
      for (younger = 0; younger < 2; younger++) begin
        waiter = blocker + younger;
        queue_slot10_wakeup(blocker, waiter);
        run_hazard($sformatf("copy in slot 10 waking on slot %0d, long copy on slot %0d", blocker, waiter));
      end
    end

    // Y waits on the last of the nine, which is released a cycle after A is retried. Y is then
    // decided two cycles after A's last chunk, the last cycle in which A still holds slot 10.
    note("a long copy decided two cycles after the copy in slot 10 has issued its last chunk");
    for (int blocker = 3; blocker <= 6; blocker++) begin
      queue_slot10_wakeup(blocker, 9);
      run_hazard($sformatf("copy in slot 10 waking on slot %0d, long copy on slot 9", blocker));
    end

    // wake-up timing
    // Veranda-LZD specification, sections Replay decision, Packed issue, Copy loop and Drain: a
    // parked copy is ready in the cycle in which its blocker is released and is the candidate in
    // the next cycle, and two short copies parked on the same source both issue four cycles after
    // the source's last chunk. A design that wakes parked copies a cycle late loses a cycle in
    // every group.
    note("chains of copies woken by the copy before them");
    run_wake_chain(200, 16, 16, 8);
    run_wake_chain(200, 12, 16, 8);
    run_wake_chain(200, 8, 12, 4);
    check_counters("replay slots");
  endtask
