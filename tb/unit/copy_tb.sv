// Copy subsystem bench

module copy_tb;

  import lzd_pkg::*;

  localparam int CYCLE_LIMIT = 400000;
  localparam int FIFO_LATENCY = 2;

  logic clk;
  logic rst;

  // Parser side
  logic lit_valid;
  logic lit_ready;
  logic lit_set;
  logic [13:0] lit_addr;
  logic [127:0] lit_data;
  logic [4:0] lit_count;
  logic [3:0] lit_claim;
  logic desc_valid;
  logic desc_ready;
  desc_t desc;

  // Copy to history and merge buffer
  logic [3:0] rd_en;
  logic [3:0] rd_hold;
  logic rd_set;
  logic [3:0][7:0] rd_row;
  logic [3:0][127:0] rd_data;
  logic [3:0] lk_en;
  logic lk_set;
  logic [3:0][7:0] lk_row;
  logic [3:0][127:0] lk_data;
  logic [3:0][15:0] lk_mask;
  logic [3:0] wr_en;
  logic [3:0] wr_young;
  logic wr_set;
  logic [3:0][7:0] wr_row;
  logic [3:0][127:0] wr_data;
  logic [3:0][15:0] wr_mask;
  logic [3:0] reserve;
  logic [3:0] reserve_young;
  logic [3:0][3:0] avail;
  logic [3:0][3:0] shared;
  logic [3:0] fl_urgent;
  logic [1:0] close;
  logic [1:0] set_empty;
  logic [3:0] fl_en;
  logic [3:0] fl_set;
  logic [3:0][7:0] fl_row;
  logic [3:0][127:0] fl_data;
  logic [3:0] fl_taken;

  // Drain side
  logic blk_valid;
  logic blk_ready;
  logic blk_set;
  logic [14:0] blk_length;
  logic [2:0] blk_error;
  logic [3:0] drn_en;
  logic drn_set;
  logic [3:0][7:0] drn_row;
  logic [3:0][127:0] drn_rdata;
  logic copy_idle;
  logic merge_idle;
  logic [7:0] bist_fail;
  logic [7:0][7:0] bist_fail_addr;

  lzd_copy u_copy (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .rd_en(rd_en),
    .rd_hold(rd_hold),
    .rd_set(rd_set),
    .rd_row(rd_row),
    .rd_data(rd_data),
    .lk_en(lk_en),
    .lk_set(lk_set),
    .lk_row(lk_row),
    .lk_data(lk_data),
    .lk_mask(lk_mask),
    .wr_en(wr_en),
    .wr_young(wr_young),
    .wr_set(wr_set),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .reserve(reserve),
    .reserve_young(reserve_young),
    .avail(avail),
    .shared(shared),
    .lit_claim(lit_claim),
    .fl_urgent(fl_urgent),
    .close(close),
    .set_empty(set_empty),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_set(blk_set),
    .blk_length(blk_length),
    .blk_error(blk_error),
    .idle(copy_idle)
  );

  lzd_merge u_merge (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .lit_valid(lit_valid),
    .lit_ready(lit_ready),
    .lit_set(lit_set),
    .lit_addr(lit_addr),
    .lit_data(lit_data),
    .lit_count(lit_count),
    .lit_claim(lit_claim),
    .wr_en(wr_en),
    .wr_young(wr_young),
    .wr_set(wr_set),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .reserve(reserve),
    .reserve_young(reserve_young),
    .avail(avail),
    .shared(shared),
    .lk_en(lk_en),
    .lk_set(lk_set),
    .lk_row(lk_row),
    .lk_data(lk_data),
    .lk_mask(lk_mask),
    .fl_en(fl_en),
    .fl_set(fl_set),
    .fl_row(fl_row),
    .fl_data(fl_data),
    .fl_taken(fl_taken),
    .fl_urgent(fl_urgent),
    .close(close),
    .set_empty(set_empty),
    .idle(merge_idle)
  );

  lzd_history u_history (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .rd_en(rd_en),
    .rd_hold(rd_hold),
    .rd_set(rd_set),
    .rd_row(rd_row),
    .rd_data(rd_data),
    .fl_en(fl_en),
    .fl_set(fl_set),
    .fl_row(fl_row),
    .fl_data(fl_data),
    .fl_taken(fl_taken),
    .drn_en(drn_en),
    .drn_set(drn_set),
    .drn_row(drn_row),
    .drn_rdata(drn_rdata),
    .bist_mode(1'b0),
    .bist_clear(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(8'h00),
    .bist_data(1'b0),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Stimulus records
  typedef struct {
    int block;
    int set;
    int addr;
    int count;
    logic [127:0] data;
  } lit_op_t;

  typedef struct {
    int block;
    int lit_need;
    desc_t desc;
  } desc_op_t;

  typedef struct {
    desc_t desc;
    int visible;
  } fifo_entry_t;

  lit_op_t lit_ops[$];
  desc_op_t desc_ops[$];
  fifo_entry_t fifo[$];
  int block_set[$];
  int block_length[$];
  int block_error[$];
  int block_base[$];
  byte unsigned ref_bytes[$];

  int cycle;
  int errors;
  int lits_issued;
  int lits_accepted;
  int blocks_made;
  int blocks_done;
  int blocks_released;
  int cur_block;
  int cur_len;
  int cur_base;
  int piece_max;
  int lit_gap_percent;
  int desc_gap_percent;
  int drain_wait_max;
  int drain_wait;

  // Measurement
  int chunks;
  int chunk_bytes;
  int test_start;
  longint total_cycles;
  longint total_bytes;
  longint total_chunks;
  longint total_chunk_bytes;

  // Shadow of written bytes, used to check every read of the copy engine
  bit written [2][16384];
  typedef struct {
    int cycle;
    int set;
    int src;
    int rlen;
  } read_check_t;
  read_check_t read_checks[$];

  // Decision cycle of every copy's last chunk, by set and end address
  int last_issue [int];
  int dependent_gap_max;
  int dependent_gap_count;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Build blocks
  task automatic begin_block();
    cur_block = blocks_made;
    cur_len = 0;
    cur_base = ref_bytes.size();
    blocks_made++;
  endtask

  task automatic add_literals(input int count, input int alphabet);
    int done;
    done = 0;
    for (int i = 0; i < count; i++) begin
      if (alphabet > 0) begin
        ref_bytes.push_back(8'($urandom_range(alphabet - 1) + 97));
      end else begin
        ref_bytes.push_back(8'($urandom));
      end
    end
    while (done < count) begin
      lit_op_t op;
      int piece;
      piece = $urandom_range(piece_max, 1);
      if (piece > count - done) begin
        piece = count - done;
      end
      op.block = cur_block;
      op.set = cur_block % 2;
      op.addr = cur_len + done;
      op.count = piece;
      op.data = '0;
      for (int i = 0; i < piece; i++) begin
        op.data[i * 8 +: 8] = ref_bytes[cur_base + cur_len + done + i];
      end
      lit_ops.push_back(op);
      done += piece;
    end
    cur_len += count;
  endtask

  task automatic add_match(input int offset, input int length);
    desc_op_t op;
    for (int i = 0; i < length; i++) begin
      ref_bytes.push_back(ref_bytes[cur_base + cur_len - offset + i]);
    end
    op.block = cur_block;
    op.lit_need = lit_ops.size();
    op.desc = '0;
    op.desc.kind = DESC_MATCH;
    op.desc.set = 1'(cur_block % 2);
    op.desc.dest = 15'(cur_len);
    op.desc.offset = 15'(offset);
    op.desc.length = 15'(length);
    desc_ops.push_back(op);
    cur_len += length;
  endtask

  task automatic end_block(input int error);
    desc_op_t op;
    op.block = cur_block;
    op.lit_need = lit_ops.size();
    op.desc = '0;
    op.desc.kind = (error == 0) ? DESC_END : DESC_ABORT;
    op.desc.set = 1'(cur_block % 2);
    op.desc.dest = (error == 0) ? 15'(cur_len) : 15'd0;
    op.desc.error = 3'(error);
    desc_ops.push_back(op);
    block_set.push_back(cur_block % 2);
    block_length.push_back((error == 0) ? cur_len : 0);
    block_error.push_back(error);
    block_base.push_back(cur_base);
  endtask

  // Pick a match offset with weight on short and awkward periods
  function automatic int pick_offset(input int dest);
    int kind;
    int offset;
    kind = $urandom_range(9);
    if (kind < 3) begin
      offset = $urandom_range(33, 1);
    end else if (kind == 3) begin
      offset = 100;
    end else if (kind == 4) begin
      offset = 191;
    end else if (kind == 5) begin
      offset = $urandom_range(64, 34);
    end else if (kind == 6) begin
      offset = dest;
    end else begin
      offset = $urandom_range(dest, 1);
    end
    if (offset > dest) begin
      offset = dest;
    end
    return offset;
  endfunction

  // Random block of well-formed sequences
  task automatic random_block(input int length, input int long_percent, input int alphabet);
    begin_block();
    add_literals((length < 8) ? length : $urandom_range(16, 1), alphabet);
    while (cur_len < length) begin
      int lits;
      int match;
      lits = $urandom_range(12);
      if ((cur_len + lits) > length) begin
        lits = length - cur_len;
      end
      if (lits > 0) begin
        add_literals(lits, alphabet);
      end
      if (cur_len < length) begin
        if ($urandom_range(99) < long_percent) begin
          match = $urandom_range(700, 60);
        end else begin
          match = $urandom_range(40, 4);
        end
        if ((cur_len + match) > length) begin
          match = length - cur_len;
        end
        if (match >= 4) begin
          add_match(pick_offset(cur_len), match);
        end else begin
          add_literals(match, alphabet);
        end
      end
    end
    end_block(0);
  endtask

  // Read the corpus and cut its blocks into literal writes and matches
  task automatic corpus_blocks(input int count);
    logic [7:0] packed_bytes [0:65535];
    logic [31:0] index [0:31];
    int position;
    for (int i = 0; i < 32; i++) begin
      index[i] = 32'hffff_ffff;
    end
    $readmemh("tests/cases/corpus/blocks.memh", packed_bytes);
    $readmemh("tests/cases/corpus/index.memh", index);
    position = 0;
    for (int n = 0; n < count; n++) begin
      int size;
      int stop;
      int expect_length;
      if (index[2 * n] === 32'hffff_ffff) begin
        break;
      end
      size = int'(index[2 * n]);
      expect_length = int'(index[2 * n + 1]);
      stop = position + size;
      begin_block();
      while (position < stop) begin
        int token;
        int lits;
        int match;
        int offset;
        int extra;
        token = int'(packed_bytes[position]);
        position++;
        lits = token >> 4;
        if (lits == 15) begin
          do begin
            extra = int'(packed_bytes[position]);
            position++;
            lits += extra;
          end while (extra == 255);
        end
        if (lits > 0) begin
          for (int i = 0; i < lits; i++) begin
            ref_bytes.push_back(packed_bytes[position + i]);
          end
          for (int done = 0; done < lits; done += 16) begin
            lit_op_t op;
            op.block = cur_block;
            op.set = cur_block % 2;
            op.addr = cur_len + done;
            op.count = ((lits - done) > 16) ? 16 : (lits - done);
            op.data = '0;
            for (int i = 0; i < op.count; i++) begin
              op.data[i * 8 +: 8] = packed_bytes[position + done + i];
            end
            lit_ops.push_back(op);
          end
          position += lits;
          cur_len += lits;
        end
        if (position >= stop) begin
          break;
        end
        offset = int'(packed_bytes[position]) + 256 * int'(packed_bytes[position + 1]);
        position += 2;
        match = (token & 15) + 4;
        if ((token & 15) == 15) begin
          do begin
            extra = int'(packed_bytes[position]);
            position++;
            match += extra;
          end while (extra == 255);
        end
        add_match(offset, match);
      end
      if (cur_len != expect_length) begin
        fail($sformatf("corpus block %0d decodes to %0d bytes, index says %0d", n, cur_len, expect_length));
      end
      end_block(0);
    end
  endtask

  // Drive literal writes
  always @(posedge clk) begin
    if (rst) begin
      lit_valid <= 1'b0;
      lits_issued <= 0;
      lits_accepted <= 0;
    end else begin
      int next;
      next = lits_issued;
      if (lit_valid && lit_ready) begin
        lits_accepted <= lits_accepted + 1;
      end
      if (!lit_valid || lit_ready) begin
        lit_valid <= 1'b0;
        if ((next < lit_ops.size()) && (lit_ops[next].block < (blocks_released + 2)) && ($urandom_range(99) >= lit_gap_percent)) begin
          lit_valid <= 1'b1;
          lit_set <= 1'(lit_ops[next].set);
          lit_addr <= 14'(lit_ops[next].addr);
          lit_count <= 5'(lit_ops[next].count);
          lit_data <= lit_ops[next].data;
          lits_issued <= next + 1;
        end
      end
    end
  end

  // Push descriptors once their literals are accepted
  int desc_next;
  always @(posedge clk) begin
    if (rst) begin
      desc_next <= 0;
      desc_valid <= 1'b0;
      desc <= '0;
    end else begin
      if ((desc_next < desc_ops.size()) && (desc_ops[desc_next].lit_need <= lits_accepted) && (desc_ops[desc_next].block < (blocks_released + 2)) && (fifo.size() < DESC_DEPTH) && ($urandom_range(99) >= desc_gap_percent)) begin
        fifo_entry_t entry;
        entry.desc = desc_ops[desc_next].desc;
        entry.visible = cycle + FIFO_LATENCY;
        fifo.push_back(entry);
        desc_next <= desc_next + 1;
      end
      if (desc_valid && desc_ready) begin
        void'(fifo.pop_front());
      end

      // Register the queue head
      // The queue changes before the gated flops sample it, so desc must not follow the queue directly.
      desc_valid <= (fifo.size() > 0) && (fifo[0].visible <= cycle + 1);
      desc <= (fifo.size() > 0) ? fifo[0].desc : '0;
    end
  end

  // Drain finished sets and compare them with the reference
  logic drain_busy;
  int drain_row;
  int drain_rows;
  logic [2:0] pipe_valid;
  int pipe_row [3];

  always @(posedge clk) begin
    if (rst) begin
      blk_ready <= 1'b0;
      drn_en <= '0;
      drain_busy <= 1'b0;
      drain_wait <= 0;
      pipe_valid <= '0;
      blocks_done <= 0;
      blocks_released <= 0;
    end else begin
      blk_ready <= 1'b0;
      drn_en <= '0;
      pipe_valid <= {pipe_valid[1:0], 1'b0};
      pipe_row[1] <= pipe_row[0];
      pipe_row[2] <= pipe_row[1];

      // Check the words read three edges ago
      if (pipe_valid[2]) begin
        for (int b = 0; b < 4; b++) begin
          for (int k = 0; k < 16; k++) begin
            int address;
            address = (pipe_row[2] * 4 + b) * 16 + k;
            if ((address < block_length[blocks_done]) && (drn_rdata[b][k * 8 +: 8] !== ref_bytes[block_base[blocks_done] + address])) begin
              fail($sformatf("block %0d byte %0d is %02x, expected %02x", blocks_done, address, drn_rdata[b][k * 8 +: 8], ref_bytes[block_base[blocks_done] + address]));
            end
          end
        end
      end

      if (!drain_busy && blk_valid && !blk_ready && (drain_wait > 0)) begin
        drain_wait <= drain_wait - 1;
      end else if (!drain_busy && blk_valid && !blk_ready) begin
        drain_wait <= $urandom_range(drain_wait_max);
        blk_ready <= 1'b1;
        if (blocks_done >= block_set.size()) begin
          fail("block end without a block");
        end else begin
          if ((int'(blk_set) != block_set[blocks_done]) || (int'(blk_length) != block_length[blocks_done]) || (int'(blk_error) != block_error[blocks_done])) begin
            fail($sformatf("block %0d ends with set %0d length %0d error %0d, expected %0d %0d %0d", blocks_done, blk_set, blk_length, blk_error, block_set[blocks_done], block_length[blocks_done], block_error[blocks_done]));
          end
          drain_busy <= 1'b1;
          drain_row <= 0;
          drain_rows <= (block_length[blocks_done] + 63) / 64;
          drn_set <= blk_set;
        end
      end else if (drain_busy) begin
        if (drain_row < drain_rows) begin
          drn_en <= 4'hf;
          for (int b = 0; b < 4; b++) begin
            drn_row[b] <= 8'(drain_row);
          end
          pipe_valid[0] <= 1'b1;
          pipe_row[0] <= drain_row;
          drain_row <= drain_row + 1;
        end else if (pipe_valid == '0) begin
          drain_busy <= 1'b0;
          for (int a = 0; a < 16384; a++) begin
            written[block_set[blocks_done]][a] = 1'b0;
          end
          blocks_done <= blocks_done + 1;
          blocks_released <= blocks_released + 1;
        end
      end
    end
  end

  // Track written bytes and check the source of every chunk
  // A chunk decided in cycle c looks up the merge buffer in cycle c + 2, so every byte it reads
  // must have been written by the end of cycle c + 1.
  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 16; k++) begin
          if (wr_en[b] && wr_mask[b][k]) begin
            int address;
            address = ((int'(wr_row[b]) * 4 + b) * 16) + k;
            if (written[wr_set][address]) begin
              fail($sformatf("copy writes byte %0d of set %0d twice", address, wr_set));
            end
            written[wr_set][address] = 1'b1;
          end
          if (u_merge.lq_en[b] && u_merge.lq_mask[b][k]) begin
            int address;
            address = ((int'(u_merge.lq_row[b]) * 4 + b) * 16) + k;
            if (written[u_merge.lq_set][address]) begin
              fail($sformatf("literal writes byte %0d of set %0d twice", address, u_merge.lq_set));
            end
            written[u_merge.lq_set][address] = 1'b1;
          end
        end
      end
      while ((read_checks.size() > 0) && (read_checks[0].cycle < cycle)) begin
        read_check_t check;
        check = read_checks.pop_front();
        for (int i = 0; i < check.rlen; i++) begin
          if (!written[check.set][check.src + i]) begin
            fail($sformatf("chunk decided in cycle %0d reads unwritten byte %0d of set %0d", check.cycle, check.src + i, check.set));
            break;
          end
        end
      end
      if (u_copy.act_valid) begin
        logic older_pending;
        older_pending = 1'b0;
        for (int j = 0; j < REPLAY_ENTRIES; j++) begin
          older_pending = older_pending || (u_copy.u_replay.pending[j] && u_copy.u_replay.older[j][u_copy.act.slot]);
        end
        if (u_copy.act_oldest == older_pending) begin
          fail($sformatf("active copy in slot %0d is marked oldest %0d", u_copy.act.slot, u_copy.act_oldest));
        end
      end
      if (u_copy.issue) begin
        int key;
        key = int'(u_copy.act.set) * 32768 + int'(u_copy.act.dest);
        if (last_issue.exists(key) && ((cycle - last_issue[key]) < 40) && (int'(u_copy.act.src) + int'(u_copy.act.rlen) > int'(u_copy.act.dest) - 4) && !u_copy.act.reuse) begin
          dependent_gap_count++;
          if ((cycle - last_issue[key]) > dependent_gap_max) begin
            dependent_gap_max = cycle - last_issue[key];
          end
        end
        if (u_copy.act.last) begin
          last_issue[int'(u_copy.act.set) * 32768 + int'(u_copy.act.dest) + int'(u_copy.act.count)] = cycle;
        end
        chunks++;
        chunk_bytes += int'(u_copy.act.count);
        if (!u_copy.act.reuse) begin
          read_check_t check;
          check.cycle = cycle;
          check.set = int'(u_copy.act.set);
          check.src = int'(u_copy.act.src);
          check.rlen = int'(u_copy.act.rlen);
          read_checks.push_back(check);
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check that no control signal between the units is unknown after reset
  always @(posedge clk) begin
    if (!rst && (cycle > 8)) begin
      if ($isunknown({desc_ready, rd_en, lk_en, wr_en, reserve, reserve_young, lit_ready, lit_claim, avail, shared, fl_en, fl_taken, fl_urgent, close, set_empty, blk_valid, copy_idle, merge_idle})) begin
        fail("a control signal between the units is unknown");
      end
      if (blk_valid && $isunknown({blk_set, blk_length, blk_error})) begin
        fail("the block end is unknown");
      end
      for (int b = 0; b < 4; b++) begin
        if (rd_en[b] && $isunknown({rd_set, rd_row[b]})) begin
          fail($sformatf("the read address of bank %0d is unknown", b));
        end
        if (fl_en[b] && $isunknown({fl_set[b], fl_row[b]})) begin
          fail($sformatf("the flush address of bank %0d is unknown", b));
        end
        if (wr_en[b] && $isunknown({wr_set, wr_row[b], wr_mask[b]})) begin
          fail($sformatf("the write of bank %0d is unknown", b));
        end
      end
    end
  end

  // Run one test to completion
  task automatic run_test(input string name);
    int limit;
    int bytes;
    test_start = cycle;
    chunks = 0;
    chunk_bytes = 0;
    bytes = 0;
    for (int n = blocks_done; n < block_set.size(); n++) begin
      bytes += block_length[n];
    end
    limit = cycle + CYCLE_LIMIT;
    $display("test %s: %0d blocks, %0d bytes", name, block_set.size() - blocks_done, bytes);
    while ((blocks_released < block_set.size()) && (cycle < limit)) begin
      @(posedge clk);
    end
    if (blocks_released < block_set.size()) begin
      fail($sformatf("test %s hangs with %0d of %0d blocks done, copy idle %0d, merge idle %0d", name, blocks_released, block_set.size(), copy_idle, merge_idle));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    repeat (4) @(posedge clk);
    if (!copy_idle || !merge_idle) begin
      fail($sformatf("test %s leaves copy idle %0d, merge idle %0d", name, copy_idle, merge_idle));
    end
    $display("test %s: %0d cycles, %0d chunks of %0d bytes", name, cycle - test_start, chunks, chunk_bytes);
    $display("FIGURE %s_chunks_per_cycle %0.3f", name, real'(chunks) / real'(cycle - test_start));
    $display("FIGURE %s_bytes_per_cycle %0.2f", name, real'(bytes) / real'(cycle - test_start));
    total_cycles += cycle - test_start;
    total_bytes += bytes;
    total_chunks += chunks;
    total_chunk_bytes += chunk_bytes;
  endtask

  // Tests
  initial begin
    string only;
    errors = 0;
    cycle = 0;
    blocks_made = 0;
    piece_max = 16;
    lit_gap_percent = 0;
    desc_gap_percent = 0;
    drain_wait_max = 0;
    total_cycles = 0;
    total_bytes = 0;
    total_chunks = 0;
    total_chunk_bytes = 0;
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end
    rst = 1'b1;
    repeat (4) @(posedge clk);

    // Release reset on the falling edge
    // The simulator runs a nonblocking assignment in an initial block as a blocking one.
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);

    if ((only == "all") || (only == "literal")) begin
      begin_block();
      end_block(0);
      begin_block();
      add_literals(1, 0);
      end_block(0);
      begin_block();
      add_literals(17, 0);
      end_block(0);
      begin_block();
      add_literals(1000, 0);
      end_block(0);
      begin_block();
      add_literals(16384, 0);
      end_block(0);
      run_test("literal");
    end

    if ((only == "all") || (only == "offset1")) begin
      for (int a = 1; a <= 4; a++) begin
        begin_block();
        add_literals(a, 0);
        add_match(1, 1000);
        add_literals(3, 0);
        end_block(0);
      end
      run_test("offset1");
    end

    if ((only == "all") || (only == "periods")) begin
      for (int n = 0; n < 4; n++) begin
        int offset;
        offset = (n == 0) ? 32 : (n == 1) ? 33 : (n == 2) ? 100 : 191;
        begin_block();
        add_literals(offset + n * 5, 0);
        add_match(offset, 3000);
        add_literals(7, 0);
        add_match(offset, 1500);
        end_block(0);
      end
      for (int offset = 1; offset <= 34; offset++) begin
        begin_block();
        add_literals(offset, 0);
        add_match(offset, 200 + offset);
        add_literals(offset % 5, 0);
        add_match(offset, 77);
        end_block(0);
      end
      run_test("periods");
    end

    if ((only == "all") || (only == "last_dep")) begin
      dependent_gap_max = 0;
      dependent_gap_count = 0;
      for (int n = 0; n < 8; n++) begin
        begin_block();
        add_literals(50 + n, 0);
        add_match(40, 20 + n);
        add_match(15, 30);
        end_block(0);
      end
      run_test("last_dep");
      $display("last_dep: %0d copies read the copy just before them", dependent_gap_count);
      $display("FIGURE last_dep_dependent_decision_gap %0d", dependent_gap_max);
      if ((dependent_gap_count < 8) || (dependent_gap_max > 6)) begin
        fail($sformatf("dependent copies: %0d seen, largest gap %0d cycles from the source's last chunk", dependent_gap_count, dependent_gap_max));
      end
    end

    if ((only == "all") || (only == "blocking")) begin
      begin_block();
      add_literals(4000, 0);
      add_match(40, 3000);
      add_match(100, 2000);
      for (int n = 0; n < 16; n++) begin
        add_literals(3, 0);
        add_match($urandom_range(3500, 200) + 5000, $urandom_range(20, 4));
      end
      end_block(0);
      run_test("blocking");
    end

    if ((only == "all") || (only == "credit")) begin
      begin_block();
      add_literals(64, 0);
      for (int n = 0; n < 200; n++) begin
        add_match(32, 32);
      end
      end_block(0);
      begin_block();
      add_literals(64, 0);
      for (int n = 0; n < 150; n++) begin
        int lits;
        lits = (n % 3 == 0) ? 0 : $urandom_range(6);
        if (lits > 0) begin
          add_literals(lits, 0);
        end
        add_match(32 + lits, (n % 2 == 0) ? 32 : 44);
      end
      end_block(0);
      begin_block();
      add_literals(64, 0);
      for (int n = 0; n < 150; n++) begin
        add_match(32, 12);
        add_literals(20, 0);
        add_match(32, 32);
      end
      end_block(0);
      run_test("credit");
    end

    if ((only == "all") || (only == "random")) begin
      for (int n = 0; n < 40; n++) begin
        piece_max = $urandom_range(16, 1);
        lit_gap_percent = $urandom_range(30);
        random_block($urandom_range(2000, 20), 5, 0);
      end
      piece_max = 16;
      lit_gap_percent = 0;
      run_test("random");
    end

    if ((only == "all") || (only == "aborts")) begin
      for (int n = 0; n < 12; n++) begin
        random_block($urandom_range(800, 50), 5, 0);
        begin_block();
        add_literals(30, 0);
        add_match(20, 100);
        add_literals(5, 0);
        add_match(7, 50);
        end_block(1 + (n % 4));
      end
      run_test("aborts");
    end

    if ((only == "all") || (only == "stalls")) begin
      lit_gap_percent = 40;
      desc_gap_percent = 40;
      drain_wait_max = 60;
      for (int n = 0; n < 30; n++) begin
        piece_max = $urandom_range(16, 1);
        if (n % 5 == 4) begin
          begin_block();
          add_literals($urandom_range(40, 1), 0);
          add_match($urandom_range(cur_len, 1), $urandom_range(60, 4));
          end_block(1 + (n % 4));
        end else begin
          random_block($urandom_range(1500, 1), 5, 0);
        end
      end
      for (int n = 0; n < 30; n++) begin
        begin_block();
        if (n % 3 != 0) begin
          add_literals($urandom_range(12, 1), 0);
        end
        if ((n % 3 == 2) && (cur_len >= 1)) begin
          add_match($urandom_range(cur_len, 1), $urandom_range(20, 4));
        end
        end_block(0);
      end
      run_test("stalls");
      lit_gap_percent = 0;
      desc_gap_percent = 0;
      drain_wait_max = 0;
      piece_max = 16;
    end

    if ((only == "all") || (only == "big")) begin
      for (int n = 0; n < 4; n++) begin
        random_block(16384, 10, (n % 2 == 0) ? 4 : 0);
      end
      run_test("big");
    end

    if ((only == "all") || (only == "corpus")) begin
      corpus_blocks(16);
      run_test("corpus");
    end

    $display("copy bench: %0d cycles, %0d bytes, %0d chunks of %0d bytes", total_cycles, total_bytes, total_chunks, total_chunk_bytes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
