// LZ4 sequence parser

module lzd_parser
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0] in_bytes,
  input  logic in_last,

  output logic lit_valid,
  input  logic lit_ready,
  output logic lit_set,
  output logic [13:0] lit_addr,
  output logic [127:0] lit_data,
  output logic [4:0] lit_count,

  output logic desc_valid,
  input  logic desc_ready,
  output desc_t desc,

  output logic [1:0] set_busy,
  input  logic release_valid,
  input  logic release_set,

  output logic idle
);

  // Use four beats of window
  // A token can need 18 bytes and a beat slot is refilled only after the read position has left
  // it, so two slots could hold as little as 17 usable bytes and would stall for ever.
  localparam int WINDOW_SLOTS = 4;
  localparam int WINDOW_BYTES = 16 * WINDOW_SLOTS;
  localparam int INDEX_W = $clog2(WINDOW_BYTES);
  localparam int PTR_W = INDEX_W + 1;
  localparam int VIEW_BYTES = 18;
  localparam logic [15:0] LIMIT = 16'(BLOCK_BYTES);

  typedef enum logic [2:0] {
    ST_START,
    ST_TOKEN,
    ST_LIT_EXTRA,
    ST_LITS,
    ST_OFFSET,
    ST_MATCH_EXTRA,
    ST_DISCARD,
    ST_FINISH
  } state_t;

  // Window
  logic [WINDOW_SLOTS-1:0][127:0] window;
  logic [WINDOW_BYTES-1:0][7:0] window_bytes;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] fill;
  logic last_loaded;
  logic load;
  logic [VIEW_BYTES-1:0][7:0] view;

  // Token lengths at every window position
  logic [4:0] position_need [WINDOW_BYTES];
  logic [INDEX_W:0] position_next [WINDOW_BYTES];
  logic [4:0] need;
  logic [INDEX_W:0] next_index;
  logic [PTR_W-1:0] token_head;
  logic fits;

  // Position stage
  state_t state;
  state_t next_state;
  logic parse_set;
  logic [2:0] abort_code;
  logic [14:0] lit_left;
  logic lit_big;
  logic [3:0] match_nibble;
  logic [7:0] token;
  logic [3:0] token_literal;
  logic [3:0] token_match;
  logic [15:0] lit_sum;
  logic [4:0] lit_piece;
  logic [PTR_W-1:0] run_head;
  logic run_last;
  logic run_offset;
  logic [5:0] run_step;
  logic length_in_token;
  logic drained;
  logic start_fire;
  logic finish_fire;
  logic [PTR_W-1:0] loaded_fill;
  logic want;
  logic emit;
  logic advance;
  logic cancel;
  logic fire;
  logic go;
  logic move_token;
  logic move_one;
  logic move_two;
  logic move_run;
  logic move_length;
  logic move_tail;

  // Step record fields
  logic [3:0] record_match;
  logic [7:0] record_guess;
  logic [4:0] record_length;
  logic [15:0] record_offset;
  logic emit_offset;
  logic emit_guess;
  logic emit_extra;
  logic emit_truncated;
  logic emit_end;
  logic emit_abort;

  // Step record
  logic step_valid;
  logic [4:0] step_literals;
  logic [127:0] step_data;
  logic step_check_run;
  logic [14:0] step_run;
  logic step_run_big;
  logic step_offset;
  logic [15:0] step_offset_value;
  logic step_guess;
  logic [7:0] step_guess_byte;
  logic step_match_extra;
  logic [4:0] step_length;
  logic [5:0] step_total;
  logic [7:0] step_byte;
  logic step_extra;
  logic step_truncated;
  logic step_end;
  logic step_abort;
  logic [2:0] step_code;
  logic step_set;

  // Extract stage
  logic [14:0] dest;
  logic [14:0] match_len;
  logic match_big;
  logic [14:0] saved_offset;
  logic [14:0] match_dest;
  logic [15:0] extra_sum;
  logic [15:0] step_end_dest;
  logic [15:0] extra_end_dest;
  logic [7:0] guess_add;
  logic [15:0] offset_limit;
  logic offset_zero;
  logic offset_range;
  logic token_over;
  logic extra_over;
  logic token_push;
  logic extra_push;
  logic run_over;
  logic [2:0] step_error;
  logic step_moves;
  logic guess_miss;
  logic redirect;
  logic lit_free;
  logic entry_load;
  logic entry_push;
  logic [1:0] entry_kind;
  logic [2:0] entry_error;
  logic [2:0] entry_fault;
  logic [14:0] entry_dest;
  logic [14:0] entry_offset;
  logic [14:0] entry_length;
  logic [14:0] next_dest;
  logic [14:0] next_match_len;
  logic next_match_big;

  // Check stage
  logic check_valid;
  logic check_push;
  logic [1:0] check_kind;
  logic check_set;
  logic [2:0] check_error;
  logic [2:0] check_fault;
  logic [14:0] check_dest;
  logic [14:0] check_offset_value;
  logic [14:0] check_length_value;
  logic [2:0] fault;
  logic check_free;

  // Descriptor output
  logic out_valid;
  logic out_wait;
  desc_t out_desc;
  logic out_free;
  logic out_load;

  // Gated clocks
  logic step_clock;
  logic extract_load;
  logic extract_clock;
  logic lit_clock;
  logic check_clock;
  logic out_clock;

  // Load whole beats into free slots
  assign in_ready = !last_loaded && !((tail[PTR_W-1] != head[PTR_W-1]) && (tail[PTR_W-2:4] == head[PTR_W-2:4]));
  assign load = in_valid && in_ready;
  assign window_bytes = window;

  for (genvar w = 0; w < WINDOW_SLOTS; w++) begin : g_window
    logic slot_load;
    logic slot_clock;
    logic [127:0] slot_data;

    // Gate the slot clock
    assign slot_load = load && (tail[PTR_W-2:4] == (PTR_W - 5)'(w));
    lzd_clock_gate u_slot_gate (.clk(clk), .en(slot_load), .test_en(test_en), .gclk(slot_clock));

    always_ff @(posedge slot_clock) begin
      slot_data <= in_data;
    end

    assign window[w] = slot_data;
  end

  // Decode a token at every position
  // The position loop then only selects the precomputed next token position.
  always_comb begin
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      position_need[p] = 5'(window_bytes[p][7:4]) + ((window_bytes[p][3:0] == 4'd15) ? 5'd4 : 5'd3);
      position_next[p] = (INDEX_W + 1)'(p) + (INDEX_W + 1)'(position_need[p]);
    end
  end

  assign need = position_need[head[INDEX_W-1:0]];
  assign next_index = position_next[head[INDEX_W-1:0]];
  assign token_head = {head[PTR_W-1] ^ next_index[INDEX_W], next_index[INDEX_W-1:0]};
  assign fits = fill >= PTR_W'(need);

  // Read the bytes at the position
  always_comb begin
    logic [2*WINDOW_BYTES*8-1:0] doubled;
    doubled = {window, window};
    view = (VIEW_BYTES * 8)'(doubled >> {head[INDEX_W-1:0], 3'b000});
  end

  assign token = window_bytes[head[INDEX_W-1:0]];
  assign token_literal = token[7:4];
  assign token_match = token[3:0];
  assign lit_sum = 16'(lit_left) + 16'(token);

  // Size the next piece of a long literal run
  // A piece waits until all of it is in the window, so its size never depends on the fill level.
  assign lit_piece = (lit_big || (lit_left >= 15'd16)) ? 5'd16 : lit_left[4:0];
  assign run_last = !lit_big && (lit_left[14:5] == '0) && (lit_left[4:0] == lit_piece);

  // Take the offset with the last literal piece
  // It saves the offset cycle of every long literal run when both are already in the window.
  assign run_offset = run_last && (fill >= PTR_W'(lit_piece) + PTR_W'(2));
  assign run_step = 6'(lit_piece) + (run_offset ? 6'd2 : 6'd0);
  assign run_head = head + PTR_W'(run_step);

  // Decode the first literal-length byte with its token
  // A byte of 255 means more length bytes, which still go one a cycle.
  assign length_in_token = (token_literal == 4'd15) && (fill >= PTR_W'(2)) && (view[1] != 8'd255);

  // Work out the next step of the position stage
  always_comb begin
    want = 1'b0;
    emit = 1'b0;
    next_state = state;
    emit_offset = 1'b0;
    emit_guess = 1'b0;
    emit_extra = 1'b0;
    emit_truncated = 1'b0;
    emit_end = 1'b0;
    emit_abort = 1'b0;

    case (state)
      ST_START: begin
        want = ((fill != '0) || last_loaded) && !set_busy[parse_set];
        next_state = ST_TOKEN;
      end

      ST_TOKEN: begin
        if (fill == '0) begin
          want = last_loaded;
          next_state = ST_FINISH;
        end else if (token_literal == 4'd15) begin
          want = 1'b1;
          next_state = length_in_token ? ST_LITS : ST_LIT_EXTRA;
        end else if (fits) begin
          want = 1'b1;
          emit = 1'b1;
          emit_offset = 1'b1;
          emit_guess = token_match == 4'd15;
        end else if (last_loaded) begin
          want = 1'b1;
          emit = 1'b1;
          if ((fill <= PTR_W'(token_literal)) || (fill == PTR_W'(token_literal) + PTR_W'(2))) begin
            emit_truncated = 1'b1;
            next_state = ST_DISCARD;
          end else if (fill == PTR_W'(token_literal) + PTR_W'(1)) begin
            next_state = ST_FINISH;
          end else begin
            emit_offset = 1'b1;
            next_state = ST_MATCH_EXTRA;
          end
        end
      end

      ST_LIT_EXTRA: begin
        if (fill == '0) begin
          want = last_loaded;
          emit = 1'b1;
          emit_truncated = 1'b1;
          next_state = ST_DISCARD;
        end else begin
          want = 1'b1;
          if (token != 8'd255) begin
            next_state = ST_LITS;
          end
        end
      end

      ST_LITS: begin
        want = (fill >= PTR_W'(lit_piece)) || last_loaded;
        emit = 1'b1;
        if (fill < PTR_W'(lit_piece)) begin
          emit_truncated = 1'b1;
          next_state = ST_DISCARD;
        end else if (run_offset) begin
          emit_offset = 1'b1;
          next_state = (match_nibble == 4'd15) ? ST_MATCH_EXTRA : ST_TOKEN;
        end else if (run_last) begin
          next_state = ST_OFFSET;
        end
      end

      ST_OFFSET: begin
        if (fill >= PTR_W'(2)) begin
          want = 1'b1;
          emit = 1'b1;
          emit_offset = 1'b1;
          next_state = (match_nibble == 4'd15) ? ST_MATCH_EXTRA : ST_TOKEN;
        end else if (fill == '0) begin
          want = last_loaded;
          next_state = ST_FINISH;
        end else begin
          want = last_loaded;
          emit = 1'b1;
          emit_truncated = 1'b1;
          next_state = ST_DISCARD;
        end
      end

      ST_MATCH_EXTRA: begin
        want = (fill != '0) || last_loaded;
        emit = 1'b1;
        if (fill == '0) begin
          emit_truncated = 1'b1;
          next_state = ST_DISCARD;
        end else begin
          emit_extra = 1'b1;
          if (token != 8'd255) begin
            next_state = ST_TOKEN;
          end
        end
      end

      ST_DISCARD: begin
        want = last_loaded;
        next_state = ST_FINISH;
      end

      ST_FINISH: begin
        want = drained;
        emit = 1'b1;
        emit_end = abort_code == ERR_NONE;
        emit_abort = abort_code != ERR_NONE;
        next_state = ST_START;
      end

      default: begin
        want = 1'b0;
      end
    endcase
  end

  // Stall on the extract stage, cancel on a redirect or a fault
  // A missed guess redirects the position stage at once. Literal runs past the end and cut
  // input reach it one cycle later as faults from the check stage, which drop the step behind.
  assign drained = !step_valid && !check_valid;
  assign advance = !step_valid || step_moves;
  assign cancel = (fault != ERR_NONE) || redirect;
  assign go = advance && !cancel;
  assign fire = want && go;
  assign start_fire = (state == ST_START) && want && go;
  assign finish_fire = (state == ST_FINISH) && drained && !cancel;

  // Decide how far the position moves
  // Each move has its own condition so that none of them waits on the full step decode.
  assign move_token = go && (state == ST_TOKEN) && (token_literal != 4'd15) && fits;
  assign move_one = go && (fill != '0) && (((state == ST_TOKEN) && (token_literal == 4'd15) && !length_in_token) || (state == ST_LIT_EXTRA) || (state == ST_MATCH_EXTRA));
  assign move_two = go && (state == ST_OFFSET) && (fill >= PTR_W'(2));
  assign move_length = go && (state == ST_TOKEN) && length_in_token;
  assign move_run = go && (state == ST_LITS) && (fill >= PTR_W'(lit_piece));
  assign move_tail = go && last_loaded && ((state == ST_TOKEN) && (fill != '0) && (token_literal != 4'd15) && !fits || (state == ST_LITS) && (fill < PTR_W'(lit_piece)));

  // Keep the fill level in a register beside the pointers
  // It always equals tail - head, and holding it saves a subtraction in front of every check.
  assign loaded_fill = fill + (load ? PTR_W'(in_bytes) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (finish_fire) begin
      fill <= '0;
    end else if ((state == ST_DISCARD) || move_tail) begin
      fill <= load ? PTR_W'(in_bytes) : '0;
    end else if (move_token) begin
      fill <= loaded_fill - PTR_W'(need);
    end else if (move_one) begin
      fill <= loaded_fill - PTR_W'(1);
    end else if (move_two || move_length) begin
      fill <= loaded_fill - PTR_W'(2);
    end else if (move_run) begin
      fill <= loaded_fill - PTR_W'(run_step);
    end else begin
      fill <= loaded_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_START;
      head <= '0;
      tail <= '0;
      last_loaded <= 1'b0;
      parse_set <= 1'b0;
    end else begin
      if (load) begin
        tail <= tail + PTR_W'(in_bytes);
      end
      if (load && in_last) begin
        last_loaded <= 1'b1;
      end

      if (fault != ERR_NONE) begin
        state <= ST_DISCARD;
      end else if (redirect) begin
        state <= ST_MATCH_EXTRA;
      end else if (fire) begin
        state <= next_state;
      end

      if (move_token) begin
        head <= token_head;
      end else if (move_one) begin
        head <= head + PTR_W'(1);
      end else if (move_two || move_length) begin
        head <= head + PTR_W'(2);
      end else if (move_run) begin
        head <= run_head;
      end else if (move_tail || (state == ST_DISCARD)) begin
        head <= tail;
      end

      // Start the next block from an empty window
      if (finish_fire) begin
        head <= '0;
        tail <= '0;
        last_loaded <= 1'b0;
        parse_set <= !parse_set;
      end
    end
  end

  // Count down the literal run
  always_ff @(posedge clk) begin
    if (move_one && (state == ST_TOKEN)) begin
      lit_left <= 15'd15;
      lit_big <= 1'b0;
    end else if (move_length) begin
      lit_left <= 15'd15 + 15'(view[1]);
      lit_big <= 1'b0;
    end else if (move_one && (state == ST_LIT_EXTRA)) begin
      lit_left <= lit_sum[14:0];
      lit_big <= lit_big || lit_sum[15];
    end else if (move_run) begin
      lit_left <= lit_left - 15'(lit_piece);
    end
    if (go && (state == ST_TOKEN)) begin
      match_nibble <= token_match;
    end
  end

  // Track history sets
  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start_fire && (parse_set == 1'(s))) begin
          set_busy[s] <= 1'b1;
        end else if (release_valid && (release_set == 1'(s))) begin
          set_busy[s] <= 1'b0;
        end
      end
    end
  end

  // Prepare the record fields that depend on the state only
  assign record_match = (state == ST_TOKEN) ? token_match : match_nibble;
  assign record_guess = view[5'(token_literal) + 5'd3];
  assign record_length = (record_match == 4'd15) ? 5'd19 : 5'(record_match) + 5'd4;
  always_comb begin
    case (state)
      ST_TOKEN: record_offset = {view[5'(token_literal) + 5'd2], view[5'(token_literal) + 5'd1]};
      ST_LITS: record_offset = {view[lit_piece + 5'd1], view[lit_piece]};
      default: record_offset = {view[1], view[0]};
    endcase
  end

  // Step record
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (fault != ERR_NONE) begin
      step_valid <= 1'b0;
    end else if (advance) begin
      step_valid <= fire && emit;
    end
  end

  // Gate the step record clock
  lzd_clock_gate u_step_gate (.clk(clk), .en(advance), .test_en(test_en), .gclk(step_clock));

  always_ff @(posedge step_clock) begin
    step_literals <= (state == ST_TOKEN) ? 5'(token_literal) : ((state == ST_LITS) ? lit_piece : 5'd0);
    step_data <= (state == ST_TOKEN) ? view[16:1] : view[15:0];
    step_check_run <= (state == ST_TOKEN) || (state == ST_LITS);
    step_run <= (state == ST_TOKEN) ? 15'(token_literal) : lit_left;
    step_run_big <= (state == ST_LITS) && lit_big;
    step_offset <= emit_offset;
    step_offset_value <= record_offset;
    step_guess <= emit_guess;
    step_guess_byte <= record_guess;
    step_match_extra <= record_match == 4'd15;
    step_length <= record_length;
    step_total <= 6'(record_length) + ((state == ST_TOKEN) ? 6'(token_literal) : ((state == ST_LITS) ? 6'(lit_piece) : 6'd0));
    step_byte <= token;
    step_extra <= emit_extra;
    step_truncated <= emit_truncated;
    step_end <= emit_end;
    step_abort <= emit_abort;
    step_code <= abort_code;
    step_set <= parse_set;
  end

  // Check the literal run against the block end
  assign run_over = step_check_run && (step_run_big || (16'(dest) + 16'(step_run) > LIMIT));

  always_comb begin
    step_error = ERR_NONE;
    if (run_over) begin
      step_error = ERR_OVERRUN;
    end else if (step_truncated) begin
      step_error = ERR_TRUNCATED;
    end
  end

  // Move the step into the literal and check registers
  assign lit_free = !lit_valid || lit_ready;
  assign step_moves = step_valid && lit_free && check_free;
  assign guess_miss = step_guess && (step_guess_byte == 8'd255);
  assign redirect = step_moves && guess_miss;

  // Add up destinations and check them in parallel
  assign guess_add = step_guess ? step_guess_byte : 8'd0;
  assign match_dest = dest + 15'(step_literals);
  assign extra_sum = 16'(match_len) + 16'(step_byte);
  assign step_end_dest = 16'(dest) + 16'(step_total) + 16'(guess_add);
  assign extra_end_dest = 16'(dest) + 16'(match_len) + 16'(step_byte);
  assign offset_limit = 16'(dest) + 16'(step_literals);
  assign offset_zero = step_offset_value == 16'd0;
  assign offset_range = step_offset_value > offset_limit;
  assign token_over = step_end_dest > LIMIT;
  assign extra_over = match_big || extra_sum[15] || (extra_end_dest > LIMIT);

  // Select the descriptor fields from the step kind alone
  assign token_push = step_offset && (!step_match_extra || (step_guess && !guess_miss));
  assign extra_push = step_extra && (step_byte != 8'd255);
  assign entry_kind = step_end ? DESC_END : (step_abort ? DESC_ABORT : DESC_MATCH);
  assign entry_error = step_code;
  assign entry_dest = match_dest;
  assign entry_offset = step_extra ? saved_offset : step_offset_value[14:0];
  assign entry_length = step_extra ? extra_sum[14:0] : 15'(step_length) + 15'(guess_add);
  assign entry_push = token_push || extra_push || step_end || step_abort;

  // Move the destination on, ignoring faults because a fault ends the block
  always_comb begin
    next_dest = match_dest;
    next_match_len = match_len;
    next_match_big = match_big;
    if (step_end || step_abort) begin
      next_dest = 15'd0;
    end else if (token_push) begin
      next_dest = step_end_dest[14:0];
    end else if (extra_push) begin
      next_dest = extra_end_dest[14:0];
    end
    if (step_offset && !token_push) begin
      next_match_len = step_guess ? 15'd274 : 15'd19;
      next_match_big = 1'b0;
    end else if (step_extra) begin
      next_match_len = extra_sum[14:0];
      next_match_big = match_big || extra_sum[15];
    end
  end

  // Check offsets and match ends in stream order
  always_comb begin
    entry_fault = ERR_NONE;
    if (step_error != ERR_NONE) begin
      entry_fault = step_error;
    end else if (step_offset && offset_zero) begin
      entry_fault = ERR_OFFSET_ZERO;
    end else if (step_offset && offset_range) begin
      entry_fault = ERR_OFFSET_RANGE;
    end else if ((token_push && token_over) || (extra_push && extra_over)) begin
      entry_fault = ERR_OVERRUN;
    end
  end

  assign entry_load = (step_error != ERR_NONE) || step_offset || extra_push || step_end || step_abort;

  // Gate the destination and match length
  // The gate also opens in reset for dest, so match_len keeps its own load condition.
  assign extract_load = step_moves && (fault == ERR_NONE);
  lzd_clock_gate u_extract_gate (.clk(clk), .en(rst || extract_load), .test_en(test_en), .gclk(extract_clock));

  always_ff @(posedge extract_clock) begin
    if (rst) begin
      dest <= 15'd0;
    end else begin
      dest <= next_dest;
    end
  end

  always_ff @(posedge extract_clock) begin
    if (extract_load) begin
      match_len <= next_match_len;
      match_big <= next_match_big;
    end
  end

  always_ff @(posedge clk) begin
    if (step_moves && step_offset) begin
      saved_offset <= step_offset_value[14:0];
    end
  end

  // Literal write register
  always_ff @(posedge clk) begin
    if (rst) begin
      lit_valid <= 1'b0;
    end else if (step_moves && (step_literals != 5'd0) && !run_over && !step_truncated && (fault == ERR_NONE)) begin
      lit_valid <= 1'b1;
    end else if (lit_ready) begin
      lit_valid <= 1'b0;
    end
  end

  // Gate the literal register clock
  lzd_clock_gate u_lit_gate (.clk(clk), .en(lit_free), .test_en(test_en), .gclk(lit_clock));

  always_ff @(posedge lit_clock) begin
    lit_set <= step_set;
    lit_addr <= dest[13:0];
    lit_count <= step_literals;
    lit_data <= step_data;
  end

  // Check stage
  assign check_free = !check_valid || !check_push || out_free;
  assign fault = check_valid ? check_fault : ERR_NONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else if (fault != ERR_NONE) begin
      check_valid <= 1'b0;
    end else if (check_free) begin
      check_valid <= step_moves && entry_load;
    end
  end

  // Gate the check register clock
  lzd_clock_gate u_check_gate (.clk(clk), .en(check_free), .test_en(test_en), .gclk(check_clock));

  always_ff @(posedge check_clock) begin
    check_push <= entry_push;
    check_kind <= entry_kind;
    check_set <= step_set;
    check_error <= entry_error;
    check_fault <= entry_fault;
    check_dest <= entry_dest;
    check_offset_value <= entry_offset;
    check_length_value <= entry_length;
  end

  // Keep the first fault of the block for its abort descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_code <= ERR_NONE;
    end else if ((fault != ERR_NONE) && (abort_code == ERR_NONE)) begin
      abort_code <= fault;
    end else if (finish_fire) begin
      abort_code <= ERR_NONE;
    end
  end

  // Descriptor output register
  // A descriptor waits while the literal write of its own sequence is still pending.
  assign out_free = !out_valid || (desc_ready && !out_wait);
  assign out_load = check_valid && check_push && (check_fault == ERR_NONE) && out_free;
  assign desc_valid = out_valid && !out_wait;
  assign desc = out_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_wait <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
        out_wait <= lit_valid && !lit_ready;
      end else begin
        if (desc_valid && desc_ready) begin
          out_valid <= 1'b0;
        end
        if (lit_valid && lit_ready) begin
          out_wait <= 1'b0;
        end
      end
    end
  end

  // Gate the descriptor clock
  lzd_clock_gate u_out_gate (.clk(clk), .en(out_free), .test_en(test_en), .gclk(out_clock));

  always_ff @(posedge out_clock) begin
    out_desc.unused <= '0;
    out_desc.kind <= check_kind;
    out_desc.set <= check_set;
    out_desc.error <= (check_kind == DESC_ABORT) ? check_error : ERR_NONE;
    out_desc.dest <= (check_kind == DESC_ABORT) ? 15'd0 : check_dest;
    out_desc.offset <= (check_kind == DESC_MATCH) ? check_offset_value : 15'd0;
    out_desc.length <= (check_kind == DESC_MATCH) ? check_length_value : 15'd0;
  end

  assign idle = (state == ST_START) && (fill == '0) && !last_loaded && !step_valid && !check_valid && !out_valid && !lit_valid;

endmodule
