// Copy engine

module lzd_copy (
  input  logic clk,
  input  logic rst,
  input  logic desc_valid,
  output logic desc_ready,
  input  lzd_pkg::desc_t desc,
  output logic [3:0] rd_en,
  output logic rd_set,
  output logic [3:0][7:0] rd_row,
  input  logic [3:0][127:0] rd_data,
  output logic [3:0] lk_en,
  output logic lk_set,
  output logic [3:0][7:0] lk_row,
  input  logic [3:0][127:0] lk_data,
  input  logic [3:0][15:0] lk_mask,
  output logic [3:0] wr_en,
  output logic wr_young,
  output logic wr_set,
  output logic [3:0][7:0] wr_row,
  output logic [3:0][127:0] wr_data,
  output logic [3:0][15:0] wr_mask,
  output logic [3:0] reserve,
  output logic reserve_young,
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

  // Chunk in the pipeline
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
  // The spare bits and the top bits of offset and length are never set for a match.
  /* verilator lint_off UNUSEDSIGNAL */
  lzd_pkg::desc_t head_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  lzd_pkg::desc_t tail_desc;
  logic head_valid;
  logic tail_valid;
  logic head_pop;
  logic head_match;
  logic [13:0] head_dest;
  logic [13:0] head_offset;
  logic [13:0] head_length;
  logic [13:0] head_start;
  logic [14:0] head_dest_end;
  logic [13:0] head_src_end;

  // Candidate
  logic cand_valid;
  logic [3:0] cand_slot;
  logic cand_set;
  logic [13:0] cand_dest;
  logic [14:0] cand_dest_end;
  logic [13:0] cand_start;
  logic [13:0] cand_src_end;
  logic cand_cleared;
  logic cand_pass;
  logic cand_oldest;
  logic cand_oldest_after;
  logic spare_oldest_after;
  logic cand_older_ready;
  logic cand_go;
  logic cand_hold;
  logic cand_park;
  logic cand_load;
  logic load_retry;
  logic load_new;
  logic blocked;
  logic [3:0] blocker;
  chunk_state_t cand_init;
  logic [13:0] init_offset;
  logic [13:0] init_length;
  logic [COUNT_W-1:0] init_repeat;

  // Replay queue
  logic free_valid;
  logic [3:0] free_slot;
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
  logic done;
  logic [3:0] done_slot;

  // Active and preempted copies
  logic act_valid;
  chunk_state_t act;
  chunk_state_t act_next;
  logic spare_valid;
  chunk_state_t spare;
  logic act_oldest;
  logic [6:0] write_end;
  logic [6:0] read_end;
  logic [3:0] write_banks;
  logic [3:0] read_banks;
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

  // Pipeline
  logic r2_valid;
  logic [3:0] r2_slot;
  logic r2_last;
  logic [5:0] r2_src;
  chunk_info_t r2;
  logic r3_valid;
  logic [3:0] r3_slot;
  logic r3_last;
  logic [5:0] r3_src;
  chunk_info_t r3;
  logic r4_valid;
  logic [5:0] r4_src;
  chunk_info_t r4;
  logic r5_valid;
  chunk_info_t r5;
  logic [LANE_BITS-1:0] r5_lanes;
  logic [LANE_BITS-1:0] pattern;
  logic r6_valid;
  logic r6_set;
  logic [511:0] source_ring;
  logic [LANE_BITS-1:0] source_lanes;
  logic [LANE_BITS-1:0] repeat_lanes;
  logic [LANE_BITS-1:0] chunk_lanes;
  logic [511:0] dest_ring;
  logic [63:0] dest_mask;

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

  // Queue descriptors
  assign desc_ready = !tail_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (!head_valid || head_pop) begin
        head_valid <= tail_valid || (desc_valid && desc_ready);
        tail_valid <= 1'b0;
      end else if (desc_valid && desc_ready) begin
        tail_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      head_desc <= tail_valid ? tail_desc : desc;
    end
    if (desc_valid && desc_ready) begin
      tail_desc <= desc;
    end
  end

  // Derive the ranges of the head match
  assign head_match = head_desc.kind == lzd_pkg::DESC_MATCH;
  assign head_dest = head_desc.dest[13:0];
  assign head_offset = head_desc.offset[13:0];
  assign head_length = head_desc.length[13:0];
  assign head_start = head_dest - head_offset;
  assign head_dest_end = 15'(head_dest) + 15'(head_length);
  assign head_src_end = (head_offset <= head_length) ? head_dest : head_start + head_length;

  // Check the candidate against unfinished copies
  assign cand_pass = cand_cleared || !blocked;

  // Start a copy from the candidate
  always_comb begin
    init_offset = cand_dest - cand_start;
    init_length = 14'(cand_dest_end - 15'(cand_dest));
    init_repeat = repeat_bytes(init_offset);
    cand_init.slot = cand_slot;
    cand_init.set = cand_set;
    cand_init.dest = cand_dest;
    cand_init.remain = init_length;
    cand_init.src = cand_start;
    cand_init.start = cand_start;
    cand_init.short_period = init_offset <= 14'(LANES);
    cand_init.offset = 6'(init_offset);
    cand_init.reuse = 1'b0;
    if (cand_init.short_period) begin
      cand_init.period = 14'(init_repeat);
      cand_init.left = 14'(init_repeat);
      cand_init.last = init_length <= 14'(init_repeat);
      cand_init.count = cand_init.last ? COUNT_W'(init_length) : init_repeat;
      cand_init.rlen = (init_offset < init_length) ? COUNT_W'(init_offset) : COUNT_W'(init_length);
    end else begin
      cand_init.period = init_offset;
      cand_init.left = init_offset;
      cand_init.last = init_length <= 14'(LANES);
      cand_init.count = cand_init.last ? COUNT_W'(init_length) : COUNT_W'(LANES);
      cand_init.rlen = cand_init.count;
    end
  end

  // Decide the active chunk
  // Every chunk needs a free entry in each bank it writes. A chunk of any copy but the oldest one
  // with chunks left also counts against the shared limit, which keeps RESERVE entries of every
  // bank for the oldest copy. The literal accepted in the same cycle and last cycle's chunk, which
  // the merge buffer has not counted yet, are charged first.
  assign write_end = 7'(act.dest[3:0]) + 7'(act.count);
  assign read_end = 7'(act.src[3:0]) + 7'(act.rlen);
  assign write_banks = bank_span(act.dest[5:4], write_end);
  assign read_banks = act.reuse ? 4'b0000 : bank_span(act.src[5:4], read_end);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic room;
      logic share;
      room = 5'(avail[b]) >= (5'd1 + 5'(reserve[b]) + 5'(lit_claim[b]));
      share = (5'(shared[b]) + 5'(reserve[b] && reserve_young) + 5'(lit_claim[b])) < 5'(lzd_pkg::MERGE_ENTRIES / lzd_pkg::BANKS - RESERVE);
      credit_fail[b] = write_banks[b] && !(room && (act_oldest || share));
      bank_hold[b] = read_banks[b] && fl_urgent[b] && rd_en[b];
    end
  end

  assign credit_ok = credit_fail == 4'b0000;
  assign hold_ok = bank_hold == 4'b0000;
  assign issue = act_valid && credit_ok && hold_ok;
  assign stuck = act_valid && !credit_ok;
  assign act_free = !act_valid || (issue && act.last);

  // Resolve the candidate
  // A candidate that passes waits for the active copy unless an older copy is ready. An active copy
  // that cannot get credits gives way to the oldest copy, which would otherwise wait for it forever.
  assign swap = stuck && !act_oldest && cand_valid && cand_pass && cand_oldest && !spare_valid;
  assign cand_go = cand_valid && cand_pass && ((act_free && !spare_valid) || swap);
  assign cand_hold = cand_valid && cand_pass && !cand_go && !cand_older_ready;
  assign cand_park = cand_valid && !cand_go && !cand_hold;
  assign cand_load = !cand_valid || cand_go || cand_park;
  assign load_retry = cand_load && retry_valid;
  assign load_new = cand_load && !retry_valid && head_valid && head_match && free_valid;
  assign head_pop = load_new || (head_valid && !head_match && !end_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (cand_load) begin
      cand_valid <= load_retry || load_new;
    end
  end

  always_ff @(posedge clk) begin
    if (load_retry) begin
      cand_slot <= retry_slot;
      cand_set <= retry_set;
      cand_dest <= retry_dest;
      cand_dest_end <= retry_dest_end;
      cand_start <= retry_start;
      cand_src_end <= retry_src_end;
      cand_cleared <= retry_cleared;
    end else if (load_new) begin
      cand_slot <= free_slot;
      cand_set <= head_desc.set;
      cand_dest <= head_dest;
      cand_dest_end <= head_dest_end;
      cand_start <= head_start;
      cand_src_end <= head_src_end;
      cand_cleared <= 1'b0;
    end else if (cand_hold) begin
      cand_cleared <= 1'b1;
    end
  end

  lzd_replay u_replay (
    .clk(clk),
    .rst(rst),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .alloc(load_new),
    .alloc_set(head_desc.set),
    .alloc_dest(head_dest),
    .alloc_dest_end(head_dest_end),
    .alloc_start(head_start),
    .alloc_src_end(head_src_end),
    .check_set(cand_set),
    .check_start(cand_start),
    .check_end(cand_src_end),
    .blocked(blocked),
    .blocker(blocker),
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
    .spare_slot(spare.slot),
    .spare_oldest_after(spare_oldest_after),
    .active_slot(act.slot),
    .finish(issue && act.last),
    .finish_slot(act.slot),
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

  always_comb begin
    act_next = act;
    if (swap) begin
      act_next = cand_init;
    end else if (issue && !act.last) begin
      act_next = advance;
    end else if (act_free && spare_valid) begin
      act_next = spare;
    end else if (cand_go) begin
      act_next = cand_init;
    end
  end

  // Track whether the active copy is the oldest with chunks left
  // This changes only when another copy becomes active, because only the active copy issues
  // chunks and every new copy is younger.
  always_ff @(posedge clk) begin
    if (rst) begin
      act_oldest <= 1'b0;
    end else if (swap) begin
      act_oldest <= 1'b1;
    end else if (act_free && spare_valid) begin
      act_oldest <= spare_oldest_after;
    end else if (act_free) begin
      act_oldest <= act_valid ? cand_oldest_after : cand_oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      act_valid <= swap || (issue && !act.last) || (act_valid && !issue) || (act_free && (spare_valid || cand_go));
      if (swap) begin
        spare_valid <= 1'b1;
      end else if (act_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // A preempted short copy reads its period again, because the pattern register is reused.
  always_ff @(posedge clk) begin
    act <= act_next;
    if (swap) begin
      spare <= act;
      spare.reuse <= 1'b0;
    end
  end

  // Stage 2 requests the source words from the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      rd_en <= '0;
      reserve <= '0;
    end else begin
      r2_valid <= issue;
      rd_en <= issue ? read_banks : 4'b0000;
      reserve <= issue ? write_banks : 4'b0000;
    end
    reserve_young <= !act_oldest;
  end

  always_ff @(posedge clk) begin
    rd_set <= act.set;
    for (int b = 0; b < 4; b++) begin
      rd_row[b] <= act.src[13:6] + 8'(2'(b) < act.src[5:4]);
    end
    r2_slot <= act.slot;
    r2_last <= act.last;
    r2.set <= act.set;
    r2.young <= !act_oldest;
    r2.read <= !act.reuse;
    r2_src <= act.src[5:0];
    r2.dest <= act.dest;
    r2.count <= act.count;
    r2.short_period <= act.short_period;
    r2.offset <= act.offset;
  end

  // Stage 3 looks up the merge buffer while the banks read
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      lk_en <= '0;
    end else begin
      r3_valid <= r2_valid;
      lk_en <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    r3 <= r2;
    r3_slot <= r2_slot;
    r3_last <= r2_last;
    r3_src <= r2_src;
    lk_set <= rd_set;
    lk_row <= rd_row;
  end

  // Release the slot once the last chunk's bytes are sure to be visible to the next decision
  assign done = r3_valid && r3_last;
  assign done_slot = r3_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4 <= r3;
    r4_src <= r3_src;
  end

  // Stage 4 merges buffered bytes over bank bytes and rotates the source to lane 0
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        source_ring[(b * 16 + k) * 8 +: 8] = lk_mask[b][k] ? lk_data[b][k * 8 +: 8] : rd_data[b][k * 8 +: 8];
      end
    end
    source_lanes = LANE_BITS'({source_ring, source_ring} >> {r4_src, 3'b000});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5 <= r4;
    r5_lanes <= source_lanes;
  end

  // Stage 5 replicates a short period and aligns the chunk to its destination
  always_comb begin
    repeat_lanes = r5_lanes;
    if (r5.short_period) begin
      for (int j = 0; j < LANES; j++) begin
        for (int k = 1; k <= LANES / 2; k++) begin
          if (r5.offset == 6'(k)) begin
            repeat_lanes[j * 8 +: 8] = r5_lanes[(j % k) * 8 +: 8];
          end
        end
      end
    end
    chunk_lanes = r5.read ? repeat_lanes : pattern;
    dest_ring = {{(512 - LANE_BITS){1'b0}}, chunk_lanes} << {r5.dest[5:0], 3'b000};
    dest_ring = dest_ring | ({{(512 - LANE_BITS){1'b0}}, chunk_lanes} >> {7'd64 - 7'(r5.dest[5:0]), 3'b000});
    dest_mask = ((64'h1 << r5.count) - 64'h1) << r5.dest[5:0];
    dest_mask = dest_mask | (((64'h1 << r5.count) - 64'h1) >> (7'd64 - 7'(r5.dest[5:0])));
  end

  always_ff @(posedge clk) begin
    if (r5_valid && r5.read) begin
      pattern <= repeat_lanes;
    end
  end

  // Stage 6 writes the pieces into the merge buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
      wr_en <= '0;
    end else begin
      r6_valid <= r5_valid;
      for (int b = 0; b < 4; b++) begin
        wr_en[b] <= r5_valid && (dest_mask[b * 16 +: 16] != 16'h0);
      end
    end
  end

  always_ff @(posedge clk) begin
    r6_set <= r5.set;
    wr_set <= r5.set;
    wr_young <= r5.young;
    for (int b = 0; b < 4; b++) begin
      wr_row[b] <= r5.dest[13:6] + 8'(2'(b) < r5.dest[5:4]);
      wr_data[b] <= dest_ring[b * 128 +: 128];
      wr_mask[b] <= dest_mask[b * 16 +: 16];
    end
  end

  // End a block once its copies are written and its partial words flushed
  assign end_drained = !set_busy[end_set] && !(r4_valid && (r4.set == end_set)) && !(r5_valid && (r5.set == end_set)) && !(r6_valid && (r6_set == end_set));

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
        if (head_valid && !head_match && !end_valid) begin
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
    if (head_valid && !head_match && !end_valid) begin
      end_set <= head_desc.set;
      if (head_desc.kind == lzd_pkg::DESC_END) begin
        end_length <= head_desc.dest;
        end_error <= lzd_pkg::ERR_NONE;
      end else begin
        end_length <= '0;
        end_error <= head_desc.error;
      end
    end
  end

  assign close = end_closing ? (end_set ? 2'b10 : 2'b01) : 2'b00;
  assign blk_set = end_set;
  assign blk_length = end_length;
  assign blk_error = end_error;

  assign idle = !head_valid && !tail_valid && !cand_valid && replay_empty && !act_valid && !spare_valid && !r2_valid && !r3_valid && !r4_valid && !r5_valid && !r6_valid && !end_valid;

  // Checks
  always_comb begin
    a_count: assert (rst || !act_valid || ((act.count != '0) && (14'(act.count) <= act.remain)));
    a_last: assert (rst || !act_valid || (act.last == (14'(act.count) == act.remain)));
    a_swap_spare: assert (rst || !swap || !spare_valid);
  end

endmodule
