// Replay queue of unfinished copies

module lzd_replay (
  input  logic clk,
  input  logic rst,
  output logic free_valid,
  output logic [3:0] free_slot,
  input  logic alloc,
  input  logic alloc_set,
  input  logic [13:0] alloc_dest,
  input  logic [14:0] alloc_dest_end,
  input  logic [13:0] alloc_start,
  input  logic [13:0] alloc_src_end,
  input  logic check_set,
  input  logic [13:0] check_start,
  input  logic [13:0] check_end,
  output logic blocked,
  output logic [3:0] blocker,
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
  input  logic [3:0] spare_slot,
  output logic spare_oldest_after,
  input  logic [3:0] active_slot,
  input  logic finish,
  input  logic [3:0] finish_slot,
  input  logic done,
  input  logic [3:0] done_slot,
  output logic [1:0] set_busy,
  output logic empty
);

  localparam int SLOTS = lzd_pkg::REPLAY_ENTRIES;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_set;
  logic [SLOTS-1:0][13:0] slot_dest;
  logic [SLOTS-1:0][14:0] slot_dest_end;
  logic [SLOTS-1:0][13:0] slot_start;
  logic [SLOTS-1:0][13:0] slot_src_end;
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
  logic [SLOTS-1:0] valid_after;
  logic [SLOTS-1:0] overlap;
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

  // Find a free slot
  always_comb begin
    free_valid = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_valid = 1'b1;
        free_slot = 4'(i);
      end
    end
  end

  // Compare the candidate's first period with every unfinished destination
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      overlap[i] = slot_valid[i] && (slot_set[i] == check_set) && ({1'b0, check_start} < slot_dest_end[i]) && (slot_dest[i] < check_end);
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
    if (done) begin
      done_hot[done_slot] = 1'b1;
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
  // after leave out the active copy, for use when it issues its last chunk.
  always_comb begin
    logic older_pending;
    logic older_other;
    logic spare_older_other;
    pending = slot_valid & ~slot_issued;
    older_pending = 1'b0;
    older_other = 1'b0;
    spare_older_other = 1'b0;
    query_older_ready = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      older_pending = older_pending || (pending[j] && older[j][query_slot]);
      older_other = older_other || (pending[j] && (active_slot != 4'(j)) && older[j][query_slot]);
      spare_older_other = spare_older_other || (pending[j] && (active_slot != 4'(j)) && older[j][spare_slot]);
      query_older_ready = query_older_ready || (ready[j] && older[j][query_slot]);
    end
    query_oldest = !older_pending;
    query_oldest_after = !older_other;
    spare_oldest_after = !spare_older_other;
  end

  // Update slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_issued <= '0;
      slot_parked <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc && (free_slot == 4'(i))) begin
          slot_issued[i] <= 1'b0;
        end else if (finish && (finish_slot == 4'(i))) begin
          slot_issued[i] <= 1'b1;
        end
        if (alloc && (free_slot == 4'(i))) begin
          slot_valid[i] <= 1'b1;
          slot_parked[i] <= 1'b0;
        end else if (done && (done_slot == 4'(i))) begin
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc && (free_slot == 4'(i))) begin
        slot_set[i] <= alloc_set;
        slot_dest[i] <= alloc_dest;
        slot_dest_end[i] <= alloc_dest_end;
        slot_start[i] <= alloc_start;
        slot_src_end[i] <= alloc_src_end;
      end
      if (park && (park_slot == 4'(i))) begin
        slot_cleared[i] <= park_cleared;
        slot_woken[i] <= 1'b0;
        slot_wait[i] <= park_wait;
      end else begin
        slot_woken[i] <= slot_woken[i] || !valid_after[slot_wait[i]];
      end
    end
  end

  // Keep the age order
  // A new copy is younger than every copy present.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (alloc && (free_slot == 4'(i))) begin
          older_q[i][j] <= 1'b0;
        end else if (alloc && (free_slot == 4'(j))) begin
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
    a_park_valid: assert (rst || !park || slot_valid[park_slot]);
    a_done_valid: assert (rst || !done || slot_valid[done_slot]);
    a_finish_pending: assert (rst || !finish || (slot_valid[finish_slot] && !slot_issued[finish_slot]));
    a_take_ready: assert (rst || !retry_take || retry_valid);
  end

endmodule
