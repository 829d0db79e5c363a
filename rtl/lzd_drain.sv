// Output drain

module lzd_drain (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic bist_mode,
  input  logic blk_valid,
  output logic blk_ready,
  input  logic blk_set,
  input  logic [14:0] blk_length,
  input  logic [2:0] blk_error,
  output logic [3:0] drn_en,
  output logic drn_set,
  output logic [3:0][7:0] drn_row,
  input  logic [3:0][127:0] drn_rdata,
  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic release_valid,
  output logic release_set,
  output logic stat_block,
  output logic stat_error,
  output logic [2:0] stat_code,
  output logic [5:0] stat_bytes,
  output logic idle
);

  // Size the skid buffer for the three-cycle read loop
  // A beat is issued, read and parked, so four beats fill the loop at full rate.
  localparam int SKID = 3;
  localparam logic [2:0] CAPACITY = 3'd4;

  logic active_q;
  logic frame_set_q;
  logic [2:0] frame_code_q;
  logic frame_empty_q;
  logic [8:0] beat_q;
  logic [8:0] last_beat_q;
  logic [5:0] last_bytes_q;
  logic [2:0] used_q;

  logic read_valid_q;
  logic read_odd_q;
  logic [5:0] read_bytes_q;
  logic read_last_q;
  logic [2:0] read_code_q;
  logic read_set_q;

  logic macro_valid_q;
  logic macro_odd_q;
  logic [5:0] macro_bytes_q;
  logic macro_last_q;
  logic [2:0] macro_code_q;
  logic macro_set_q;

  logic arrive_valid_q;
  logic arrive_odd_q;
  logic [5:0] arrive_bytes_q;
  logic arrive_last_q;
  logic [2:0] arrive_code_q;
  logic arrive_set_q;

  logic [1:0] skid_count_q;
  logic [SKID-1:0][255:0] skid_data_q;
  logic [SKID-1:0][5:0] skid_bytes_q;
  logic [SKID-1:0] skid_last_q;
  logic [SKID-1:0][2:0] skid_code_q;
  logic [SKID-1:0] skid_set_q;

  logic out_valid_q;
  logic [5:0] out_bytes_q;
  logic [2:0] out_code_q;
  logic out_set_q;

  logic accept;
  logic pop;
  logic issue;
  logic issue_last;
  logic load_port;
  logic load_data;
  logic shift;
  logic push;
  logic [1:0] push_slot;
  logic [255:0] arrive_raw;
  logic [31:0] arrive_keep;
  logic [255:0] arrive_data;
  logic [255:0] port_data;
  logic [5:0] port_bytes;
  logic port_last;
  logic [2:0] port_code;
  logic port_set;
  logic [31:0] port_keep;

  // Take a finished block
  assign blk_ready = !active_q;
  assign accept = blk_valid && !active_q;

  // Hold the port off in reset and BIST
  assign m_axis_tvalid = out_valid_q && !rst && !bist_mode;
  assign pop = m_axis_tvalid && m_axis_tready;

  // Issue one beat a cycle while the buffer has room
  // The pop of this cycle counts as room, so a full pipeline keeps full rate.
  assign issue = active_q && !bist_mode && (used_q != CAPACITY || pop);
  assign issue_last = beat_q == last_beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (accept) begin
      active_q <= 1'b1;
    end else if (issue && issue_last) begin
      active_q <= 1'b0;
    end
  end

  // Hold the block's frame
  logic frame_clock;
  lzd_clock_gate u_frame_gate (.clk(clk), .en(accept), .test_en(test_en), .gclk(frame_clock));

  always_ff @(posedge frame_clock) begin
    frame_set_q <= blk_set;
    frame_code_q <= blk_error;
    frame_empty_q <= blk_error != 3'd0 || blk_length == 15'd0;
    if (blk_error != 3'd0 || blk_length == 15'd0) begin
      last_beat_q <= '0;
      last_bytes_q <= '0;
    end else begin
      last_beat_q <= 9'((blk_length - 15'd1) >> 5);
      last_bytes_q <= blk_length[4:0] == 5'd0 ? 6'd32 : {1'b0, blk_length[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_q <= '0;
    end else if (issue) begin
      beat_q <= beat_q + 9'd1;
    end
  end

  // Count beats in flight and buffered
  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + {2'b0, issue} - {2'b0, pop};
    end
  end

  // Request words 2k and 2k+1 from their banks
  always_ff @(posedge clk) begin
    if (rst) begin
      drn_en <= '0;
    end else if (issue && !frame_empty_q) begin
      drn_en <= beat_q[0] ? 4'b1100 : 4'b0011;
    end else begin
      drn_en <= '0;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_row
    logic row_load;
    logic row_clock;
    logic [1:0][7:0] row_q;

    assign row_load = issue && !frame_empty_q && (beat_q[0] == 1'(pair));
    lzd_clock_gate u_row_gate (.clk(clk), .en(row_load), .test_en(test_en), .gclk(row_clock));

    always_ff @(posedge row_clock) begin
      row_q[0] <= beat_q[8:1];
      row_q[1] <= beat_q[8:1];
    end

    assign drn_row[2 * pair +: 2] = row_q;
  end

  assign drn_set = frame_set_q;

  // Follow each beat through the request, macro and channel cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      macro_valid_q <= 1'b0;
      arrive_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      macro_valid_q <= read_valid_q;
      arrive_valid_q <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_odd_q <= beat_q[0];
    read_bytes_q <= issue_last ? last_bytes_q : 6'd32;
    read_last_q <= issue_last;
    read_code_q <= frame_code_q;
    read_set_q <= frame_set_q;
    macro_odd_q <= read_odd_q;
    macro_bytes_q <= read_bytes_q;
    macro_last_q <= read_last_q;
    macro_code_q <= read_code_q;
    macro_set_q <= read_set_q;
    arrive_odd_q <= macro_odd_q;
    arrive_bytes_q <= macro_bytes_q;
    arrive_last_q <= macro_last_q;
    arrive_code_q <= macro_code_q;
    arrive_set_q <= macro_set_q;
  end

  // Assemble the beat and clear bytes past the end
  assign arrive_raw = arrive_odd_q ? {drn_rdata[3], drn_rdata[2]} : {drn_rdata[1], drn_rdata[0]};

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      arrive_keep[lane] = arrive_bytes_q > 6'(lane);
      arrive_data[8*lane +: 8] = arrive_raw[8*lane +: 8] & {8{arrive_keep[lane]}};
    end
  end

  // Refill the port register from the skid buffer, else from the read
  // Each select is decided from the registers for both values of m_axis_tready, which arrives
  // 550 ps into the cycle, and the port's ready picks one of the two at the end.
  logic load_ready;
  logic shift_ready;
  logic shift_stall;
  logic push_ready;
  logic push_stall;
  logic [SKID-1:0] slot_push_ready;
  logic [SKID-1:0] slot_push_stall;

  assign load_ready = !out_valid_q || (!rst && !bist_mode);
  assign shift_ready = load_ready && skid_count_q != 2'd0;
  assign shift_stall = !out_valid_q && skid_count_q != 2'd0;
  assign push_ready = arrive_valid_q && !(load_ready && skid_count_q == 2'd0);
  assign push_stall = arrive_valid_q && !(!out_valid_q && skid_count_q == 2'd0);

  always_comb begin
    for (int slot = 0; slot < SKID; slot++) begin
      slot_push_ready[slot] = push_ready && (skid_count_q - {1'b0, shift_ready}) == 2'(slot);
      slot_push_stall[slot] = push_stall && (skid_count_q - {1'b0, shift_stall}) == 2'(slot);
    end
  end

  assign load_port = !out_valid_q || pop;
  assign shift = m_axis_tready ? shift_ready : shift_stall;
  assign push = m_axis_tready ? push_ready : push_stall;
  assign push_slot = skid_count_q - {1'b0, shift};

  assign port_data = shift ? skid_data_q[0] : arrive_data;
  assign port_bytes = shift ? skid_bytes_q[0] : arrive_bytes_q;
  assign port_last = shift ? skid_last_q[0] : arrive_last_q;
  assign port_code = shift ? skid_code_q[0] : arrive_code_q;
  assign port_set = shift ? skid_set_q[0] : arrive_set_q;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      port_keep[lane] = shift ? skid_bytes_q[0] > 6'(lane) : arrive_bytes_q > 6'(lane);
    end
  end

  // Load the port controls only with a beat
  // The pipeline registers behind the port have no reset, so loading the controls from an empty
  // stage would leave them unknown after reset while tvalid is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (load_port) begin
      out_valid_q <= shift || arrive_valid_q;
      if (shift || arrive_valid_q) begin
        m_axis_tkeep <= port_keep;
        m_axis_tlast <= port_last;
        m_axis_tuser <= port_code != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_port) begin
      out_bytes_q <= port_bytes;
      out_code_q <= port_code;
      out_set_q <= port_set;
    end
  end

  // Load the port data only with a beat
  // tdata is undefined while tvalid is low, so the register keeps the last beat rather than
  // loading an idle read. The gate opens whenever a beat could load, from registers alone,
  // because m_axis_tready arrives too late for a gate's enable.
  logic port_clock;
  logic beat_possible;
  assign load_data = load_port && (shift || arrive_valid_q);
  assign beat_possible = arrive_valid_q || skid_count_q != 2'd0;
  lzd_clock_gate u_port_gate (.clk(clk), .en(beat_possible), .test_en(test_en), .gclk(port_clock));

  always_ff @(posedge port_clock) begin
    if (load_data) begin
      m_axis_tdata <= port_data;
    end
  end

  // Park a read that finds the port register busy
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= push_slot + {1'b0, push};
    end
  end

  for (genvar slot = 0; slot < SKID; slot++) begin : g_skid
    logic slot_push;
    logic slot_clock;
    logic [255:0] data_q;
    logic [5:0] bytes_q;
    logic last_q;
    logic [2:0] code_q;
    logic set_q;

    // Open the slot's gate when a push or a shift could load it
    // The exact load depends on m_axis_tready, which arrives too late for a gate's enable, so
    // the gate takes the registered conditions and the slot keeps its own load select.
    assign slot_push = m_axis_tready ? slot_push_ready[slot] : slot_push_stall[slot];
    lzd_clock_gate u_slot_gate (.clk(clk), .en(beat_possible), .test_en(test_en), .gclk(slot_clock));

    if (slot < SKID - 1) begin : g_shift
      always_ff @(posedge slot_clock) begin
        if (slot_push) begin
          data_q <= arrive_data;
          bytes_q <= arrive_bytes_q;
          last_q <= arrive_last_q;
          code_q <= arrive_code_q;
          set_q <= arrive_set_q;
        end else if (shift) begin
          data_q <= skid_data_q[slot + 1];
          bytes_q <= skid_bytes_q[slot + 1];
          last_q <= skid_last_q[slot + 1];
          code_q <= skid_code_q[slot + 1];
          set_q <= skid_set_q[slot + 1];
        end
      end
    end else begin : g_top
      always_ff @(posedge slot_clock) begin
        if (slot_push) begin
          data_q <= arrive_data;
          bytes_q <= arrive_bytes_q;
          last_q <= arrive_last_q;
          code_q <= arrive_code_q;
          set_q <= arrive_set_q;
        end
      end
    end

    assign skid_data_q[slot] = data_q;
    assign skid_bytes_q[slot] = bytes_q;
    assign skid_last_q[slot] = last_q;
    assign skid_code_q[slot] = code_q;
    assign skid_set_q[slot] = set_q;
  end

  // Report the accepted beat
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      stat_block <= 1'b0;
      stat_error <= 1'b0;
      stat_code <= '0;
      stat_bytes <= '0;
    end else begin
      release_valid <= pop && m_axis_tlast;
      stat_block <= pop && m_axis_tlast;
      stat_error <= pop && m_axis_tlast && m_axis_tuser;
      stat_code <= pop && m_axis_tlast ? out_code_q : 3'd0;
      stat_bytes <= pop ? out_bytes_q : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    release_set <= out_set_q;
  end

  assign idle = !active_q && used_q == 3'd0;

endmodule
