// Drain bench

module drain_tb;

  logic clk;
  logic rst;
  logic bist_mode;
  logic blk_valid;
  logic blk_ready;
  logic blk_set;
  logic [14:0] blk_length;
  logic [2:0] blk_error;
  logic [3:0] drn_en;
  logic drn_set;
  logic [3:0][7:0] drn_row;
  logic [3:0][127:0] drn_rdata;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic release_valid;
  logic release_set;
  logic stat_block;
  logic stat_error;
  logic [2:0] stat_code;
  logic [5:0] stat_bytes;
  logic idle;

  lzd_drain dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .bist_mode(bist_mode),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_set(blk_set),
    .blk_length(blk_length),
    .blk_error(blk_error),
    .drn_en(drn_en),
    .drn_set(drn_set),
    .drn_row(drn_row),
    .drn_rdata(drn_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .release_valid(release_valid),
    .release_set(release_set),
    .stat_block(stat_block),
    .stat_error(stat_error),
    .stat_code(stat_code),
    .stat_bytes(stat_bytes),
    .idle(idle)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // History sets with the macro and channel registers
  logic [127:0] history [2][1024];
  logic [3:0][127:0] macro_out;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (drn_en[bank]) begin
        macro_out[bank] <= history[drn_set][{drn_row[bank], 2'(bank)}];
      end
    end
    drn_rdata <= macro_out;
  end

  // Scoreboard
  typedef struct {
    logic set;
    int length;
    logic [2:0] error;
  } frame_t;

  frame_t pending [$];
  frame_t releasing [$];
  logic [1:0] set_busy;
  int ready_percent;
  int errors;
  int cycle;
  int beat;
  int frames_done;
  int bytes_expected;
  int bytes_counted;
  int blocks_counted;
  int errors_counted;
  int accept_cycle;
  int first_latency;
  int bubbles;
  logic in_frame;
  logic held_valid;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  logic release_due;
  logic release_due_set;

  initial begin
    set_busy = '0;
    errors = 0;
    cycle = 0;
    beat = 0;
    frames_done = 0;
    bytes_expected = 0;
    bytes_counted = 0;
    blocks_counted = 0;
    errors_counted = 0;
    first_latency = -1;
    accept_cycle = -1;
    bubbles = 0;
    in_frame = 1'b0;
    held_valid = 1'b0;
    release_due = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Check every accepted beat
  always @(posedge clk) begin
    logic [255:0] expect_data;
    logic [31:0] expect_keep;
    int beats;
    int bytes;
    frame_t frame;

    cycle <= cycle + 1;

    if (m_axis_tvalid && (rst || bist_mode)) begin
      fail("tvalid high in reset or BIST");
    end

    if (rst) begin
      beat = 0;
      in_frame = 1'b0;
      held_valid = 1'b0;
      release_due = 1'b0;
    end else begin
      if (held_valid && !bist_mode) begin
        if (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tkeep != held_keep || m_axis_tlast != held_last) begin
          fail("stalled beat changed");
        end
      end

      if (in_frame && m_axis_tready && !m_axis_tvalid && !bist_mode) begin
        bubbles++;
      end

      if (release_due) begin
        if (!release_valid || release_set != release_due_set) begin
          fail("release missing after the last beat");
        end
      end else if (release_valid) begin
        fail("unexpected release");
      end
      release_due = 1'b0;

      if (stat_bytes != 6'd0 || stat_block) begin
        bytes_counted += int'(stat_bytes);
        blocks_counted += int'(stat_block);
        errors_counted += int'(stat_error);
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (pending.size() == 0) begin
          fail("beat without a block");
        end else begin
          frame = pending[0];
          beats = frame.error != 0 || frame.length == 0 ? 1 : (frame.length + 31) / 32;
          bytes = frame.error != 0 ? 0 : frame.length - 32 * beat;
          if (bytes > 32) begin
            bytes = 32;
          end
          for (int lane = 0; lane < 32; lane++) begin
            expect_keep[lane] = lane < bytes;
          end
          expect_data = {history[frame.set][2 * beat + 1], history[frame.set][2 * beat]};
          for (int lane = 0; lane < 32; lane++) begin
            if (!expect_keep[lane]) begin
              expect_data[8*lane +: 8] = 8'd0;
            end
          end
          if (m_axis_tkeep != expect_keep || m_axis_tdata != expect_data) begin
            fail($sformatf("frame %0d beat %0d data or keep wrong (keep %h, expected %h)", frames_done, beat,
                           m_axis_tkeep, expect_keep));
          end
          if (m_axis_tlast != (beat == beats - 1) || m_axis_tuser != (beat == beats - 1 && frame.error != 0)) begin
            fail($sformatf("frame %0d beat %0d last or user wrong", frames_done, beat));
          end
          bytes_expected += bytes;
          beat++;
          in_frame = 1'b1;
          if (beat == beats) begin
            beat = 0;
            in_frame = 1'b0;
            frames_done++;
            release_due = 1'b1;
            release_due_set = frame.set;
            void'(pending.pop_front());
          end
        end
      end

      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;

      if (stat_error && stat_code == 3'd0) begin
        fail("error pulse without a code");
      end

      if (release_valid && !rst) begin
        set_busy[release_set] = 1'b0;
      end

      if (blk_valid && blk_ready && accept_cycle < 0) begin
        accept_cycle = cycle;
      end
      if (first_latency < 0 && m_axis_tvalid) begin
        first_latency = cycle - accept_cycle;
      end
    end
  end

  // Offer one block and wait for its set
  task automatic send(input int length, input logic [2:0] error);
    logic set;
    frame_t frame;
    set = frames_sent[0];
    while (set_busy[set]) begin
      @(negedge clk);
    end
    for (int word = 0; word < 1024; word++) begin
      history[set][word] = {$urandom, $urandom, $urandom, $urandom};
    end
    set_busy[set] = 1'b1;
    frame.set = set;
    frame.length = length;
    frame.error = error;
    pending.push_back(frame);
    blk_valid = 1'b1;
    blk_set = set;
    blk_length = 15'(length);
    blk_error = error;
    @(posedge clk);
    while (!blk_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    blk_valid = 1'b0;
    blk_length = 15'($urandom);
    blk_error = 3'($urandom);
    frames_sent++;
  endtask

  int frames_sent;

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!(idle && pending.size() == 0) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    repeat (2) @(negedge clk);
  endtask

  // Randomize back-pressure
  always @(negedge clk) begin
    m_axis_tready <= ($urandom % 100) < ready_percent;
  end

  initial begin
    int fixed_lengths [6] = '{0, 1, 31, 32, 33, 16384};
    int total;

    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 100;
    end
    frames_sent = 0;
    rst = 1'b1;
    bist_mode = 1'b0;
    blk_valid = 1'b0;
    blk_set = 1'b0;
    blk_length = '0;
    blk_error = '0;
    m_axis_tready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    $display("fixed frame lengths, tready %0d%%", ready_percent);
    foreach (fixed_lengths[index]) begin
      send(fixed_lengths[index], 3'd0);
    end
    send(0, 3'd3);
    send(20, 3'd4);
    wait_idle();
    $display("FIGURE drain_first_beat_latency %0d", first_latency);

    $display("full-rate frame of 16384 bytes");
    total = cycle;
    send(16384, 3'd0);
    wait_idle();
    $display("FIGURE drain_frame_cycles %0d", cycle - total);

    $display("random frames back to back");
    for (int index = 0; index < 24; index++) begin
      case ($urandom % 4)
        0: send($urandom % 100, 3'd0);
        1: send($urandom % 16385, 3'd0);
        2: send(32 * ($urandom % 20), 3'd0);
        default: send(0, 3'(1 + $urandom % 4));
      endcase
    end
    wait_idle();

    $display("BIST hold in mid-frame");
    fork
      send(4000, 3'd0);
      begin
        repeat (40) @(negedge clk);
        bist_mode = 1'b1;
        repeat (30) @(negedge clk);
        bist_mode = 1'b0;
      end
    join
    wait_idle();

    $display("reset in mid-frame");
    send(9000, 3'd0);
    repeat (100) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    pending.delete();
    set_busy = '0;
    bytes_expected = bytes_counted;
    blocks_counted = frames_done;
    rst = 1'b0;
    @(negedge clk);
    if (!idle) begin
      fail("not idle after reset");
    end
    send(100, 3'd0);
    send(0, 3'd0);
    wait_idle();

    if (pending.size() != 0) begin
      fail($sformatf("%0d frames never finished", pending.size()));
    end
    if (bytes_counted != bytes_expected || blocks_counted != frames_done) begin
      fail($sformatf("statistics %0d bytes %0d blocks, expected %0d and %0d", bytes_counted, blocks_counted,
                     bytes_expected, frames_done));
    end
    if (ready_percent == 100 && bubbles != 0) begin
      fail($sformatf("%0d bubbles inside frames at full rate", bubbles));
    end
    $display("frames %0d, bytes %0d, errors counted %0d, bubbles %0d", frames_done, bytes_counted, errors_counted, bubbles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
