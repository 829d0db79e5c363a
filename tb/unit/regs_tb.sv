// Register path testbench

module regs_tb;

  localparam int TIMEOUT_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_0001;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_BYTES = 12'h014;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_FAIL_ADDR = 12'h040;

  // clocks and resets
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_rst;

  always #5 apb_clk = !apb_clk;
  always #0.5 core_clk = !core_clk;

  // APB pins
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  // crossing
  logic req;
  logic [11:0] addr;
  logic write;
  logic [31:0] wdata;
  logic [3:0] strb;
  logic ack;
  logic [31:0] rdata;
  logic slverr;

  // core side
  logic dec_idle = 1'b1;
  logic status_running = 1'b0;
  logic status_done = 1'b0;
  logic status_pass = 1'b0;
  logic status_refused = 1'b0;
  logic status_source = 1'b0;
  logic [11:0] status_fail = '0;
  logic [11:0][7:0] status_fail_addr = '0;
  logic stat_block;
  logic stat_error;
  logic [2:0] stat_code;
  logic [5:0] stat_bytes;
  logic apb_bist_start;
  logic bist_refused_clear;

  // stimulus for counter events
  logic block_drive = 1'b0;
  logic error_drive = 1'b0;
  logic [2:0] code_drive = '0;
  logic [5:0] bytes_drive = '0;

  // Events that meet a clearing write exactly in its cycle.
  logic collide_block = 1'b0;
  logic collide_errors = 1'b0;
  logic collide_error = 1'b0;
  logic collide_bytes = 1'b0;
  logic [2:0] collide_code = '0;
  logic [5:0] collide_count = '0;

  logic error_hit;

  assign error_hit = (collide_error && u_regs.error_clear) || (collide_errors && u_regs.errors_clear);
  assign stat_block = block_drive || (collide_block && u_regs.block_clear);
  assign stat_error = error_drive || error_hit;
  assign stat_code = error_hit ? collide_code : code_drive;
  assign stat_bytes = (collide_bytes && u_regs.bytes_clear) ? collide_count : bytes_drive;

  int errors = 0;
  int start_pulses = 0;
  int clear_pulses = 0;
  real aligned_at = -1.0;

  lzd_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst(core_rst)
  );

  lzd_apb u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .test_mode(1'b0),
    .core_rst(core_rst),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .req(req),
    .addr(addr),
    .write(write),
    .wdata(wdata),
    .strb(strb),
    .ack(ack),
    .rdata(rdata),
    .slverr(slverr)
  );

  lzd_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(1'b0),
    .req(req),
    .addr(addr),
    .write(write),
    .wdata(wdata),
    .strb(strb),
    .ack(ack),
    .rdata(rdata),
    .slverr(slverr),
    .dec_idle(dec_idle),
    .status_running(status_running),
    .status_done(status_done),
    .status_pass(status_pass),
    .status_refused(status_refused),
    .status_source(status_source),
    .status_fail(status_fail),
    .status_fail_addr(status_fail_addr),
    .stat_block(stat_block),
    .stat_error(stat_error),
    .stat_code(stat_code),
    .stat_bytes(stat_bytes),
    .apb_bist_start(apb_bist_start),
    .bist_refused_clear(bist_refused_clear)
  );

  // count BIST pulses
  always @(posedge core_clk) begin
    if (apb_bist_start) begin
      start_pulses++;
    end
    if (bist_refused_clear) begin
      clear_pulses++;
    end
  end

  // check pready against the APB reset
  always @(negedge apb_clk) begin
    if (u_apb.rst === 1'b1 && apb_pready !== 1'b0) begin
      $display("BENCH FAIL %0t: apb_pready high while the APB domain is in reset", $time);
      errors++;
    end
  end

  // check crossing stability between edges
  logic [48:0] request_held;
  logic [32:0] answer_held;
  logic req_seen = 1'b0;
  logic ack_seen = 1'b0;

  always @(negedge apb_clk) begin
    if (req && req_seen && request_held !== {addr, write, wdata, strb}) begin
      $display("BENCH FAIL %0t: request fields changed while req is high", $time);
      errors++;
    end
    req_seen = req;
    request_held = {addr, write, wdata, strb};
  end

  always @(negedge core_clk) begin
    if (ack && ack_seen && answer_held !== {rdata, slverr}) begin
      $display("BENCH FAIL %0t: rdata or slverr changed while ack is high", $time);
      errors++;
    end
    ack_seen = ack;
    answer_held = {rdata, slverr};
  end

  task automatic miss(input string text);
    $display("BENCH FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // align to just after an apb_clk rising edge
  task automatic apb_align();
    if ($realtime != aligned_at) begin
      @(posedge apb_clk);
      #1;
    end
  endtask

  // one APB transfer, back to back with the previous one when aligned
  task automatic apb_access(input logic is_write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output logic [31:0] read_data, output logic error, output int cycles);
    apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = is_write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = is_write ? strobes : 4'b0000;
    cycles = 1;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    cycles = 2;
    forever begin
      @(negedge apb_clk);
      if (apb_pready) begin
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        $display("BENCH FAIL APB access to 0x%03h timed out", address);
        $fatal(1, "APB access timed out");
      end
      cycles++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    aligned_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, input logic expect_error);
    logic [31:0] read_data;
    logic error;
    int cycles;
    apb_access(1'b1, address, data, strobes, read_data, error, cycles);
    if (error !== expect_error) begin
      miss($sformatf("write 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] read_data;
    logic error;
    int cycles;
    apb_access(1'b0, address, 32'd0, 4'd0, read_data, error, cycles);
    if (error !== expect_error || read_data !== expected) begin
      miss($sformatf("read 0x%03h: 0x%08h pslverr %b, expected 0x%08h pslverr %b", address, read_data, error, expected, expect_error));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // one-cycle core events
  task automatic pulse_block(input int count, input logic is_error, input logic [2:0] code, input logic [5:0] bytes);
    repeat (count) begin
      @(posedge core_clk);
      #0.1;
      block_drive = 1'b1;
      error_drive = is_error;
      code_drive = code;
      bytes_drive = bytes;
      @(posedge core_clk);
      #0.1;
      block_drive = 1'b0;
      error_drive = 1'b0;
      code_drive = '0;
      bytes_drive = '0;
    end
  endtask

  task automatic reset_both();
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    #1;
    aligned_at = $realtime;
  endtask

  // Wait until the core domain leaves reset and the APB side has seen it.
  task automatic settle();
    repeat (4) @(posedge apb_clk);
    #1;
    aligned_at = $realtime;
  endtask

  initial begin
    logic [31:0] read_data;
    logic error;
    int cycles;
    int base;
    int counted;
    logic [31:0] blocks_before;
    logic [11:0][7:0] fail_addr_value;

    $display("regs_tb: reset");
    reset_both();
    if ($isunknown({req, ack, apb_pready, apb_prdata, apb_pslverr, apb_bist_start, bist_refused_clear})) begin
      miss("an output is unknown after reset");
    end

    // reset values
    $display("regs_tb: reset values and read-only registers");
    apb_check(ADDR_ID, ID_VALUE, 1'b0);
    apb_check(ADDR_STATUS, 32'h1, 1'b0);
    apb_check(ADDR_ERROR, 32'h0, 1'b0);
    apb_check(ADDR_BLOCKS, 32'h0, 1'b0);
    apb_check(ADDR_ERRORS, 32'h0, 1'b0);
    apb_check(ADDR_BYTES, 32'h0, 1'b0);
    apb_check(ADDR_BIST_CTRL, 32'h0, 1'b0);
    apb_check(ADDR_BIST_STATUS, 32'h0, 1'b0);
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, 1'b0);
    apb_check(ADDR_ID, ID_VALUE, 1'b0);

    // access length
    apb_access(1'b0, ADDR_ID, 32'd0, 4'd0, read_data, error, cycles);
    $display("regs_tb: read takes %0d apb_clk cycles back to back", cycles);
    apb_access(1'b1, ADDR_ERROR, 32'd0, 4'hF, read_data, error, cycles);
    $display("regs_tb: write takes %0d apb_clk cycles back to back", cycles);
    repeat (3) @(posedge apb_clk);
    #1;
    aligned_at = $realtime;
    apb_access(1'b0, ADDR_ID, 32'd0, 4'd0, read_data, error, cycles);
    $display("regs_tb: read takes %0d apb_clk cycles after an idle gap", cycles);
    if (cycles < 4) begin
      miss($sformatf("access took %0d cycles, fewer than four", cycles));
    end

    // status register
    $display("regs_tb: STATUS");
    dec_idle = 1'b0;
    status_running = 1'b1;
    apb_check(ADDR_STATUS, 32'h2, 1'b0);
    dec_idle = 1'b1;
    status_running = 1'b0;
    apb_check(ADDR_STATUS, 32'h1, 1'b0);

    // counters
    $display("regs_tb: counters and strobes");
    pulse_block(5, 1'b0, 3'd0, 6'd32);
    pulse_block(2, 1'b1, 3'd3, 6'd0);
    pulse_block(1, 1'b0, 3'd0, 6'd7);
    apb_check(ADDR_BLOCKS, 32'd8, 1'b0);
    apb_check(ADDR_ERRORS, 32'd2, 1'b0);
    apb_check(ADDR_BYTES, 32'd167, 1'b0);
    apb_check(ADDR_ERROR, 32'h31, 1'b0);
    apb_write(ADDR_BLOCKS, 32'h1234_5678, 4'h0, 1'b0);
    apb_check(ADDR_BLOCKS, 32'd8, 1'b0);
    apb_write(ADDR_BLOCKS, 32'h1234_5678, 4'h4, 1'b0);
    apb_check(ADDR_BLOCKS, 32'd0, 1'b0);
    apb_write(ADDR_ERRORS, 32'hFFFF_FFFF, 4'h1, 1'b0);
    apb_check(ADDR_ERRORS, 32'd0, 1'b0);
    apb_check(ADDR_BYTES, 32'd167, 1'b0);
    apb_write(ADDR_BYTES, 32'h0, 4'h8, 1'b0);
    apb_check(ADDR_BYTES, 32'd0, 1'b0);

    // counter wrap
    $display("regs_tb: counter wrap");
    @(posedge core_clk);
    #0.1;
    force u_regs.byte_count = 32'hFFFF_FFF0;
    force u_regs.block_count = 32'hFFFF_FFFF;
    @(posedge core_clk);
    #0.1;
    release u_regs.byte_count;
    release u_regs.block_count;
    pulse_block(1, 1'b0, 3'd0, 6'd32);
    apb_check(ADDR_BYTES, 32'h10, 1'b0);
    apb_check(ADDR_BLOCKS, 32'h0, 1'b0);

    // error register
    $display("regs_tb: ERROR");
    apb_write(ADDR_ERROR, 32'h1, 4'h2, 1'b0);
    apb_check(ADDR_ERROR, 32'h31, 1'b0);
    apb_write(ADDR_ERROR, 32'h70, 4'hF, 1'b0);
    apb_check(ADDR_ERROR, 32'h31, 1'b0);
    apb_write(ADDR_ERROR, 32'h1, 4'h1, 1'b0);
    apb_check(ADDR_ERROR, 32'h30, 1'b0);
    pulse_block(1, 1'b1, 3'd4, 6'd0);
    apb_check(ADDR_ERROR, 32'h41, 1'b0);
    pulse_block(1, 1'b1, 3'd1, 6'd0);
    apb_check(ADDR_ERROR, 32'h11, 1'b0);

    // BIST control
    $display("regs_tb: BIST_CTRL and BIST_STATUS");
    base = start_pulses;
    apb_write(ADDR_BIST_CTRL, 32'h1, 4'h1, 1'b0);
    core_cycles(4);
    if (start_pulses != base + 1) begin
      miss($sformatf("BIST_CTRL write 1 gave %0d start pulses", start_pulses - base));
    end
    apb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE, 4'hF, 1'b0);
    apb_write(ADDR_BIST_CTRL, 32'h1, 4'hE, 1'b0);
    core_cycles(4);
    if (start_pulses != base + 1) begin
      miss("BIST_CTRL write without bit 0 in lane 0 started BIST");
    end
    apb_check(ADDR_BIST_CTRL, 32'h0, 1'b0);

    // BIST status fields
    status_running = 1'b1;
    status_done = 1'b0;
    status_pass = 1'b0;
    status_refused = 1'b1;
    status_source = 1'b1;
    status_fail = 12'hA5C;
    apb_check(ADDR_BIST_STATUS, 32'h0A5C_0019, 1'b0);
    status_running = 1'b0;
    status_done = 1'b1;
    status_pass = 1'b1;
    status_refused = 1'b0;
    status_source = 1'b0;
    status_fail = 12'h000;
    apb_check(ADDR_BIST_STATUS, 32'h0000_0006, 1'b0);
    base = clear_pulses;
    apb_write(ADDR_BIST_STATUS, 32'h8, 4'h1, 1'b0);
    core_cycles(4);
    if (clear_pulses != base + 1) begin
      miss($sformatf("BIST_STATUS write 1 to bit 3 gave %0d clear pulses", clear_pulses - base));
    end
    apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFF7, 4'hF, 1'b0);
    apb_write(ADDR_BIST_STATUS, 32'h8, 4'hE, 1'b0);
    core_cycles(4);
    if (clear_pulses != base + 1) begin
      miss("BIST_STATUS write without bit 3 in lane 0 cleared refused");
    end

    // failing addresses
    $display("regs_tb: BIST_FAIL_ADDR 0 to 11");
    for (int i = 0; i < 12; i++) begin
      fail_addr_value[i] = 8'(8'h11 * i + 8'h0F);
    end
    status_fail_addr = fail_addr_value;
    for (int i = 0; i < 12; i++) begin
      apb_check(ADDR_FAIL_ADDR + 12'(4 * i), {24'd0, fail_addr_value[i]}, 1'b0);
    end
    apb_write(ADDR_FAIL_ADDR, 32'h0, 4'hF, 1'b0);
    apb_check(ADDR_FAIL_ADDR, {24'd0, fail_addr_value[0]}, 1'b0);

    // byte address bits
    apb_check(ADDR_ID + 12'h3, ID_VALUE, 1'b0);

    // unmapped addresses
    $display("regs_tb: unmapped addresses");
    apb_write(ADDR_BLOCKS, 32'h0, 4'hF, 1'b0);
    pulse_block(3, 1'b0, 3'd0, 6'd1);
    apb_check(ADDR_BLOCKS, 32'd3, 1'b0);
    for (int i = 0; i < 9; i++) begin
      logic [11:0] unmapped;
      case (i)
        0: unmapped = 12'h018;
        1: unmapped = 12'h01C;
        2: unmapped = 12'h028;
        3: unmapped = 12'h03C;
        4: unmapped = 12'h070;
        5: unmapped = 12'h07C;
        6: unmapped = 12'h080;
        7: unmapped = 12'h80C;
        default: unmapped = 12'hFFC;
      endcase
      apb_check(unmapped, 32'h0, 1'b1);
      base = start_pulses;
      counted = clear_pulses;
      apb_write(unmapped, 32'hFFFF_FFFF, 4'hF, 1'b1);
      core_cycles(4);
      if (start_pulses != base || clear_pulses != counted) begin
        miss($sformatf("write to unmapped 0x%03h had an effect", unmapped));
      end
    end
    apb_check(ADDR_BLOCKS, 32'd3, 1'b0);
    apb_check(ADDR_BYTES, 32'h13, 1'b0);
    apb_check(ADDR_ERROR, 32'h11, 1'b0);

    // same-cycle rules
    $display("regs_tb: writes meeting core updates in the same cycle");
    collide_block = 1'b1;
    apb_write(ADDR_BLOCKS, 32'h0, 4'h1, 1'b0);
    collide_block = 1'b0;
    apb_check(ADDR_BLOCKS, 32'd1, 1'b0);
    collide_bytes = 1'b1;
    collide_count = 6'd17;
    apb_write(ADDR_BYTES, 32'h0, 4'h1, 1'b0);
    collide_bytes = 1'b0;
    apb_check(ADDR_BYTES, 32'd17, 1'b0);
    collide_errors = 1'b1;
    collide_code = 3'd2;
    apb_write(ADDR_ERRORS, 32'h0, 4'h1, 1'b0);
    collide_errors = 1'b0;
    apb_check(ADDR_ERRORS, 32'd1, 1'b0);
    apb_check(ADDR_ERROR, 32'h21, 1'b0);
    collide_error = 1'b1;
    collide_code = 3'd3;
    apb_write(ADDR_ERROR, 32'h1, 4'h1, 1'b0);
    collide_error = 1'b0;
    apb_check(ADDR_ERROR, 32'h31, 1'b0);
    apb_check(ADDR_ERRORS, 32'd2, 1'b0);

    // core reset at the APB side
    $display("regs_tb: access while the core is in reset");
    core_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #1;
    aligned_at = $realtime;
    base = start_pulses;
    apb_access(1'b1, ADDR_BIST_CTRL, 32'h1, 4'h1, read_data, error, cycles);
    if (error !== 1'b1 || cycles != 2) begin
      miss($sformatf("write in core reset: pslverr %b after %0d cycles", error, cycles));
    end
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, read_data, error, cycles);
    if (error !== 1'b1 || read_data !== 32'h0 || cycles != 2) begin
      miss($sformatf("read in core reset: 0x%08h pslverr %b after %0d cycles", read_data, error, cycles));
    end
    core_rst_n = 1'b1;
    settle();
    if (start_pulses != base) begin
      miss("write refused in core reset started BIST");
    end

    // first cycles after the core reset ends
    $display("regs_tb: access in the first cycles after a core reset");
    for (int offset = 0; offset < 6; offset++) begin
      core_rst_n = 1'b0;
      repeat (3) @(posedge apb_clk);
      core_rst_n = 1'b1;
      @(negedge core_rst);
      repeat (offset) @(posedge apb_clk);
      #1;
      aligned_at = $realtime;
      base = start_pulses;
      apb_access(1'b1, ADDR_BIST_CTRL, 32'h1, 4'h1, read_data, error, cycles);
      core_cycles(4);
      if (error === 1'b1 && start_pulses != base) begin
        miss($sformatf("offset %0d: refused write started BIST", offset));
      end
      if (error === 1'b0 && start_pulses != base + 1) begin
        miss($sformatf("offset %0d: accepted write gave %0d start pulses", offset, start_pulses - base));
      end
      if (offset >= 3 && error !== 1'b0) begin
        miss($sformatf("offset %0d: write still refused", offset));
      end
      $display("regs_tb:   setup %0d apb_clk edges after the core reset ended: pslverr %b, %0d cycles", offset, error, cycles);
      apb_check(ADDR_ID, ID_VALUE, 1'b0);
    end

    // core reset in the middle of an access
    $display("regs_tb: core reset during an access");
    for (int offset = 0; offset < 16; offset += 1) begin
      pulse_block(5, 1'b0, 3'd0, 6'd0);
      settle();
      blocks_before = u_regs.block_count;
      fork
        apb_access(1'b0, ADDR_BLOCKS, 32'h0, 4'h0, read_data, error, cycles);
        begin
          @(posedge req);
          repeat (offset) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b0;
          repeat (40) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b1;
        end
      join
      if (error !== 1'b0 || (read_data !== 32'd0 && read_data !== blocks_before)) begin
        miss($sformatf("offset %0d: read 0x%08h pslverr %b", offset, read_data, error));
      end
      $display("regs_tb:   reset %2d core cycles after req: read %0d of %0d, %0d cycles", offset, read_data, blocks_before, cycles);
      settle();
      apb_check(ADDR_BLOCKS, 32'd0, 1'b0);
    end

    // APB reset in the middle of an access
    $display("regs_tb: APB reset during an access and access right after it");
    for (int offset = 0; offset < 8; offset++) begin
      pulse_block(2, 1'b0, 3'd0, 6'd0);
      apb_align();
      blocks_before = u_regs.block_count;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = ADDR_BLOCKS;
      apb_pwdata = 32'h0;
      apb_pstrb = 4'hF;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      for (int k = 0; k < offset; k++) begin
        @(negedge apb_clk);
        @(posedge apb_clk);
        #1;
        if (apb_psel && apb_penable && u_apb.state == u_apb.IDLE) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
      apb_rst_n = 1'b0;
      @(posedge u_apb.rst);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (3) @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b1;
      @(negedge u_apb.rst);
      #1;
      aligned_at = $realtime;
      apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, read_data, error, cycles);
      if (error !== 1'b0 || read_data !== ID_VALUE) begin
        miss($sformatf("offset %0d: first read after APB reset 0x%08h pslverr %b", offset, read_data, error));
      end
      apb_check(ADDR_ID, ID_VALUE, 1'b0);
      $display("regs_tb:   reset %0d cycles into the access: first read %0d cycles, BLOCKS %0d of %0d", offset, cycles, u_regs.block_count, blocks_before);
    end

    // back to back after everything
    apb_check(ADDR_ID, ID_VALUE, 1'b0);
    apb_check(ADDR_STATUS, 32'h1, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", errors);
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

  // overall time limit
  initial begin
    #2ms;
    $display("BENCH FAIL time limit");
    $fatal(1, "regs_tb: time limit reached");
  end

endmodule
