// Replay queue of unfinished copies

module lzd_replay (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  output logic free_valid,
  output logic [3:0] free_slot,
  output logic free_pair_valid,
  output logic [3:0] free_second_slot,
  input  logic alloc,
  input  logic alloc_set,
  input  logic [13:0] alloc_dest,
  input  logic [14:0] alloc_dest_end,
  input  logic [13:0] alloc_start,
  input  logic [13:0] alloc_src_end,
  input  logic alloc_next,
  input  logic alloc_next_set,
  input  logic [13:0] alloc_next_dest,
  input  logic [14:0] alloc_next_dest_end,
  input  logic [13:0] alloc_next_start,
  input  logic [13:0] alloc_next_src_end,
  input  logic check_set,
  input  logic [13:0] check_start,
  input  logic [13:0] check_end,
  output logic blocked,
  output logic blocked_held,
  output logic [3:0] blocker,
  input  logic next_check_set,
  input  logic [13:0] next_check_start,
  input  logic [13:0] next_check_end,
  output logic next_blocked,
  input  logic park,
  input  logic [3:0] park_slot,
  input  logic park_cleared,
  input  logic [3:0] park_wait,
  output logic retry_valid,
  output logic [3:0] retry_slot,
  output logic retry_set,
  output logic [13:0] retry_dest,
  output logic [14:0] retry_dest_end,
  output logic [13:0] retry_start,
  output logic [13:0] retry_src_end,
  output logic retry_cleared,
  input  logic retry_take,
  input  logic [3:0] query_slot,
  output logic query_oldest,
  output logic query_oldest_after,
  output logic query_older_ready,
  input  logic [3:0] next_slot,
  output logic next_oldest_after,
  input  logic [3:0] spare_slot,
  output logic spare_oldest_after,
  input  logic active_valid,
  input  logic [3:0] active_slot,
  input  logic [1:0] finish,
  input  logic [1:0][3:0] finish_slot,
  input  logic [1:0] done,
  input  logic [1:0][3:0] done_slot,
  output logic [1:0] set_busy,
  output logic empty
);

  localparam int SLOTS = lzd_pkg::REPLAY_ENTRIES;

  // Each slot has its own clock gate, which lint reports as several drivers.
  logic [SLOTS-1:0] slot_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [SLOTS-1:0] slot_set;
  logic [SLOTS-1:0][13:0] slot_dest;
  logic [SLOTS-1:0][14:0] slot_dest_end;
  logic [SLOTS-1:0][13:0] slot_start;
  logic [SLOTS-1:0][13:0] slot_src_end;
  /* verilator lint_on MULTIDRIVEN */
  logic [SLOTS-1:0] slot_issued;
  logic [SLOTS-1:0] slot_parked;
  logic [SLOTS-1:0] slot_cleared;
  logic [SLOTS-1:0] slot_woken;
  logic [SLOTS-1:0][3:0] slot_wait;

  // Age order
  // older[i][j] is set when slot i holds an older copy than slot j. Only i < j is stored.
  logic [SLOTS-1:0][SLOTS-1:0] older_q;
  logic [SLOTS-1:0][SLOTS-1:0] older;

  logic [SLOTS-1:0] done_hot;
  logic [SLOTS-1:0] finish_hot;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] valid_after;
  logic [SLOTS-1:0] alloc_hot;
  logic [SLOTS-1:0] alloc_next_hot;
  logic [3:0] next_alloc_slot;
  logic [SLOTS-1:0] overlap;
  logic [SLOTS-1:0] overlap_held;
  logic [SLOTS-1:0] next_overlap;
  logic [SLOTS-1:0] youngest;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pending;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          older[i][j] = older_q[i][j];
        end else if (i > j) begin
          older[i][j] = !older_q[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Find the two lowest free slots
  always_comb begin
    free_valid = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_valid = 1'b1;
        free_slot = 4'(i);
      end
    end
    free_pair_valid = 1'b0;
    free_second_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i] && (free_slot != 4'(i))) begin
        free_pair_valid = 1'b1;
        free_second_slot = 4'(i);
      end
    end
  end

  // Place the new copies
  // Both new copies are younger than every copy present, and the candidate's is the older of the two.
  assign next_alloc_slot = alloc ? free_second_slot : free_slot;

  always_comb begin
    alloc_hot = '0;
    alloc_next_hot = '0;
    if (alloc) begin
      alloc_hot[free_slot] = 1'b1;
    end
    if (alloc_next) begin
      alloc_next_hot[next_alloc_slot] = 1'b1;
    end
  end

  // Compare the candidates' first periods with every unfinished destination
  // The held answer also counts the slots released in the last cycle, for a candidate that is issued
  // in the cycle of its check.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic range_hit;
      logic next_range_hit;
      range_hit = (slot_set[i] == check_set) && ({1'b0, check_start} < slot_dest_end[i]) && (slot_dest[i] < check_end);
      next_range_hit = (slot_set[i] == next_check_set) && ({1'b0, next_check_start} < slot_dest_end[i]) && (slot_dest[i] < next_check_end);
      overlap[i] = slot_valid[i] && range_hit;
      overlap_held[i] = (slot_valid[i] || released[i]) && range_hit;
      next_overlap[i] = slot_valid[i] && next_range_hit;
    end
    for (int i = 0; i < SLOTS; i++) begin
      logic younger_seen;
      younger_seen = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        younger_seen = younger_seen || (overlap[j] && older[i][j]);
      end
      youngest[i] = overlap[i] && !younger_seen;
    end
    blocked = overlap != '0;
    blocked_held = overlap_held != '0;
    next_blocked = next_overlap != '0;
    blocker = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (youngest[i]) begin
        blocker = blocker | 4'(i);
      end
    end
  end

  // Select the oldest parked copy that may be retried
  // A parked copy is woken once the slot it waits on is released. It samples the slot in every
  // cycle, and a released slot is taken again at the earliest in the following cycle, so no
  // release is missed.
  always_comb begin
    done_hot = '0;
    finish_hot = '0;
    for (int p = 0; p < 2; p++) begin
      if (done[p]) begin
        done_hot[done_slot[p]] = 1'b1;
      end
      if (finish[p]) begin
        finish_hot[finish_slot[p]] = 1'b1;
      end
    end
    valid_after = slot_valid & ~done_hot;
    for (int i = 0; i < SLOTS; i++) begin
      ready[i] = slot_valid[i] && slot_parked[i] && (slot_cleared[i] || slot_woken[i] || !valid_after[slot_wait[i]]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      logic older_seen;
      older_seen = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        older_seen = older_seen || (ready[j] && older[j][i]);
      end
      pick[i] = ready[i] && !older_seen;
    end
    retry_valid = ready != '0;
    retry_slot = '0;
    retry_set = 1'b0;
    retry_dest = '0;
    retry_dest_end = '0;
    retry_start = '0;
    retry_src_end = '0;
    retry_cleared = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick[i]) begin
        retry_slot = retry_slot | 4'(i);
        retry_set = retry_set | slot_set[i];
        retry_dest = retry_dest | slot_dest[i];
        retry_dest_end = retry_dest_end | slot_dest_end[i];
        retry_start = retry_start | slot_start[i];
        retry_src_end = retry_src_end | slot_src_end[i];
        retry_cleared = retry_cleared | slot_cleared[i];
      end
    end
  end

  // Answer age queries
  // The oldest copy that still has chunks to issue may use the reserved merge-buffer entries.
  // Copies whose chunks are all in flight hold their entries already. The answers ending in
  // after leave out the copies that issue their last chunk in this cycle: the active copy, and for
  // the next candidate also the candidate, which can finish as the second piece.
  always_comb begin
    logic older_pending;
    logic older_other;
    logic next_older_other;
    logic spare_older_other;
    logic [SLOTS-1:0] active_hot;
    active_hot = '0;
    if (active_valid) begin
      active_hot[active_slot] = 1'b1;
    end
    pending = slot_valid & ~slot_issued;
    older_pending = 1'b0;
    older_other = 1'b0;
    next_older_other = 1'b0;
    spare_older_other = 1'b0;
    query_older_ready = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      older_pending = older_pending || (pending[j] && older[j][query_slot]);
      older_other = older_other || (pending[j] && !active_hot[j] && older[j][query_slot]);
      next_older_other = next_older_other || (pending[j] && !active_hot[j] && (query_slot != 4'(j)) && older[j][next_slot]);
      spare_older_other = spare_older_other || (pending[j] && !active_hot[j] && older[j][spare_slot]);
      query_older_ready = query_older_ready || (ready[j] && older[j][query_slot]);
    end
    query_oldest = !older_pending;
    query_oldest_after = !older_other;
    next_oldest_after = !next_older_other;
    spare_oldest_after = !spare_older_other;
  end

  // Update slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_issued <= '0;
      slot_parked <= '0;
      released <= '0;
    end else begin
      released <= done_hot;
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc_hot[i] || alloc_next_hot[i]) begin
          slot_issued[i] <= 1'b0;
        end else if (finish_hot[i]) begin
          slot_issued[i] <= 1'b1;
        end
        if (alloc_hot[i] || alloc_next_hot[i]) begin
          slot_valid[i] <= 1'b1;
          slot_parked[i] <= 1'b0;
        end else if (done_hot[i]) begin
          slot_valid[i] <= 1'b0;
          slot_parked[i] <= 1'b0;
        end else if (park && (park_slot == 4'(i))) begin
          slot_parked[i] <= 1'b1;
        end else if (retry_take && pick[i]) begin
          slot_parked[i] <= 1'b0;
        end
      end
    end
  end

  // Load each slot's range as it is allocated
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_load;
    logic slot_clock;
    assign slot_load = alloc_hot[i] || alloc_next_hot[i];
    lzd_clock_gate u_slot_gate (.clk(clk), .en(slot_load), .test_en(test_en), .gclk(slot_clock));

    always_ff @(posedge slot_clock) begin
      if (alloc_hot[i]) begin
        slot_set[i] <= alloc_set;
        slot_dest[i] <= alloc_dest;
        slot_dest_end[i] <= alloc_dest_end;
        slot_start[i] <= alloc_start;
        slot_src_end[i] <= alloc_src_end;
      end else begin
        slot_set[i] <= alloc_next_set;
        slot_dest[i] <= alloc_next_dest;
        slot_dest_end[i] <= alloc_next_dest_end;
        slot_start[i] <= alloc_next_start;
        slot_src_end[i] <= alloc_next_src_end;
      end
    end
  end

  // Record the blocker of a parked copy
  logic park_clock;
  lzd_clock_gate u_park_gate (.clk(clk), .en(park), .test_en(test_en), .gclk(park_clock));

  always_ff @(posedge park_clock) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (park_slot == 4'(i)) begin
        slot_cleared[i] <= park_cleared;
        slot_wait[i] <= park_wait;
      end
    end
  end

  // Watch for the blocker's release
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (park && (park_slot == 4'(i))) begin
        slot_woken[i] <= 1'b0;
      end else begin
        slot_woken[i] <= slot_woken[i] || !valid_after[slot_wait[i]];
      end
    end
  end

  // Keep the age order
  logic age_load;
  logic age_clock;
  assign age_load = alloc || alloc_next;
  lzd_clock_gate u_age_gate (.clk(clk), .en(age_load), .test_en(test_en), .gclk(age_clock));

  always_ff @(posedge age_clock) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (alloc_hot[i]) begin
          older_q[i][j] <= alloc_next_hot[j];
        end else if (alloc_next_hot[i]) begin
          older_q[i][j] <= 1'b0;
        end else if (alloc_hot[j] || alloc_next_hot[j]) begin
          older_q[i][j] <= 1'b1;
        end
      end
    end
  end

  // Report status
  always_comb begin
    set_busy = 2'b00;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i]) begin
        set_busy[slot_set[i]] = 1'b1;
      end
    end
  end

  assign empty = slot_valid == '0;

  // Checks
  always_comb begin
    a_alloc_free: assert (rst || !alloc || free_valid);
    a_alloc_next_free: assert (rst || !alloc_next || (alloc ? free_pair_valid : free_valid));
    a_park_valid: assert (rst || !park || slot_valid[park_slot]);
    a_take_ready: assert (rst || !retry_take || retry_valid);
    for (int p = 0; p < 2; p++) begin
      a_done_valid: assert (rst || !done[p] || slot_valid[done_slot[p]]);
      a_finish_pending: assert (rst || !finish[p] || (slot_valid[finish_slot[p]] && !slot_issued[finish_slot[p]]));
    end
    a_done_distinct: assert (rst || !(done[0] && done[1]) || (done_slot[0] != done_slot[1]));
    a_finish_distinct: assert (rst || !(finish[0] && finish[1]) || (finish_slot[0] != finish_slot[1]));
  end

endmodule
