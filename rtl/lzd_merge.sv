// Write merge buffer

module lzd_merge (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic lit_valid,
  output logic lit_ready,
  input  logic lit_set,
  input  logic [13:0] lit_addr,
  input  logic [127:0] lit_data,
  input  logic [4:0] lit_count,
  output logic [3:0] lit_claim,
  input  logic [3:0] wr_en,
  input  logic [3:0] wr_young,
  input  logic wr_set,
  input  logic [3:0][7:0] wr_row,
  input  logic [3:0][127:0] wr_data,
  input  logic [3:0][15:0] wr_mask,
  input  logic [3:0] reserve,
  input  logic [3:0] reserve_young,
  output logic [3:0][3:0] avail,
  output logic [3:0][3:0] shared,
  input  logic [3:0] lk_en,
  input  logic lk_set,
  input  logic [3:0][7:0] lk_row,
  output logic [3:0][127:0] lk_data,
  output logic [3:0][15:0] lk_mask,
  output logic [3:0] fl_en,
  output logic [3:0] fl_set,
  output logic [3:0][7:0] fl_row,
  output logic [3:0][127:0] fl_data,
  input  logic [3:0] fl_taken,
  output logic [3:0] fl_urgent,
  input  logic [1:0] close,
  output logic [1:0] set_empty,
  output logic idle
);

  localparam int DEPTH = lzd_pkg::MERGE_ENTRIES / lzd_pkg::BANKS;
  localparam int RESERVE = 2;

  // Entries, kept per bank
  logic [3:0][DEPTH-1:0] entry_valid;
  logic [3:0][DEPTH-1:0] entry_flushing;
  logic [3:0][DEPTH-1:0] entry_shared;
  logic [3:0][DEPTH-1:0] entry_full;
  logic [3:0][DEPTH-1:0] entry_set;
  logic [3:0][DEPTH-1:0][7:0] entry_row;
  logic [3:0][DEPTH-1:0][127:0] entry_data;
  logic [3:0][DEPTH-1:0][15:0] entry_mask;

  // Literal stage
  logic lit_accept;
  logic [255:0] lit_window;
  logic [31:0] lit_window_mask;
  logic [9:0] lit_word;
  logic [9:0] lit_next_word;
  logic lit_cross;
  logic lq_valid;
  logic lq_set;
  logic [3:0] lq_en;
  logic [3:0][7:0] lq_row;
  logic [3:0][127:0] lq_data;
  logic [3:0][15:0] lq_mask;

  // Write matching
  logic [3:0][DEPTH-1:0] copy_hit;
  logic [3:0][DEPTH-1:0] lit_hit;
  logic [3:0][DEPTH-1:0] copy_alloc;
  logic [3:0][DEPTH-1:0] lit_alloc;
  logic [3:0][DEPTH-1:0] copy_sel;
  logic [3:0][DEPTH-1:0] lit_sel;
  logic [3:0][DEPTH-1:0] first_free;
  logic [3:0][DEPTH-1:0] second_free;
  logic [3:0] copy_new;
  logic [3:0] lit_new;
  logic [3:0] same_word;

  // Flush selection
  logic [3:0][DEPTH-1:0] flush_ready;
  logic [3:0][DEPTH-1:0] flush_pick;
  logic [3:0] flush_load;
  logic [3:0][DEPTH-1:0][15:0] mask_next;
  logic [3:0][DEPTH-1:0] fl_entry;
  logic [3:0][1:0] fl_wait;

  // Lookup
  logic [3:0] lk_live;

  // Credits
  logic [3:0][4:0] avail_next;
  logic [3:0][4:0] shared_next;
  logic [3:0] flush_shared;


  // Literal alignment
  // Shift the literals to their byte lanes across two words and hand each word to its bank.
  assign lit_accept = lit_valid && lit_ready;
  assign lit_window = {128'b0, lit_data} << {lit_addr[3:0], 3'b000};
  assign lit_window_mask = ((32'h1 << lit_count) - 32'h1) << lit_addr[3:0];
  assign lit_word = lit_addr[13:4];
  assign lit_next_word = lit_word + 10'd1;

  assign lit_cross = (5'(lit_addr[3:0]) + lit_count) > 5'd16;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lit_claim[b] = lit_accept && ((lit_word[1:0] == 2'(b)) || ((lit_next_word[1:0] == 2'(b)) && lit_cross));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lq_valid <= 1'b0;
      lq_en <= '0;
    end else begin
      lq_valid <= lit_accept;
      lq_en <= lit_claim;
    end
  end

  // Load the stage only with a literal
  // Every reader of the stage qualifies it with lq_valid or lq_en, so it may keep an old literal.
  logic literal_clock;
  lzd_clock_gate u_literal_gate (.clk(clk), .en(lit_accept), .test_en(test_en), .gclk(literal_clock));

  always_ff @(posedge literal_clock) begin
    lq_set <= lit_set;
    for (int b = 0; b < 4; b++) begin
      if (lit_word[1:0] == 2'(b)) begin
        lq_row[b] <= lit_word[9:2];
        lq_data[b] <= lit_window[127:0];
        lq_mask[b] <= lit_window_mask[15:0];
      end else begin
        lq_row[b] <= lit_next_word[9:2];
        lq_data[b] <= lit_window[255:128];
        lq_mask[b] <= lit_window_mask[31:16];
      end
    end
  end

  // Match writes to entries
  // A literal and a copy piece of the same new word share one entry, charged to the copy.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic free_seen;
      logic second_seen;
      for (int e = 0; e < DEPTH; e++) begin
        copy_hit[b][e] = entry_valid[b][e] && (entry_set[b][e] == wr_set) && (entry_row[b][e] == wr_row[b]) && wr_en[b];
        lit_hit[b][e] = entry_valid[b][e] && (entry_set[b][e] == lq_set) && (entry_row[b][e] == lq_row[b]) && lq_en[b];
      end
      same_word[b] = wr_en[b] && lq_en[b] && (wr_set == lq_set) && (wr_row[b] == lq_row[b]);
      copy_new[b] = wr_en[b] && (copy_hit[b] == '0);
      lit_new[b] = lq_en[b] && (lit_hit[b] == '0) && !same_word[b];
      free_seen = 1'b0;
      second_seen = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        first_free[b][e] = !entry_valid[b][e] && !free_seen;
        second_free[b][e] = !entry_valid[b][e] && free_seen && !second_seen;
        second_seen = second_seen || second_free[b][e];
        free_seen = free_seen || !entry_valid[b][e];
      end
      copy_alloc[b] = copy_new[b] ? first_free[b] : '0;
      if (!lit_new[b]) begin
        lit_alloc[b] = '0;
      end else if (copy_new[b]) begin
        lit_alloc[b] = second_free[b];
      end else begin
        lit_alloc[b] = first_free[b];
      end
      copy_sel[b] = copy_hit[b] | copy_alloc[b];
      lit_sel[b] = lit_hit[b] | lit_alloc[b] | (same_word[b] ? copy_alloc[b] : '0);
    end
  end

  // Pick a full entry to flush
  // An entry of a closing set is flushed as it is, because its missing bytes lie past the block end.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic seen;
      seen = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        flush_ready[b][e] = entry_valid[b][e] && !entry_flushing[b][e] && (entry_full[b][e] || close[entry_set[b][e]]);
        flush_pick[b][e] = flush_ready[b][e] && !seen;
        seen = seen || flush_ready[b][e];
      end
      flush_load[b] = (!fl_en[b] || fl_taken[b]) && seen;
    end
  end

  // Update entries
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        mask_next[b][e] = (copy_sel[b][e] ? wr_mask[b] : 16'h0) | (lit_sel[b][e] ? lq_mask[b] : 16'h0);
        if (!copy_alloc[b][e] && !lit_alloc[b][e]) begin
          mask_next[b][e] = mask_next[b][e] | entry_mask[b][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_flushing <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (copy_alloc[b][e] || lit_alloc[b][e]) begin
            entry_valid[b][e] <= 1'b1;
            entry_flushing[b][e] <= 1'b0;
          end else if (fl_en[b] && fl_taken[b] && fl_entry[b][e]) begin
            entry_valid[b][e] <= 1'b0;
            entry_flushing[b][e] <= 1'b0;
          end else if (flush_load[b] && flush_pick[b][e]) begin
            entry_flushing[b][e] <= 1'b1;
          end
        end
      end
    end
  end

  // Clock an entry only when a write selects it
  // The mask and full bit change only in such a cycle, so they need no enable of their own.
  for (genvar b = 0; b < 4; b++) begin : g_entry_bank
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_load;
      logic entry_clock;
      logic set_q;
      logic [7:0] row_q;
      logic shared_q;
      logic [15:0] mask_q;
      logic full_q;
      logic [127:0] data_q;

      assign entry_load = copy_sel[b][e] || lit_sel[b][e];
      lzd_clock_gate u_entry_gate (.clk(clk), .en(entry_load), .test_en(test_en), .gclk(entry_clock));

      always_ff @(posedge entry_clock) begin
        if (copy_alloc[b][e]) begin
          set_q <= wr_set;
          row_q <= wr_row[b];
          shared_q <= wr_young[b];
        end else if (lit_alloc[b][e]) begin
          set_q <= lq_set;
          row_q <= lq_row[b];
          shared_q <= 1'b1;
        end
        mask_q <= mask_next[b][e];
        full_q <= mask_next[b][e] == 16'hffff;
        for (int k = 0; k < 16; k++) begin
          if (copy_sel[b][e] && wr_mask[b][k]) begin
            data_q[k * 8 +: 8] <= wr_data[b][k * 8 +: 8];
          end else if (lit_sel[b][e] && lq_mask[b][k]) begin
            data_q[k * 8 +: 8] <= lq_data[b][k * 8 +: 8];
          end
        end
      end

      assign entry_set[b][e] = set_q;
      assign entry_row[b][e] = row_q;
      assign entry_shared[b][e] = shared_q;
      assign entry_mask[b][e] = mask_q;
      assign entry_full[b][e] = full_q;
      assign entry_data[b][e] = data_q;
    end
  end

  // Flush registers
  // A flush refused three times in a row raises fl_urgent, so the copy engine skips the bank once.
  always_ff @(posedge clk) begin
    if (rst) begin
      fl_en <= '0;
      fl_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (flush_load[b]) begin
          fl_en[b] <= 1'b1;
          fl_wait[b] <= '0;
        end else if (fl_taken[b]) begin
          fl_en[b] <= 1'b0;
          fl_wait[b] <= '0;
        end else if (fl_en[b] && (fl_wait[b] != 2'd3)) begin
          fl_wait[b] <= fl_wait[b] + 2'd1;
        end
      end
    end
  end

  // Gate each flush register on its load
  for (genvar b = 0; b < 4; b++) begin : g_flush
    logic flush_clock;
    logic [DEPTH-1:0] entry_q;
    logic set_q;
    logic [7:0] row_q;
    logic [127:0] data_q;

    lzd_clock_gate u_flush_gate (.clk(clk), .en(flush_load[b]), .test_en(test_en), .gclk(flush_clock));

    always_ff @(posedge flush_clock) begin
      logic flush_set;
      logic [7:0] flush_row;
      logic [127:0] flush_data;
      flush_set = 1'b0;
      flush_row = '0;
      flush_data = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (flush_pick[b][e]) begin
          flush_set = flush_set | entry_set[b][e];
          flush_row = flush_row | entry_row[b][e];
          flush_data = flush_data | entry_data[b][e];
        end
      end
      entry_q <= flush_pick[b];
      set_q <= flush_set;
      row_q <= flush_row;
      data_q <= flush_data;
    end

    assign fl_entry[b] = entry_q;
    assign fl_set[b] = set_q;
    assign fl_row[b] = row_q;
    assign fl_data[b] = data_q;
  end

  assign fl_urgent = {fl_en[3] && (fl_wait[3] == 2'd3), fl_en[2] && (fl_wait[2] == 2'd3), fl_en[1] && (fl_wait[1] == 2'd3), fl_en[0] && (fl_wait[0] == 2'd3)};

  // Look up copy source words
  // The gate stays open for one cycle after a lookup, so the result returns to zero.
  always_ff @(posedge clk) begin
    lk_live <= lk_en;
  end

  for (genvar b = 0; b < 4; b++) begin : g_lookup
    logic lookup_load;
    logic lookup_clock;
    logic [127:0] data_q;
    logic [15:0] mask_q;

    assign lookup_load = lk_en[b] || lk_live[b] || rst;
    lzd_clock_gate u_lookup_gate (.clk(clk), .en(lookup_load), .test_en(test_en), .gclk(lookup_clock));

    always_ff @(posedge lookup_clock) begin
      logic [127:0] data;
      logic [15:0] mask;
      data = '0;
      mask = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (lk_en[b] && entry_valid[b][e] && (entry_set[b][e] == lk_set) && (entry_row[b][e] == lk_row[b])) begin
          data = data | entry_data[b][e];
          mask = mask | entry_mask[b][e];
        end
      end
      data_q <= data;
      mask_q <= mask;
    end

    assign lk_data[b] = data_q;
    assign lk_mask[b] = mask_q;
  end

  // Count entries per bank
  // avail counts entries neither held nor reserved. shared counts those held or reserved by the
  // parser and by copies that were not the oldest at their decision. shared never exceeds
  // DEPTH - RESERVE, so the oldest copy always finds an entry once the other writes have drained.
  // A literal reserves an entry in each bank it touches when accepted and returns it a cycle later
  // if its word already has one. A chunk's reservation arrives from the copy engine a cycle after
  // its decision. A pair of pieces reserves one entry in each bank that either writes, and counts
  // it as shared only when every piece that writes there is young.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      flush_shared[b] = fl_en[b] && fl_taken[b] && ((entry_shared[b] & fl_entry[b]) != '0);
      avail_next[b] = 5'(avail[b]) - 5'(reserve[b]) - 5'(lit_claim[b]);
      avail_next[b] = avail_next[b] + 5'(lq_en[b] && !lit_new[b]);
      avail_next[b] = avail_next[b] + 5'(wr_en[b] && !copy_new[b]);
      avail_next[b] = avail_next[b] + 5'(fl_en[b] && fl_taken[b]);
      shared_next[b] = 5'(shared[b]) + 5'(reserve[b] && reserve_young[b]) + 5'(lit_claim[b]);
      shared_next[b] = shared_next[b] - 5'(lq_en[b] && !lit_new[b]);
      shared_next[b] = shared_next[b] - 5'(wr_en[b] && wr_young[b] && !copy_new[b]);
      shared_next[b] = shared_next[b] - 5'(flush_shared[b]);
    end
  end

  // Accept literals only with room for one entry per bank
  // The chunk decided in the same cycle is not known yet and is counted as taking one entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        avail[b] <= 4'(DEPTH);
        shared[b] <= '0;
      end
      lit_ready <= 1'b0;
    end else begin
      lit_ready <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        avail[b] <= avail_next[b][3:0];
        shared[b] <= shared_next[b][3:0];
        if ((avail_next[b] < 5'd2) || (shared_next[b] > 5'(DEPTH - RESERVE - 2))) begin
          lit_ready <= 1'b0;
        end
      end
    end
  end

  // Report empty sets
  always_comb begin
    set_empty = 2'b11;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[b][e]) begin
          set_empty[entry_set[b][e]] = 1'b0;
        end
      end
    end
    if (lq_valid) begin
      set_empty[lq_set] = 1'b0;
    end
  end

  assign idle = (entry_valid == '0) && !lq_valid;

  // Checks
  // Every byte is written once, and every new word finds a free entry.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        a_copy_once: assert (rst || !copy_sel[b][e] || ((entry_mask[b][e] & wr_mask[b]) == 16'h0) || copy_alloc[b][e]);
        a_lit_once: assert (rst || !lit_sel[b][e] || ((entry_mask[b][e] & lq_mask[b]) == 16'h0) || lit_alloc[b][e] || copy_alloc[b][e]);
      end
      a_pieces_disjoint: assert (rst || !same_word[b] || ((wr_mask[b] & lq_mask[b]) == 16'h0));
      a_copy_room: assert (rst || !copy_new[b] || (first_free[b] != '0));
      a_lit_room: assert (rst || !lit_new[b] || (copy_new[b] ? (second_free[b] != '0) : (first_free[b] != '0)));
      a_avail_range: assert (rst || (avail_next[b] <= 5'(DEPTH)));
      a_shared_range: assert (rst || (shared_next[b] <= 5'(DEPTH - RESERVE)));
    end
  end

endmodule
