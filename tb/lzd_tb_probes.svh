// Copy loop check and internal probes

  // copy engine hook
  // These are the only names inside the DUT that the bench reads. The copy loop check uses the
  // first group, the issue strobes of the copy engine's two pieces and its write port to the
  // merge buffer. The second group only counts how often the hazard and abort tests reach their
  // conditions.
  wire probe_copy_reset = dut.u_copy.rst;
  wire probe_issue = dut.u_copy.issue;
  wire probe_issue_set = dut.u_copy.act.set;
  wire [13:0] probe_issue_dest = dut.u_copy.act.dest;
  wire [5:0] probe_issue_count = 6'(dut.u_copy.act.count);
  wire probe_second_issue = dut.u_copy.second_issue;
  wire probe_second_set = dut.u_copy.cand_set;
  wire [13:0] probe_second_dest = dut.u_copy.cand_dest;
  wire [5:0] probe_second_count = 6'(dut.u_copy.second_count);
  wire [3:0] probe_write = dut.u_copy.wr_en;
  wire probe_write_set = dut.u_copy.wr_set;
  wire [3:0][7:0] probe_write_row = dut.u_copy.wr_row;
  wire [3:0][15:0] probe_write_mask = dut.u_copy.wr_mask;
  wire [3:0] probe_flush_urgent = dut.u_copy.fl_urgent;

  wire [15:0] probe_slot_valid = dut.u_copy.u_replay.slot_valid;
  wire [15:0] probe_slot_parked = dut.u_copy.u_replay.slot_parked;
  wire [15:0] probe_slot_set = dut.u_copy.u_replay.slot_set;
  wire probe_head_match = dut.u_copy.head_valid && dut.u_copy.head_match;
  wire probe_head_abort = dut.u_copy.head_valid && !dut.u_copy.end_valid
                          && dut.u_copy.queue_desc[0].kind == lzd_pkg::DESC_ABORT;
  wire probe_head_set = dut.u_copy.queue_desc[0].set;
  wire probe_park = dut.u_copy.cand_park && !dut.u_copy.cand_pass;
  wire [3:0] probe_park_slot = dut.u_copy.cand_slot;
  wire [3:0] probe_blocker = dut.u_copy.blocker;
  wire [1:0] probe_done = dut.u_copy.done;
  wire [1:0][3:0] probe_done_slot = dut.u_copy.done_slot;
  wire probe_retry = dut.u_copy.load_retry;
  wire [3:0] probe_retry_slot = dut.u_copy.retry_slot;
  wire [3:0][7:0] probe_entry_valid = dut.u_merge.entry_valid;
  wire [3:0][7:0] probe_entry_set = dut.u_merge.entry_set;
  wire [3:0][7:0] probe_entry_full = dut.u_merge.entry_full;

  // copy loop check
  // Every chunk must be written into the merge buffer so that a lookup finds its bytes by the
  // seventh cycle, counting the cycle in which it issues as the first.
  int copy_loop_limit = 7;
  longint loop_issue_cycle[$];
  bit loop_set[$];
  int loop_dest[$];
  int loop_count[$];
  logic [63:0] loop_left[$];
  longint loop_chunks = 0;
  int loop_longest = 0;
  longint loop_urgent_cycles = 0;
  int loop_failures = 0;
  longint expected_matches = 0;

  function automatic void loop_fail(input string message);
    loop_failures++;
    if (loop_failures <= 10) fail({"copy loop: ", message});
  endfunction

  function automatic void loop_take_write(input int bank);
    int address;
    int found;
    for (int k = 0; k < 16; k++) begin
      if (!probe_write_mask[bank][k]) continue;
      address = 64 * int'(probe_write_row[bank]) + 16 * bank + k;
      found = -1;
      foreach (loop_dest[i]) begin
        if (loop_set[i] == probe_write_set && address >= loop_dest[i]
            && address < loop_dest[i] + loop_count[i] && loop_left[i][address - loop_dest[i]]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        loop_fail($sformatf("byte %0d of set %0d written with no issued chunk waiting for it", address,
                            probe_write_set));
      end else begin
        loop_left[found][address - loop_dest[found]] = 1'b0;
      end
    end
  endfunction

  function automatic void loop_note(input bit set, input logic [13:0] dest, input logic [5:0] count);
    if (count == 0 || count > 32) begin
      loop_fail($sformatf("chunk of %0d bytes issued", count));
      return;
    end
    loop_issue_cycle.push_back(cycle);
    loop_set.push_back(set);
    loop_dest.push_back(int'(dest));
    loop_count.push_back(int'(count));
    loop_left.push_back((64'h1 << count) - 64'h1);
    loop_chunks++;
  endfunction

  // A copy parked in the cycle in which its blocker's slot is released
  function automatic bit late_release();
    for (int p = 0; p < 2; p++) begin
      if (probe_done[p] && probe_blocker == probe_done_slot[p]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_copy_loop();
    int cycles;
    if (probe_copy_reset) begin
      loop_issue_cycle.delete();
      loop_set.delete();
      loop_dest.delete();
      loop_count.delete();
      loop_left.delete();
      return;
    end
    if (probe_flush_urgent != 4'b0000) loop_urgent_cycles++;

    // take this cycle's writes
    for (int bank = 0; bank < 4; bank++) begin
      if (probe_write[bank]) loop_take_write(bank);
    end

    // Retire written chunks. Their bytes can be looked up from the next cycle.
    for (int i = loop_issue_cycle.size() - 1; i >= 0; i--) begin
      cycles = int'(cycle + 1 - loop_issue_cycle[i]) + 1;
      if (loop_left[i] == '0) begin
        if (cycles > loop_longest) loop_longest = cycles;
        if (cycles > copy_loop_limit) begin
          loop_fail($sformatf("chunk issued in cycle %0d (set %0d, bytes %0d to %0d) visible in cycle %0d, %0d cycles counting the issue, limit %0d",
                              loop_issue_cycle[i], loop_set[i], loop_dest[i],
                              loop_dest[i] + loop_count[i] - 1, cycle + 1, cycles, copy_loop_limit));
        end
      end else if (cycles > copy_loop_limit) begin
        loop_fail($sformatf("chunk issued in cycle %0d (set %0d, bytes %0d to %0d) not visible by cycle %0d, %0d bytes unwritten",
                            loop_issue_cycle[i], loop_set[i], loop_dest[i],
                            loop_dest[i] + loop_count[i] - 1, cycle + 1, $countones(loop_left[i])));
      end else begin
        continue;
      end
      loop_issue_cycle.delete(i);
      loop_set.delete(i);
      loop_dest.delete(i);
      loop_count.delete(i);
      loop_left.delete(i);
    end

    // note the pieces issued in this cycle
    if (probe_issue) loop_note(probe_issue_set, probe_issue_dest, probe_issue_count);
    if (probe_second_issue) loop_note(probe_second_set, probe_second_dest, probe_second_count);
  endfunction

  // A run that decoded matches but saw no chunk has lost its hook.
  function automatic void copy_loop_report();
    note($sformatf("copy loop: %0d chunks, longest %0d cycles from issue to visible (limit %0d), %0d cycles with an overdue flush",
                   loop_chunks, loop_longest, copy_loop_limit, loop_urgent_cycles));
    if (expected_matches > 0 && loop_chunks == 0) begin
      fail($sformatf("copy loop: no chunk seen although %0d matches were decoded", expected_matches));
    end
  endfunction

  // replay queue counts
  // A full queue counts when every slot is taken, a copy is parked and a match waits at the head
  // of the descriptor queue. A late park is a copy parked in the cycle in which the copy it
  // waits on becomes visible.
  longint full_queue_waits = 0;
  longint late_parks = 0;
  longint late_parks_behind_descriptor = 0;
  int late_retry_longest = 0;
  bit late_watch = 1'b0;
  bit late_descriptor_seen = 1'b1;
  int late_slot = 0;
  longint late_cycle = 0;

  function automatic void count_replay();
    if (probe_copy_reset) begin
      late_watch = 1'b0;
      return;
    end
    if (probe_slot_valid == '1 && probe_slot_parked != '0 && probe_head_match) full_queue_waits++;

    if (late_watch) begin
      if (!probe_head_match) late_descriptor_seen = 1'b0;
      if (probe_retry && probe_retry_slot == 4'(late_slot)) begin
        late_watch = 1'b0;
        if (int'(cycle - late_cycle) > late_retry_longest) late_retry_longest = int'(cycle - late_cycle);
        if (late_descriptor_seen) late_parks_behind_descriptor++;
      end
    end
    if (probe_park && late_release()) late_parks++;
    if (probe_park && late_release() && !late_watch) begin
      late_watch = 1'b1;
      late_descriptor_seen = 1'b1;
      late_slot = int'(probe_park_slot);
      late_cycle = cycle;
    end
  endfunction

  // abort counts
  // Count the unfinished copies and partial merge-buffer words of the set when its abort reaches
  // the copy engine, and what is left of them when the aborted frame is sent.
  int abort_set = 0;
  int abort_copies = -1;
  int abort_parked = -1;
  int abort_partial = -1;
  int abort_left_copies = -1;
  int abort_left_entries = -1;
  bit abort_watch = 1'b0;

  function automatic int set_copies(input int set, input bit parked_only);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      if (probe_slot_valid[i] && probe_slot_set[i] == set && (!parked_only || probe_slot_parked[i])) count++;
    end
    return count;
  endfunction

  function automatic int set_entries(input int set, input bit partial_only);
    int count;
    count = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (probe_entry_valid[bank][entry] && probe_entry_set[bank][entry] == set
            && (!partial_only || !probe_entry_full[bank][entry])) count++;
      end
    end
    return count;
  endfunction

  function automatic void count_abort();
    if (probe_copy_reset) begin
      abort_watch = 1'b0;
      return;
    end
    if (probe_head_abort) begin
      abort_set = int'(probe_head_set);
      abort_copies = set_copies(abort_set, 1'b0);
      abort_parked = set_copies(abort_set, 1'b1);
      abort_partial = set_entries(abort_set, 1'b1);
      abort_watch = 1'b1;
    end
    if (abort_watch && m_axis_tvalid && m_axis_tuser) begin
      abort_left_copies = set_copies(abort_set, 1'b0);
      abort_left_entries = set_entries(abort_set, 1'b0);
      abort_watch = 1'b0;
    end
  endfunction

  // Sample with the ports, before the rising edge
  task automatic run_probes();
    void'($value$plusargs("copy_loop_limit=%d", copy_loop_limit));
    forever begin
      @(negedge core_clk);
      #(core_period * 0.35);
      check_copy_loop();
      count_replay();
      count_abort();
    end
  endtask
