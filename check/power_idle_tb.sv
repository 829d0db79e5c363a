// Idle activity windows

`timescale 1ns/1ps

module power_idle_tb;

  localparam int CORPUS_BYTES = 131072;
  localparam int CORPUS_BLOCKS = 64;
  localparam int DRAIN_LIMIT = 20000;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic trst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire [511:0] ring_out_data;
  wire [63:0] ring_out_ctrl;
  wire apb_pready;
  wire [31:0] apb_prdata;
  wire apb_pslverr;
  wire tdo;
  wire [15:0] scan_out;

  // The ring carries no traffic either, so its inputs stay at zero as in the scan shift harness.
  lzd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_in_data(512'd0),
    .ring_in_ctrl(64'd0),
    .ring_out_data(ring_out_data),
    .ring_out_ctrl(ring_out_ctrl),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  // The phases are those of the top-level testbench, so that no edges meet.
  always #0.5 core_clk = !core_clk;

  initial begin
    #3.2;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #7.3;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // corpus block
  logic [31:0] corpus_index [2 * CORPUS_BLOCKS];
  logic [7:0] corpus_compressed [CORPUS_BYTES];
  logic [7:0] corpus_plain [CORPUS_BYTES];
  int block_start = 0;
  int block_length = 0;
  int plain_start = 0;
  int plain_length = 0;

  // stream state
  int sent_bytes = 0;
  bit sending = 1'b0;
  bit input_taken = 1'b0;
  int bad_cycle = -1;
  bit bad_pending = 1'b0;
  int input_beats = 0;
  int output_bytes = 0;
  int output_beats = 0;
  int output_mismatches = 0;
  bit frame_expected = 1'b0;
  bit frame_done = 1'b0;
  int stray_beats = 0;

  // window state
  bit window_open = 1'b0;
  int window_cycle = 0;
  int window_input_valid = 0;
  int window_input_beats = 0;
  int window_output_valid = 0;
  int window_output_beats = 0;
  int window_tms_changes = 0;
  int failures = 0;

  // Drive after the falling edge
  task automatic drive_input();
    int left;
    int count;
    if (input_taken) begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      input_taken = 1'b0;
    end
    if (s_axis_tvalid) return;
    if (sending && sent_bytes < block_length) begin
      left = block_length - sent_bytes;
      count = left < 16 ? left : 16;
      s_axis_tdata = '0;
      for (int i = 0; i < count; i++) s_axis_tdata[8 * i +: 8] = corpus_compressed[block_start + sent_bytes + i];
      s_axis_tkeep = 16'((17'd1 << count) - 17'd1);
      s_axis_tlast = left <= 16;
      s_axis_tvalid = 1'b1;
    end else if (bad_pending) begin
      // Send the block's first beat alone, with tlast, for the check's failing case
      for (int i = 0; i < 16; i++) s_axis_tdata[8 * i +: 8] = corpus_compressed[block_start + i];
      s_axis_tkeep = '1;
      s_axis_tlast = 1'b1;
      s_axis_tvalid = 1'b1;
      bad_pending = 1'b0;
    end
  endtask

  // Check an output beat of the decoded block
  task automatic take_output_beat();
    int count;
    int left;
    left = plain_length - output_bytes;
    count = left < 32 ? left : 32;
    if (!frame_expected || frame_done) begin
      stray_beats++;
      return;
    end
    if (m_axis_tuser !== 1'b0 || m_axis_tlast !== (left <= 32)
        || m_axis_tkeep !== (count == 32 ? '1 : 32'((33'd1 << count) - 33'd1))) begin
      output_mismatches++;
    end
    for (int i = 0; i < count; i++) begin
      if (m_axis_tdata[8 * i +: 8] !== corpus_plain[plain_start + output_bytes + i]) output_mismatches++;
    end
    output_bytes += count;
    output_beats++;
    if (m_axis_tlast === 1'b1 || output_bytes >= plain_length) frame_done = 1'b1;
  endtask

  // Sample the handshakes just before the rising edge
  always begin
    @(negedge core_clk);
    if (window_open && window_cycle == bad_cycle) bad_pending = 1'b1;
    drive_input();
    #0.4;
    if (window_open) begin
      if (s_axis_tvalid) window_input_valid++;
      if (s_axis_tvalid && s_axis_tready) window_input_beats++;
      if (m_axis_tvalid !== 1'b0) window_output_valid++;
      if (m_axis_tvalid && m_axis_tready) window_output_beats++;
      window_cycle++;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      if (sending) sent_bytes += s_axis_tlast ? block_length - sent_bytes : 16;
      input_beats++;
      input_taken = 1'b1;
    end
    if (m_axis_tvalid && m_axis_tready) take_output_beat();
  end

  always @(tms) if (window_open) window_tms_changes++;

  // Open a window on a rising edge of core_clk and keep it for the given cycles
  task automatic run_window(input string name, input int cycles, input bit dump, input string dump_file);
    realtime start_time;
    window_cycle = 0;
    window_input_valid = 0;
    window_input_beats = 0;
    window_output_valid = 0;
    window_output_beats = 0;
    window_tms_changes = 0;
    @(posedge core_clk);
    start_time = $realtime;
    window_open = 1'b1;

    // Only the netlist's own nets are dumped, and the check gives each net's signal to the pins on it.
    if (dump) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end
    repeat (cycles) @(posedge core_clk);
    if (dump) $dumpoff;
    window_open = 1'b0;

    // Report the window
    $display("POWER idle %s window start %0d ps end %0d ps cycles %0d sampled %0d%s", name,
             longint'(start_time * 1000.0), longint'($realtime * 1000.0), cycles, window_cycle,
             dump ? " dumped" : "");
    $display("POWER idle %s input valid %0d beats %0d output valid %0d beats %0d tms changes %0d", name,
             window_input_valid, window_input_beats, window_output_valid, window_output_beats,
             window_tms_changes);
    if (window_cycle != cycles || window_input_valid != 0 || window_input_beats != 0 || window_output_valid != 0
        || window_output_beats != 0 || window_tms_changes != 0) begin
      $display("POWER idle %s FAIL the window was not idle in every cycle", name);
      failures++;
    end else begin
      $display("POWER idle %s window idle in every cycle", name);
    end
  endtask

  initial begin
    string folder;
    string dump_file;
    string dump_window;
    int settle_cycles;
    int window_cycles;
    int block;
    int drain_cycles;
    string moves;

    // Read the plusargs and the corpus block
    if (!$value$plusargs("power_vcd=%s", dump_file) || !$value$plusargs("power_window=%s", dump_window)) begin
      $fatal(1, "POWER needs +power_vcd= and +power_window=");
    end
    if (!$value$plusargs("power_settle=%d", settle_cycles) || !$value$plusargs("power_cycles=%d", window_cycles)) begin
      $fatal(1, "POWER needs +power_settle= and +power_cycles=");
    end
    if (dump_window != "reset" && dump_window != "drained") begin
      $fatal(1, "POWER window %s is neither reset nor drained", dump_window);
    end
    void'($value$plusargs("power_bad_cycle=%d", bad_cycle));
    folder = "tests/cases/corpus";
    void'($value$plusargs("corpus=%s", folder));
    block = 0;
    void'($value$plusargs("corpus_block=%d", block));
    foreach (corpus_index[i]) corpus_index[i] = '1;
    $readmemh({folder, "/index.memh"}, corpus_index);
    $readmemh({folder, "/blocks.memh"}, corpus_compressed);
    $readmemh({folder, "/decoded.memh"}, corpus_plain);
    for (int i = 0; i <= block; i++) begin
      if (corpus_index[2 * i] === '1 || $isunknown(corpus_index[2 * i])) $fatal(1, "POWER corpus has no block %0d", i);
      block_start += block_length;
      plain_start += plain_length;
      block_length = int'(corpus_index[2 * i]);
      plain_length = int'(corpus_index[2 * i + 1]);
    end
    $display("POWER idle corpus block %0d of %0d bytes, %0d decoded", block, block_length, plain_length);

    // Reset every domain and take the TAP to Run-Test/Idle
    moves = "111110";
    #60;
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int i = 0; i < moves.len(); i++) begin
      @(negedge tck);
      tms = moves[i] == "1";
    end
    $display("POWER idle out of reset at %0.1f ns", $realtime);

    // Idle after reset
    repeat (settle_cycles) @(posedge core_clk);
    run_window("reset", window_cycles, dump_window == "reset", dump_file);

    // Decode one block and let its frame drain
    sending = 1'b1;
    frame_expected = 1'b1;
    drain_cycles = 0;
    while (!frame_done && drain_cycles < DRAIN_LIMIT) begin
      @(posedge core_clk);
      drain_cycles++;
    end
    sending = 1'b0;
    $display("POWER idle block of %0d input beats decoded to %0d output beats of %0d bytes with %0d mismatches in %0d cycles",
             input_beats, output_beats, output_bytes, output_mismatches, drain_cycles);
    if (!frame_done || output_bytes != plain_length || output_mismatches != 0 || sent_bytes != block_length) begin
      $display("POWER idle FAIL the block did not decode to its corpus frame");
      failures++;
    end

    // Idle after the frame has left
    repeat (settle_cycles) @(posedge core_clk);
    run_window("drained", window_cycles, dump_window == "drained", dump_file);

    if (stray_beats != 0) begin
      $display("POWER idle FAIL %0d output beats outside the decoded frame", stray_beats);
      failures++;
    end
    if (failures == 0) $display("POWER idle PASS");
    else $display("POWER idle FAIL");
    $finish;
  end

endmodule
