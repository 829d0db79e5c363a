// Copy engine

module lzd_copy (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic desc_valid,
  output logic desc_ready,
  input  lzd_pkg::desc_t desc,
  output logic [3:0] rd_en,
  output logic [3:0] rd_hold,
  output logic rd_set,
  output logic [3:0][7:0] rd_row,
  input  logic [3:0][127:0] rd_data,
  output logic [3:0] lk_en,
  output logic lk_set,
  output logic [3:0][7:0] lk_row,
  input  logic [3:0][127:0] lk_data,
  input  logic [3:0][15:0] lk_mask,
  output logic [3:0] wr_en,
  output logic [3:0] wr_young,
  output logic wr_set,
  output logic [3:0][7:0] wr_row,
  output logic [3:0][127:0] wr_data,
  output logic [3:0][15:0] wr_mask,
  output logic [3:0] reserve,
  output logic [3:0] reserve_young,
  input  logic [3:0][3:0] avail,
  input  logic [3:0][3:0] shared,
  input  logic [3:0] lit_claim,
  input  logic [3:0] fl_urgent,
  output logic [1:0] close,
  input  logic [1:0] set_empty,
  output logic blk_valid,
  input  logic blk_ready,
  output logic blk_set,
  output logic [14:0] blk_length,
  output logic [2:0] blk_error,
  output logic idle
);

  localparam int LANES = lzd_pkg::COPY_LANES;
  localparam int LANE_BITS = LANES * 8;
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int RESERVE = 2;
  localparam int QUEUE_DEPTH = 3;

  // Chunk state of a copy
  typedef struct packed {
    logic [3:0] slot;
    logic set;
    logic [13:0] dest;
    logic [13:0] remain;
    logic [13:0] src;
    logic [13:0] start;
    logic [13:0] period;
    logic [13:0] left;
    logic short_period;
    logic [5:0] offset;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] rlen;
    logic reuse;
    logic last;
  } chunk_state_t;

  // Piece in the pipeline
  typedef struct packed {
    logic set;
    logic young;
    logic read;
    logic [13:0] dest;
    logic [COUNT_W-1:0] count;
    logic short_period;
    logic [5:0] offset;
  } chunk_info_t;

  // Descriptor queue
  // The spare bits and the top bits of offset and length are never set for a match. Each entry has
  // its own clock gate, which lint reports as several drivers.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off MULTIDRIVEN */
  lzd_pkg::desc_t [QUEUE_DEPTH-1:0] queue_desc;
  /* verilator lint_on MULTIDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_kept;
  logic [QUEUE_DEPTH-1:0] queue_load;
  lzd_pkg::desc_t [QUEUE_DEPTH-1:0] queue_shifted;
  logic [1:0] queue_pop;
  logic push;
  logic head_valid;
  logic head_match;
  logic [13:0] head_dest;
  logic [13:0] head_offset;
  logic [13:0] head_length;
  logic [13:0] head_start;
  logic [14:0] head_dest_end;
  logic [13:0] head_src_end;
  logic second_valid;
  logic second_match;
  logic [13:0] second_dest;
  logic [13:0] second_offset;
  logic [13:0] second_length;
  logic [13:0] second_start;
  logic [14:0] second_dest_end;
  logic [13:0] second_src_end;
  logic end_pop;

  // Candidate
  // A candidate's first chunk is worked out as it is loaded, to keep it off the decision's paths.
  logic cand_valid;
  chunk_state_t cand_init;
  logic [3:0] cand_slot;
  logic cand_set;
  logic [13:0] cand_dest;
  logic [13:0] cand_start;
  logic [13:0] cand_src_end;
  logic cand_cleared;
  logic cand_pass;
  logic cand_pass_held;
  logic cand_oldest;
  logic cand_oldest_after;
  logic spare_oldest_after;
  logic cand_older_ready;
  logic cand_go;
  logic cand_hold;
  logic cand_park;
  logic cand_load;
  logic cand_fill;
  logic load_retry;
  logic load_next;
  logic load_new;
  logic blocked;
  logic blocked_held;
  logic [3:0] blocker;

  // Next candidate
  logic next_valid;
  chunk_state_t next_init;
  logic [3:0] next_slot;
  logic next_set;
  logic [13:0] next_start;
  logic [13:0] next_src_end;
  logic next_cleared;
  logic next_blocked;
  logic next_pass;
  logic next_oldest_after;
  logic next_go;
  logic next_shift;
  logic next_load;
  logic next_fill;
  logic next_from_head;
  logic next_from_second;

  // Replay queue
  logic free_valid;
  logic [3:0] free_slot;
  logic free_pair_valid;
  logic [3:0] free_second_slot;
  logic retry_valid;
  logic [3:0] retry_slot;
  logic retry_set;
  logic [13:0] retry_dest;
  logic [14:0] retry_dest_end;
  logic [13:0] retry_start;
  logic [13:0] retry_src_end;
  logic retry_cleared;
  logic [1:0] set_busy;
  logic replay_empty;
  logic [1:0] done;
  logic [1:0][3:0] done_slot;

  // Active and preempted copies
  logic act_valid;
  chunk_state_t act;
  chunk_state_t act_next;
  logic act_load;
  logic spare_valid;
  chunk_state_t spare;
  logic act_oldest;
  logic [6:0] write_end;
  logic [6:0] read_end;
  logic [3:0] write_banks;
  logic [3:0] read_banks;
  logic [3:0] first_write_banks;
  logic [3:0] first_read_banks;
  logic [3:0][7:0] read_row;
  logic [3:0][7:0] write_row;
  logic [3:0] read_kept;
  logic [3:0] bank_busy;
  logic [3:0] room;
  logic [3:0] share;
  logic [3:0] credit_fail;
  logic [3:0] bank_hold;
  logic credit_ok;
  logic hold_ok;
  logic issue;
  logic stuck;
  logic swap;
  logic act_free;
  chunk_state_t advance;
  logic wrap;
  logic [13:0] advance_limit;

  // Second piece
  logic [COUNT_W-1:0] pair_room;
  logic [COUNT_W-1:0] second_count;
  logic [COUNT_W-1:0] second_rlen;
  logic second_last;
  logic second_young;
  logic [6:0] second_write_end;
  logic [6:0] second_read_end;
  logic [3:0] second_write_banks;
  logic [3:0] second_read_banks;
  logic [3:0][7:0] second_read_row;
  logic [3:0][7:0] second_write_row;
  logic [3:0] second_kept;
  logic [3:0] bank_clash;
  logic [3:0] word_clash;
  logic [3:0] second_credit_fail;
  logic [3:0] second_bank_hold;
  logic second_issue;
  chunk_state_t cand_after;
  logic [13:0] after_limit;

  // Pipeline, piece 0 is the active copy's and piece 1 the second
  // Each piece has its own clock gate, which lint reports as several drivers.
  logic [1:0] r2_valid;
  logic [1:0] r3_valid;
  logic [1:0] r4_valid;
  logic [1:0] r5_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][3:0] r2_slot;
  logic [1:0] r2_last;
  logic [1:0][5:0] r2_src;
  chunk_info_t [1:0] r2;
  logic [1:0][3:0] r3_slot;
  logic [1:0] r3_last;
  logic [1:0][5:0] r3_src;
  chunk_info_t [1:0] r3;
  logic [1:0][5:0] r4_src;
  chunk_info_t [1:0] r4;
  chunk_info_t [1:0] r5;
  logic [1:0][LANE_BITS-1:0] r5_lanes;
  /* verilator lint_on MULTIDRIVEN */
  logic [LANE_BITS-1:0] pattern;
  logic r6_valid;
  logic r6_set;
  logic [511:0] source_ring;
  logic [1:0][LANE_BITS-1:0] source_lanes;
  logic [1:0][LANE_BITS-1:0] repeat_lanes;
  logic [1:0][LANE_BITS-1:0] chunk_lanes;
  logic [1:0][511:0] dest_ring;
  logic [1:0][63:0] dest_mask;
  logic [3:0][7:0] piece_row_a;
  logic [3:0][7:0] piece_row_b;
  logic [3:0] first_writes;
  logic [3:0] second_writes;

  // Block end
  logic end_valid;
  logic end_set;
  logic [14:0] end_length;
  logic [2:0] end_error;
  logic end_closing;
  logic end_drained;

  // Fill the lanes with whole periods of a short offset
  function automatic logic [COUNT_W-1:0] repeat_bytes(input logic [13:0] offset);
    repeat_bytes = '0;
    for (int k = 1; k <= LANES; k++) begin
      if (offset == 14'(k)) begin
        repeat_bytes = COUNT_W'(k * (LANES / k));
      end
    end
  endfunction

  // Fill a room of fewer lanes with whole periods of a short offset
  function automatic logic [COUNT_W-1:0] fit_periods(input logic [5:0] offset, input logic [COUNT_W-1:0] space);
    fit_periods = '0;
    for (int k = 1; k <= LANES; k++) begin
      for (int m = 1; m * k <= LANES; m++) begin
        if ((offset == 6'(k)) && (space >= COUNT_W'(m * k))) begin
          fit_periods = COUNT_W'(m * k);
        end
      end
    end
  endfunction

  // Banks a run of words covers, rotated to its first bank
  function automatic logic [3:0] bank_span(input logic [1:0] first, input logic [6:0] run_end);
    logic [3:0] span;
    if (run_end > 7'd32) begin
      span = 4'b0111;
    end else if (run_end > 7'd16) begin
      span = 4'b0011;
    end else begin
      span = 4'b0001;
    end
    bank_span = 4'((8'({span, span}) << first) >> 4);
  endfunction

  // Row of each bank for a run of words that starts at a word
  function automatic logic [3:0][7:0] bank_rows(input logic [9:0] word);
    for (int b = 0; b < 4; b++) begin
      bank_rows[b] = word[9:2] + 8'(2'(b) < word[1:0]);
    end
  endfunction

  // Chunk state of a copy that has issued nothing yet
  function automatic chunk_state_t start_copy(input logic [3:0] slot, input logic set, input logic [13:0] dest,
                                              input logic [14:0] dest_end, input logic [13:0] start);
    logic [13:0] offset;
    logic [13:0] length;
    logic [COUNT_W-1:0] fill;
    offset = dest - start;
    length = 14'(dest_end - 15'(dest));
    fill = repeat_bytes(offset);
    start_copy.slot = slot;
    start_copy.set = set;
    start_copy.dest = dest;
    start_copy.remain = length;
    start_copy.src = start;
    start_copy.start = start;
    start_copy.short_period = offset <= 14'(LANES);
    start_copy.offset = 6'(offset);
    start_copy.reuse = 1'b0;
    if (start_copy.short_period) begin
      start_copy.period = 14'(fill);
      start_copy.left = 14'(fill);
      start_copy.last = length <= 14'(fill);
      start_copy.count = start_copy.last ? COUNT_W'(length) : fill;
      start_copy.rlen = (offset < length) ? COUNT_W'(offset) : COUNT_W'(length);
    end else begin
      start_copy.period = offset;
      start_copy.left = offset;
      start_copy.last = length <= 14'(LANES);
      start_copy.count = start_copy.last ? COUNT_W'(length) : COUNT_W'(LANES);
      start_copy.rlen = start_copy.count;
    end
  endfunction

  // Queue descriptors
  // The queue takes in one descriptor a cycle and gives up to two, one to each candidate register.
  assign desc_ready = !queue_valid[QUEUE_DEPTH-1];
  assign push = desc_valid && desc_ready;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_kept[i] = 1'b0;
      queue_shifted[i] = queue_desc[i];
      for (int k = 0; k < 3; k++) begin
        if ((queue_pop == 2'(k)) && (i + k < QUEUE_DEPTH)) begin
          queue_kept[i] = queue_valid[i + k];
          queue_shifted[i] = queue_desc[i + k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= queue_kept[i] || (push && ((i == 0) || queue_kept[i - 1]));
      end
    end
  end

  // Load an entry on a shift or a push
  // An entry that stays empty keeps its old descriptor, which nothing reads.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_load[i] = queue_kept[i] ? (queue_pop != 2'd0) : (push && ((i == 0) || queue_kept[i - 1]));
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clock;
    lzd_clock_gate u_entry_gate (.clk(clk), .en(queue_load[i]), .test_en(test_en), .gclk(entry_clock));

    always_ff @(posedge entry_clock) begin
      if (queue_kept[i]) begin
        queue_desc[i] <= queue_shifted[i];
      end else begin
        queue_desc[i] <= desc;
      end
    end
  end

  // Derive the ranges of the first two matches
  assign head_valid = queue_valid[0];
  assign head_match = queue_desc[0].kind == lzd_pkg::DESC_MATCH;
  assign head_dest = queue_desc[0].dest[13:0];
  assign head_offset = queue_desc[0].offset[13:0];
  assign head_length = queue_desc[0].length[13:0];
  assign head_start = head_dest - head_offset;
  assign head_dest_end = 15'(head_dest) + 15'(head_length);
  assign head_src_end = (head_offset <= head_length) ? head_dest : head_start + head_length;

  assign second_valid = queue_valid[1];
  assign second_match = queue_desc[1].kind == lzd_pkg::DESC_MATCH;
  assign second_dest = queue_desc[1].dest[13:0];
  assign second_offset = queue_desc[1].offset[13:0];
  assign second_length = queue_desc[1].length[13:0];
  assign second_start = second_dest - second_offset;
  assign second_dest_end = 15'(second_dest) + 15'(second_length);
  assign second_src_end = (second_offset <= second_length) ? second_dest : second_start + second_length;

  // Check the candidates against unfinished copies
  assign cand_pass = cand_cleared || !blocked;
  assign cand_pass_held = cand_cleared || !blocked_held;
  assign next_pass = next_cleared || !next_blocked;
  assign cand_slot = cand_init.slot;
  assign cand_set = cand_init.set;
  assign cand_dest = cand_init.dest;
  assign cand_start = cand_init.start;
  assign next_slot = next_init.slot;
  assign next_set = next_init.set;
  assign next_start = next_init.start;

  // Decide the active chunk
  // Every chunk needs a free entry in each bank it writes. A chunk of any copy but the oldest one
  // with chunks left also counts against the shared limit, which keeps RESERVE entries of every
  // bank for the oldest copy. The literal accepted in the same cycle and last cycle's pieces, which
  // the merge buffer has not counted yet, are charged first.
  assign write_end = 7'(act.dest[3:0]) + 7'(act.count);
  assign read_end = 7'(act.src[3:0]) + 7'(act.rlen);
  assign write_banks = bank_span(act.dest[5:4], write_end);
  assign read_banks = act.reuse ? 4'b0000 : bank_span(act.src[5:4], read_end);
  assign first_write_banks = act_valid ? write_banks : 4'b0000;
  assign first_read_banks = act_valid ? read_banks : 4'b0000;
  assign read_row = bank_rows(act.src[13:4]);
  assign write_row = bank_rows(act.dest[13:4]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      room[b] = 5'(avail[b]) >= (5'd1 + 5'(reserve[b]) + 5'(lit_claim[b]));
      share[b] = (5'(shared[b]) + 5'(reserve[b] && reserve_young[b]) + 5'(lit_claim[b])) < 5'(lzd_pkg::MERGE_ENTRIES / lzd_pkg::BANKS - RESERVE);
      bank_busy[b] = rd_en[b] || rd_hold[b];
      credit_fail[b] = write_banks[b] && !(room[b] && (act_oldest || share[b]));
      bank_hold[b] = read_banks[b] && fl_urgent[b] && bank_busy[b];
      read_kept[b] = bank_busy[b] && (rd_set == act.set) && (rd_row[b] == read_row[b]);
    end
  end

  assign credit_ok = credit_fail == 4'b0000;
  assign hold_ok = bank_hold == 4'b0000;
  assign issue = act_valid && credit_ok && hold_ok;
  assign stuck = act_valid && !credit_ok;
  assign act_free = !act_valid || (issue && act.last);

  // Cut the candidate's first chunk to the lanes that the active copy's last chunk leaves
  // With no active copy, the candidate's first chunk goes alone with all lanes. A short period is
  // cut to whole periods unless the piece ends the copy, so that the rest starts at phase 0 of the
  // stored pattern. A piece never covers more than its first chunk would, because stage 5
  // replicates only offsets up to half the lanes.
  always_comb begin
    pair_room = act_valid ? COUNT_W'(LANES) - act.count : COUNT_W'(LANES);
    if (cand_init.short_period) begin
      second_last = cand_init.last && (cand_init.remain <= 14'(pair_room));
      second_count = second_last ? COUNT_W'(cand_init.remain) : fit_periods(cand_init.offset, pair_room);
      second_rlen = cand_init.rlen;
    end else begin
      second_last = cand_init.remain <= 14'(pair_room);
      second_count = second_last ? COUNT_W'(cand_init.remain) : pair_room;
      second_rlen = second_count;
    end
  end

  assign second_write_end = 7'(cand_dest[3:0]) + 7'(second_count);
  assign second_read_end = 7'(cand_start[3:0]) + 7'(second_rlen);
  assign second_write_banks = bank_span(cand_dest[5:4], second_write_end);
  assign second_read_banks = bank_span(cand_start[5:4], second_read_end);
  assign second_read_row = bank_rows(cand_start[13:4]);
  assign second_write_row = bank_rows(cand_dest[13:4]);
  assign second_young = act_valid ? !cand_oldest_after : !cand_oldest;

  // Decide the second piece
  // It shares a bank with the active chunk only for the same word. A bank that only the second
  // piece writes is charged as the active chunk's would be, and a shared one is already charged.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_clash[b] = first_read_banks[b] && second_read_banks[b] && (read_row[b] != second_read_row[b]);
      word_clash[b] = first_write_banks[b] && second_write_banks[b] && (write_row[b] != second_write_row[b]);
      second_credit_fail[b] = second_write_banks[b] && !first_write_banks[b] && !(room[b] && (!second_young || share[b]));
      second_bank_hold[b] = second_read_banks[b] && fl_urgent[b] && bank_busy[b];
      second_kept[b] = bank_busy[b] && (rd_set == cand_set) && (rd_row[b] == second_read_row[b]);
    end
  end

  assign second_issue = act_free && cand_valid && cand_pass_held && !spare_valid && (!act_valid || (cand_set == act.set)) &&
                        (second_count != '0) && (bank_clash == 4'b0000) && (word_clash == 4'b0000) &&
                        (second_credit_fail == 4'b0000) && (second_bank_hold == 4'b0000);

  // Resolve the candidates
  // A candidate that passes waits for the active copy unless an older copy is ready. An active copy
  // that cannot get credits gives way to the oldest copy, which would otherwise wait for it forever.
  // The next candidate takes the active register only when the candidate ends as the second piece.
  assign swap = stuck && !act_oldest && cand_valid && cand_pass && cand_oldest && !spare_valid;
  assign cand_go = cand_valid && cand_pass && ((act_free && !spare_valid) || swap);
  assign cand_hold = cand_valid && cand_pass && !cand_go && !cand_older_ready;
  assign cand_park = cand_valid && !cand_go && !cand_hold;
  assign cand_load = !cand_valid || cand_go || cand_park;
  assign next_go = second_issue && second_last && next_valid && next_pass;
  assign next_shift = cand_load && !retry_valid && next_valid && !next_go;
  assign next_load = !next_valid || next_go || next_shift;

  // Refill the candidates
  // Retries go ahead of the next candidate, and the next candidate ahead of new descriptors.
  assign load_retry = cand_load && retry_valid;
  assign load_next = next_shift;
  assign load_new = cand_load && !retry_valid && !(next_valid && !next_go) && head_valid && head_match && free_valid;
  assign next_from_head = next_load && !load_new && head_valid && head_match && free_valid;
  assign next_from_second = next_load && load_new && second_valid && second_match && free_pair_valid;
  assign end_pop = head_valid && !head_match && !end_valid;
  assign queue_pop = 2'(load_new || next_from_head || end_pop) + 2'(next_from_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (cand_load) begin
        cand_valid <= load_retry || load_next || load_new;
      end
      if (next_load) begin
        next_valid <= next_from_head || next_from_second;
      end
    end
  end

  // Gate the candidate clock
  logic cand_clock;
  assign cand_fill = load_retry || load_next || load_new;
  lzd_clock_gate u_cand_gate (.clk(clk), .en(cand_fill), .test_en(test_en), .gclk(cand_clock));

  always_ff @(posedge cand_clock) begin
    if (load_retry) begin
      cand_init <= start_copy(retry_slot, retry_set, retry_dest, retry_dest_end, retry_start);
      cand_src_end <= retry_src_end;
    end else if (load_next) begin
      cand_init <= next_init;
      cand_src_end <= next_src_end;
    end else begin
      cand_init <= start_copy(free_slot, queue_desc[0].set, head_dest, head_dest_end, head_start);
      cand_src_end <= head_src_end;
    end
  end

  always_ff @(posedge clk) begin
    if (load_retry) begin
      cand_cleared <= retry_cleared;
    end else if (load_next) begin
      cand_cleared <= next_pass;
    end else if (load_new) begin
      cand_cleared <= 1'b0;
    end else if (cand_hold) begin
      cand_cleared <= 1'b1;
    end
  end

  // Gate the next candidate clock
  logic next_clock;
  assign next_fill = next_from_head || next_from_second;
  lzd_clock_gate u_next_gate (.clk(clk), .en(next_fill), .test_en(test_en), .gclk(next_clock));

  always_ff @(posedge next_clock) begin
    if (next_from_head) begin
      next_init <= start_copy(free_slot, queue_desc[0].set, head_dest, head_dest_end, head_start);
      next_src_end <= head_src_end;
    end else begin
      next_init <= start_copy(free_second_slot, queue_desc[1].set, second_dest, second_dest_end, second_start);
      next_src_end <= second_src_end;
    end
  end

  always_ff @(posedge clk) begin
    if (next_fill) begin
      next_cleared <= 1'b0;
    end else begin
      next_cleared <= next_pass;
    end
  end

  lzd_replay u_replay (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .free_pair_valid(free_pair_valid),
    .free_second_slot(free_second_slot),
    .alloc(load_new),
    .alloc_set(queue_desc[0].set),
    .alloc_dest(head_dest),
    .alloc_dest_end(head_dest_end),
    .alloc_start(head_start),
    .alloc_src_end(head_src_end),
    .alloc_next(next_fill),
    .alloc_next_set(next_from_second ? queue_desc[1].set : queue_desc[0].set),
    .alloc_next_dest(next_from_second ? second_dest : head_dest),
    .alloc_next_dest_end(next_from_second ? second_dest_end : head_dest_end),
    .alloc_next_start(next_from_second ? second_start : head_start),
    .alloc_next_src_end(next_from_second ? second_src_end : head_src_end),
    .check_set(cand_set),
    .check_start(cand_start),
    .check_end(cand_src_end),
    .blocked(blocked),
    .blocked_held(blocked_held),
    .blocker(blocker),
    .next_check_set(next_set),
    .next_check_start(next_start),
    .next_check_end(next_src_end),
    .next_blocked(next_blocked),
    .park(cand_park),
    .park_slot(cand_slot),
    .park_cleared(cand_pass),
    .park_wait(blocker),
    .retry_valid(retry_valid),
    .retry_slot(retry_slot),
    .retry_set(retry_set),
    .retry_dest(retry_dest),
    .retry_dest_end(retry_dest_end),
    .retry_start(retry_start),
    .retry_src_end(retry_src_end),
    .retry_cleared(retry_cleared),
    .retry_take(load_retry),
    .query_slot(cand_slot),
    .query_oldest(cand_oldest),
    .query_oldest_after(cand_oldest_after),
    .query_older_ready(cand_older_ready),
    .next_slot(next_slot),
    .next_oldest_after(next_oldest_after),
    .spare_slot(spare.slot),
    .spare_oldest_after(spare_oldest_after),
    .active_valid(act_valid),
    .active_slot(act.slot),
    .finish({second_issue && second_last, issue && act.last}),
    .finish_slot({cand_slot, act.slot}),
    .done(done),
    .done_slot(done_slot),
    .set_busy(set_busy),
    .empty(replay_empty)
  );

  // Advance the active copy by one chunk
  // A period longer than the lanes is read again for every chunk and cut at its end. A short
  // period is read once and its replicated pattern is reused. Only a chunk that is not the last
  // advances, so a long period's chunk takes all lanes unless it ends the period. The next
  // chunk's limit is found from the current state to keep the subtraction out of its path.
  always_comb begin
    advance = act;
    advance.dest = act.dest + 14'(act.count);
    advance.remain = act.remain - 14'(act.count);
    advance.reuse = act.short_period;
    wrap = act.left <= 14'(LANES);
    if (act.short_period) begin
      advance_limit = act.period;
    end else begin
      advance.src = wrap ? act.start : act.src + 14'(act.count);
      advance.left = wrap ? act.period : act.left - 14'(act.count);
      if (wrap || (act.left > 14'(2 * LANES))) begin
        advance_limit = 14'(LANES);
      end else begin
        advance_limit = act.left - 14'(LANES);
      end
    end
    advance.last = advance.remain <= advance_limit;
    advance.count = advance.last ? COUNT_W'(advance.remain) : COUNT_W'(advance_limit);
    if (!act.short_period) begin
      advance.rlen = advance.count;
    end
  end

  // Continue the candidate's copy after its second piece
  // The second piece never reaches the end of a long period, because the room is below the lanes.
  always_comb begin
    cand_after = cand_init;
    cand_after.dest = cand_dest + 14'(second_count);
    cand_after.remain = cand_init.remain - 14'(second_count);
    after_limit = cand_init.period;
    if (cand_init.short_period) begin
      cand_after.reuse = 1'b1;
    end else begin
      cand_after.src = cand_start + 14'(second_count);
      cand_after.left = cand_init.period - 14'(second_count);
      if (cand_after.left < 14'(LANES)) begin
        after_limit = cand_after.left;
      end else begin
        after_limit = 14'(LANES);
      end
    end
    cand_after.last = cand_after.remain <= after_limit;
    cand_after.count = cand_after.last ? COUNT_W'(cand_after.remain) : COUNT_W'(after_limit);
    if (!cand_init.short_period) begin
      cand_after.rlen = cand_after.count;
    end
  end

  // Load the active copy
  // A second piece is issued only with cand_go, so the enable leaves out second_issue and its
  // bank checks to shorten the gate's path.
  assign act_load = cand_go || (issue && !act.last) || (act_free && spare_valid);

  always_comb begin
    if (swap) begin
      act_next = cand_init;
    end else if (issue && !act.last) begin
      act_next = advance;
    end else if (act_free && spare_valid) begin
      act_next = spare;
    end else if (second_issue && !second_last) begin
      act_next = cand_after;
    end else if (next_go) begin
      act_next = next_init;
    end else begin
      act_next = cand_init;
    end
  end

  // Track whether the active copy is the oldest with chunks left
  // This changes only when another copy becomes active, because only the active copy and the
  // candidate issue chunks and every new copy is younger.
  always_ff @(posedge clk) begin
    if (rst) begin
      act_oldest <= 1'b0;
    end else if (swap) begin
      act_oldest <= 1'b1;
    end else if (act_free && spare_valid) begin
      act_oldest <= spare_oldest_after;
    end else if (second_issue && second_last) begin
      act_oldest <= next_oldest_after;
    end else if (act_free) begin
      act_oldest <= act_valid ? cand_oldest_after : cand_oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      act_valid <= swap || (issue && !act.last) || (act_valid && !issue) ||
                   (act_free && (spare_valid || (cand_go && !(second_issue && second_last)) || next_go));
      if (swap) begin
        spare_valid <= 1'b1;
      end else if (act_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  logic act_clock;
  lzd_clock_gate u_act_gate (.clk(clk), .en(act_load), .test_en(test_en), .gclk(act_clock));

  always_ff @(posedge act_clock) begin
    act <= act_next;
  end

  // Keep the preempted copy
  // A preempted short copy reads its period again, because the pattern register is reused.
  logic spare_clock;
  lzd_clock_gate u_spare_gate (.clk(clk), .en(swap), .test_en(test_en), .gclk(spare_clock));

  always_ff @(posedge spare_clock) begin
    spare <= act;
    spare.reuse <= 1'b0;
  end

  // Stage 2 requests the source words from the banks
  // A word that a piece of the last cycle read or kept is taken from the bank's read register. The
  // bank is then held as for a read, so that no other read replaces the register and no flush of
  // that word leaves the merge buffer before this piece's lookup.
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= '0;
      rd_en <= '0;
      rd_hold <= '0;
      reserve <= '0;
    end else begin
      r2_valid <= {second_issue, issue};
      rd_en <= (issue ? (read_banks & ~read_kept) : 4'b0000) | (second_issue ? (second_read_banks & ~second_kept) : 4'b0000);
      rd_hold <= (issue ? (read_banks & read_kept) : 4'b0000) | (second_issue ? (second_read_banks & second_kept) : 4'b0000);
      reserve <= (issue ? write_banks : 4'b0000) | (second_issue ? second_write_banks : 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    rd_set <= act_valid ? act.set : cand_set;
    for (int b = 0; b < 4; b++) begin
      reserve_young[b] <= (!first_write_banks[b] || !act_oldest) && !(second_issue && second_write_banks[b] && !second_young);
    end
  end

  // Load the read rows on an issue
  logic row_load;
  logic row_clock;
  assign row_load = issue || second_issue;
  lzd_clock_gate u_row_gate (.clk(clk), .en(row_load), .test_en(test_en), .gclk(row_clock));

  always_ff @(posedge row_clock) begin
    for (int b = 0; b < 4; b++) begin
      rd_row[b] <= first_read_banks[b] ? read_row[b] : second_read_row[b];
    end
  end

  // Load each piece on its issue
  logic first_clock;
  lzd_clock_gate u_first_gate (.clk(clk), .en(issue), .test_en(test_en), .gclk(first_clock));

  always_ff @(posedge first_clock) begin
    r2_slot[0] <= act.slot;
    r2_last[0] <= act.last;
    r2_src[0] <= act.src[5:0];
    r2[0].set <= act.set;
    r2[0].young <= !act_oldest;
    r2[0].read <= !act.reuse;
    r2[0].dest <= act.dest;
    r2[0].count <= act.count;
    r2[0].short_period <= act.short_period;
    r2[0].offset <= act.offset;
  end

  logic second_clock;
  lzd_clock_gate u_second_gate (.clk(clk), .en(second_issue), .test_en(test_en), .gclk(second_clock));

  always_ff @(posedge second_clock) begin
    r2_slot[1] <= cand_slot;
    r2_last[1] <= second_last;
    r2_src[1] <= cand_start[5:0];
    r2[1].set <= cand_set;
    r2[1].young <= second_young;
    r2[1].read <= 1'b1;
    r2[1].dest <= cand_dest;
    r2[1].count <= second_count;
    r2[1].short_period <= cand_init.short_period;
    r2[1].offset <= cand_init.offset;
  end

  // Stage 3 looks up the merge buffer while the banks read
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= '0;
      lk_en <= '0;
    end else begin
      r3_valid <= r2_valid;
      lk_en <= rd_en | rd_hold;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_stage3
    logic piece_clock;
    lzd_clock_gate u_piece_gate (.clk(clk), .en(r2_valid[p]), .test_en(test_en), .gclk(piece_clock));

    always_ff @(posedge piece_clock) begin
      r3[p] <= r2[p];
      r3_slot[p] <= r2_slot[p];
      r3_last[p] <= r2_last[p];
      r3_src[p] <= r2_src[p];
    end
  end

  always_ff @(posedge clk) begin
    lk_set <= rd_set;
  end

  // Load the lookup rows after a read or a kept word
  logic lookup_load;
  logic lookup_clock;
  assign lookup_load = (rd_en | rd_hold) != 4'b0000;
  lzd_clock_gate u_lookup_gate (.clk(clk), .en(lookup_load), .test_en(test_en), .gclk(lookup_clock));

  always_ff @(posedge lookup_clock) begin
    lk_row <= rd_row;
  end

  // Release the slots once the last pieces' bytes are sure to be visible to the next decision
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      done[p] = r3_valid[p] && r3_last[p];
      done_slot[p] = r3_slot[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= '0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_stage4
    logic piece_clock;
    lzd_clock_gate u_piece_gate (.clk(clk), .en(r3_valid[p]), .test_en(test_en), .gclk(piece_clock));

    always_ff @(posedge piece_clock) begin
      r4[p] <= r3[p];
      r4_src[p] <= r3_src[p];
    end
  end

  // Stage 4 merges buffered bytes over bank bytes and rotates each piece's source to lane 0
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        source_ring[(b * 16 + k) * 8 +: 8] = lk_mask[b][k] ? lk_data[b][k * 8 +: 8] : rd_data[b][k * 8 +: 8];
      end
    end
    for (int p = 0; p < 2; p++) begin
      source_lanes[p] = LANE_BITS'({source_ring, source_ring} >> {r4_src[p], 3'b000});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= '0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_stage5
    logic piece_clock;
    lzd_clock_gate u_piece_gate (.clk(clk), .en(r4_valid[p]), .test_en(test_en), .gclk(piece_clock));

    always_ff @(posedge piece_clock) begin
      r5[p] <= r4[p];
      r5_lanes[p] <= source_lanes[p];
    end
  end

  // Stage 5 replicates a short period and aligns each piece to its destination
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      repeat_lanes[p] = r5_lanes[p];
      if (r5[p].short_period) begin
        for (int j = 0; j < LANES; j++) begin
          for (int k = 1; k <= LANES / 2; k++) begin
            if (r5[p].offset == 6'(k)) begin
              repeat_lanes[p][j * 8 +: 8] = r5_lanes[p][(j % k) * 8 +: 8];
            end
          end
        end
      end
      chunk_lanes[p] = r5[p].read ? repeat_lanes[p] : pattern;
      dest_ring[p] = {{(512 - LANE_BITS){1'b0}}, chunk_lanes[p]} << {r5[p].dest[5:0], 3'b000};
      dest_ring[p] = dest_ring[p] | ({{(512 - LANE_BITS){1'b0}}, chunk_lanes[p]} >> {7'd64 - 7'(r5[p].dest[5:0]), 3'b000});
      dest_mask[p] = ((64'h1 << r5[p].count) - 64'h1) << r5[p].dest[5:0];
      dest_mask[p] = dest_mask[p] | (((64'h1 << r5[p].count) - 64'h1) >> (7'd64 - 7'(r5[p].dest[5:0])));
      if (!r5_valid[p]) begin
        dest_mask[p] = '0;
      end
    end
  end

  // Keep the pattern of the copy that continues, which is the second piece's when there is one
  logic pattern_load;
  logic pattern_clock;
  assign pattern_load = r5_valid[1] || (r5_valid[0] && r5[0].read);
  lzd_clock_gate u_pattern_gate (.clk(clk), .en(pattern_load), .test_en(test_en), .gclk(pattern_clock));

  always_ff @(posedge pattern_clock) begin
    if (r5_valid[1]) begin
      pattern <= repeat_lanes[1];
    end else begin
      pattern <= repeat_lanes[0];
    end
  end

  // Stage 6 writes both pieces into the merge buffer, one word a bank
  assign piece_row_a = bank_rows(r5[0].dest[13:4]);
  assign piece_row_b = bank_rows(r5[1].dest[13:4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
      wr_en <= '0;
    end else begin
      r6_valid <= r5_valid != 2'b00;
      for (int b = 0; b < 4; b++) begin
        wr_en[b] <= (dest_mask[0][b * 16 +: 16] | dest_mask[1][b * 16 +: 16]) != 16'h0;
      end
    end
  end

  always_ff @(posedge clk) begin
    r6_set <= r5_valid[0] ? r5[0].set : r5[1].set;
    wr_set <= r5_valid[0] ? r5[0].set : r5[1].set;
    for (int b = 0; b < 4; b++) begin
      wr_young[b] <= (!first_writes[b] || r5[0].young) && (!second_writes[b] || r5[1].young);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      first_writes[b] = dest_mask[0][b * 16 +: 16] != 16'h0;
      second_writes[b] = dest_mask[1][b * 16 +: 16] != 16'h0;
    end
  end

  // Gate the write words
  logic write_load;
  logic write_clock;
  assign write_load = r5_valid != 2'b00;
  lzd_clock_gate u_write_gate (.clk(clk), .en(write_load), .test_en(test_en), .gclk(write_clock));

  always_ff @(posedge write_clock) begin
    for (int b = 0; b < 4; b++) begin
      wr_row[b] <= first_writes[b] ? piece_row_a[b] : piece_row_b[b];
      for (int k = 0; k < 16; k++) begin
        wr_data[b][k * 8 +: 8] <= dest_mask[0][b * 16 + k] ? dest_ring[0][(b * 16 + k) * 8 +: 8] : dest_ring[1][(b * 16 + k) * 8 +: 8];
      end
    end
  end

  // Gate the write masks
  // The masks clear in the cycle after the last piece, so the gate stays open for one more cycle.
  logic mask_load;
  logic mask_clock;
  assign mask_load = write_load || r6_valid || rst;
  lzd_clock_gate u_mask_gate (.clk(clk), .en(mask_load), .test_en(test_en), .gclk(mask_clock));

  always_ff @(posedge mask_clock) begin
    for (int b = 0; b < 4; b++) begin
      wr_mask[b] <= dest_mask[0][b * 16 +: 16] | dest_mask[1][b * 16 +: 16];
    end
  end

  // End a block once its copies are written and its partial words flushed
  always_comb begin
    end_drained = !set_busy[end_set] && !(r6_valid && (r6_set == end_set));
    for (int p = 0; p < 2; p++) begin
      end_drained = end_drained && !(r4_valid[p] && (r4[p].set == end_set)) && !(r5_valid[p] && (r5[p].set == end_set));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_closing <= 1'b0;
      blk_valid <= 1'b0;
    end else begin
      if (blk_valid && blk_ready) begin
        end_valid <= 1'b0;
        end_closing <= 1'b0;
        blk_valid <= 1'b0;
      end else begin
        if (end_pop) begin
          end_valid <= 1'b1;
        end
        if (end_valid && end_drained) begin
          end_closing <= 1'b1;
        end
        if (end_closing && set_empty[end_set]) begin
          blk_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_pop) begin
      end_set <= queue_desc[0].set;
      if (queue_desc[0].kind == lzd_pkg::DESC_END) begin
        end_length <= queue_desc[0].dest;
        end_error <= lzd_pkg::ERR_NONE;
      end else begin
        end_length <= '0;
        end_error <= queue_desc[0].error;
      end
    end
  end

  assign close = end_closing ? (end_set ? 2'b10 : 2'b01) : 2'b00;
  assign blk_set = end_set;
  assign blk_length = end_length;
  assign blk_error = end_error;

  assign idle = !queue_valid[0] && !cand_valid && !next_valid && replay_empty && !act_valid && !spare_valid &&
                (r2_valid == '0) && (r3_valid == '0) && (r4_valid == '0) && (r5_valid == '0) && !r6_valid && !end_valid;

  // Checks
  // The second piece only follows an active chunk, in the same set, and the two never write the
  // same byte or two words of one bank.
  always_comb begin
    a_count: assert (rst || !act_valid || ((act.count != '0) && (14'(act.count) <= act.remain)));
    a_last: assert (rst || !act_valid || (act.last == (14'(act.count) == act.remain)));
    a_swap_spare: assert (rst || !swap || !spare_valid);
    a_second_go: assert (rst || !second_issue || cand_go);
    a_pair_set: assert (rst || (r5_valid != 2'b11) || (r5[1].set == r5[0].set));
    a_pair_lanes: assert (rst || (r5_valid != 2'b11) || ((r5[0].count + r5[1].count) <= COUNT_W'(LANES)));
    a_pair_disjoint: assert (rst || ((dest_mask[0] & dest_mask[1]) == 64'h0));
    a_pair_phase: assert (rst || !second_issue || second_last || !cand_init.short_period || (second_count == fit_periods(cand_init.offset, second_count)));

    // A piece reaches the write stage five cycles after its issue with all of its bytes, since no
    // stage holds one, so a dependent decision sees them within seven cycles (DR-18).
    for (int p = 0; p < 2; p++) begin
      a_loop_whole: assert (rst || !r5_valid[p] || ($countones(dest_mask[p]) == 32'(r5[p].count)));
    end
    for (int b = 0; b < 4; b++) begin
      a_pair_word: assert (rst || (dest_mask[0][b * 16 +: 16] == 16'h0) || (dest_mask[1][b * 16 +: 16] == 16'h0) || (piece_row_a[b] == piece_row_b[b]));
    end
  end

endmodule
