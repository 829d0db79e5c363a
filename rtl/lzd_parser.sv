// LZ4 sequence parser

module lzd_parser
  import lzd_pkg::*;
#(
  parameter int WINDOW_SLOTS = 2
) (
  input  logic clk,
  input  logic rst,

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

  localparam int WINDOW_BYTES = 16 * WINDOW_SLOTS;
  localparam int INDEX_W = $clog2(WINDOW_BYTES);
  localparam int PTR_W = INDEX_W + 1;
  localparam int VIEW_BYTES = 18;
  localparam logic [15:0] LIMIT = 16'(BLOCK_BYTES);

  typedef enum logic [2:0] {
    ST_START,
    ST_TOKEN,
    ST_LIT_EXT,
    ST_LITS,
    ST_OFFSET,
    ST_MATCH_EXT,
    ST_DISCARD,
    ST_FINISH
  } state_t;

  // Window and block state
  logic [WINDOW_SLOTS-1:0][127:0] window;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic last_loaded;
  logic load;
  logic [PTR_W-1:0] avail;
  logic [VIEW_BYTES-1:0][7:0] view;

  state_t state;
  logic parse_set;
  logic [14:0] dest;
  logic [14:0] lit_left;
  logic lit_big;
  logic [14:0] match_len;
  logic match_big;
  logic [3:0] match_nibble;
  logic [15:0] offset;
  logic [2:0] abort_code;

  // Step decode
  logic step_want;
  logic step_fire;
  logic advance;
  state_t step_state;
  logic [4:0] step_take;
  logic [2:0] step_error;
  logic step_lit;
  logic step_lit_skip;
  logic [4:0] step_lit_count;
  logic [4:0] step_offset_index;
  logic step_entry;
  logic step_check_offset;
  logic step_check_length;
  logic step_push;
  logic [1:0] step_kind;
  logic [14:0] step_entry_dest;
  logic [14:0] step_entry_length;
  logic step_entry_big;
  logic [14:0] step_dest;
  logic [14:0] step_lit_left;
  logic step_lit_big;
  logic [14:0] step_match_len;
  logic step_match_big;
  logic step_save_offset;

  logic [3:0] token_lit;
  logic [3:0] token_match;
  logic [7:0] first_byte;
  logic [15:0] view_offset;
  logic [4:0] lit_cap;
  logic [4:0] chunk;
  logic run_done;
  logic token_lit_over;
  logic run_over;
  logic [15:0] lit_sum;
  logic [15:0] match_sum;

  // Check stage
  logic check_valid;
  logic check_offset;
  logic check_length;
  logic check_push;
  logic [1:0] check_kind;
  logic check_set;
  logic [2:0] check_error;
  logic [14:0] check_dest;
  logic [15:0] check_offset_value;
  logic [14:0] check_length_value;
  logic check_big;
  logic [2:0] check_fault;
  logic check_free;

  // Descriptor output
  logic out_valid;
  logic out_wait;
  desc_t out_desc;
  logic out_free;
  logic out_load;

  // Load input beats into whole slots
  assign in_ready = !last_loaded && !((tail[PTR_W-1] != head[PTR_W-1]) && (tail[PTR_W-2:4] == head[PTR_W-2:4]));
  assign load = in_valid && in_ready;
  assign avail = tail - head;

  always_ff @(posedge clk) begin
    if (load) begin
      window[tail[PTR_W-2:4]] <= in_data;
    end
  end

  // Rotate the window to the read position
  always_comb begin
    logic [2*WINDOW_BYTES*8-1:0] doubled;
    doubled = {window, window};
    view = (VIEW_BYTES * 8)'(doubled >> {head[INDEX_W-1:0], 3'b000});
  end

  // Decode the byte at the read position
  assign first_byte = view[0];
  assign token_lit = first_byte[7:4];
  assign token_match = first_byte[3:0];
  assign token_lit_over = 16'(dest) + 16'(token_lit) > LIMIT;
  assign lit_sum = 16'(lit_left) + 16'(first_byte);
  assign match_sum = 16'(match_len) + 16'(first_byte);

  // Size the next piece of a long literal run
  assign lit_cap = (lit_big || (lit_left >= 15'd16)) ? 5'd16 : lit_left[4:0];
  assign chunk = (avail < PTR_W'(lit_cap)) ? 5'(avail) : lit_cap;
  assign run_done = !lit_big && (lit_left == 15'(chunk));
  assign run_over = lit_big || (16'(dest) + 16'(lit_left) > LIMIT);

  // Pick the offset bytes
  assign view_offset = {view[step_offset_index + 5'd1], view[step_offset_index]};

  // Work out one step from the current state
  always_comb begin
    step_want = 1'b0;
    step_state = state;
    step_take = 5'd0;
    step_error = ERR_NONE;
    step_lit = 1'b0;
    step_lit_skip = 1'b0;
    step_lit_count = 5'd0;
    step_offset_index = 5'd0;
    step_entry = 1'b0;
    step_check_offset = 1'b0;
    step_check_length = 1'b0;
    step_push = 1'b0;
    step_kind = DESC_MATCH;
    step_entry_dest = dest;
    step_entry_length = 15'd0;
    step_entry_big = 1'b0;
    step_dest = dest;
    step_lit_left = lit_left;
    step_lit_big = lit_big;
    step_match_len = match_len;
    step_match_big = match_big;
    step_save_offset = 1'b0;

    case (state)
      ST_START: begin
        step_want = (avail != '0) || last_loaded;
        step_state = ST_TOKEN;
        step_dest = 15'd0;
      end

      ST_TOKEN: begin
        if (avail == '0) begin
          step_want = last_loaded;
          step_state = ST_FINISH;
        end else if (token_lit == 4'd15) begin
          step_want = 1'b1;
          step_take = 5'd1;
          step_state = ST_LIT_EXT;
          step_lit_left = 15'd15;
          step_lit_big = 1'b0;
        end else if (token_lit_over) begin
          step_want = 1'b1;
          step_error = ERR_OVERRUN;
          step_state = ST_DISCARD;
        end else if (avail <= PTR_W'(token_lit)) begin
          step_want = last_loaded;
          step_error = ERR_TRUNCATED;
          step_state = ST_DISCARD;
        end else begin
          step_want = 1'b1;
          step_lit = token_lit != 4'd0;
          step_lit_skip = 1'b1;
          step_lit_count = 5'(token_lit);
          step_offset_index = 5'(token_lit) + 5'd1;
          step_entry_dest = dest + 15'(token_lit);
          if (avail >= PTR_W'(token_lit) + PTR_W'(3)) begin
            step_take = 5'(token_lit) + 5'd3;
            step_entry = 1'b1;
            step_check_offset = 1'b1;
            if (token_match == 4'd15) begin
              step_state = ST_MATCH_EXT;
              step_dest = step_entry_dest;
              step_match_len = 15'd19;
              step_match_big = 1'b0;
              step_save_offset = 1'b1;
            end else begin
              step_state = ST_TOKEN;
              step_check_length = 1'b1;
              step_push = 1'b1;
              step_entry_length = 15'(token_match) + 15'd4;
              step_dest = step_entry_dest + step_entry_length;
            end
          end else if (last_loaded && (avail == PTR_W'(token_lit) + PTR_W'(2))) begin
            step_lit = 1'b0;
            step_error = ERR_TRUNCATED;
            step_state = ST_DISCARD;
          end else begin
            step_take = 5'(token_lit) + 5'd1;
            step_state = ST_OFFSET;
            step_dest = step_entry_dest;
          end
        end
      end

      ST_LIT_EXT: begin
        if (avail == '0) begin
          step_want = last_loaded;
          step_error = ERR_TRUNCATED;
          step_state = ST_DISCARD;
        end else begin
          step_want = 1'b1;
          step_take = 5'd1;
          step_lit_left = lit_sum[14:0];
          step_lit_big = lit_big || lit_sum[15];
          if (first_byte != 8'd255) begin
            step_state = ST_LITS;
          end
        end
      end

      ST_LITS: begin
        if (run_over) begin
          step_want = 1'b1;
          step_error = ERR_OVERRUN;
          step_state = ST_DISCARD;
        end else if (avail == '0) begin
          step_want = last_loaded;
          step_error = ERR_TRUNCATED;
          step_state = ST_DISCARD;
        end else begin
          step_want = 1'b1;
          step_lit = 1'b1;
          step_lit_count = chunk;
          step_offset_index = chunk;
          step_entry_dest = dest + 15'(chunk);
          step_dest = step_entry_dest;
          step_lit_left = lit_left - 15'(chunk);
          step_take = chunk;
          if (run_done) begin
            step_state = ST_OFFSET;
            if (avail >= PTR_W'(chunk) + PTR_W'(2)) begin
              step_take = chunk + 5'd2;
              step_entry = 1'b1;
              step_check_offset = 1'b1;
              if (match_nibble == 4'd15) begin
                step_state = ST_MATCH_EXT;
                step_match_len = 15'd19;
                step_match_big = 1'b0;
                step_save_offset = 1'b1;
              end else begin
                step_state = ST_TOKEN;
                step_check_length = 1'b1;
                step_push = 1'b1;
                step_entry_length = 15'(match_nibble) + 15'd4;
                step_dest = step_entry_dest + step_entry_length;
              end
            end
          end
        end
      end

      ST_OFFSET: begin
        if (avail >= PTR_W'(2)) begin
          step_want = 1'b1;
          step_take = 5'd2;
          step_entry = 1'b1;
          step_check_offset = 1'b1;
          if (match_nibble == 4'd15) begin
            step_state = ST_MATCH_EXT;
            step_match_len = 15'd19;
            step_match_big = 1'b0;
            step_save_offset = 1'b1;
          end else begin
            step_state = ST_TOKEN;
            step_check_length = 1'b1;
            step_push = 1'b1;
            step_entry_length = 15'(match_nibble) + 15'd4;
            step_dest = dest + step_entry_length;
          end
        end else if (avail == '0) begin
          step_want = last_loaded;
          step_state = ST_FINISH;
        end else begin
          step_want = last_loaded;
          step_error = ERR_TRUNCATED;
          step_state = ST_DISCARD;
        end
      end

      ST_MATCH_EXT: begin
        if (avail == '0) begin
          step_want = last_loaded;
          step_error = ERR_TRUNCATED;
          step_state = ST_DISCARD;
        end else begin
          step_want = 1'b1;
          step_take = 5'd1;
          step_match_len = match_sum[14:0];
          step_match_big = match_big || match_sum[15];
          if (first_byte != 8'd255) begin
            step_state = ST_TOKEN;
            step_entry = 1'b1;
            step_check_length = 1'b1;
            step_push = 1'b1;
            step_entry_length = step_match_len;
            step_entry_big = step_match_big;
            step_dest = dest + step_match_len;
          end
        end
      end

      ST_DISCARD: begin
        step_want = last_loaded;
        step_state = ST_FINISH;
      end

      ST_FINISH: begin
        step_want = 1'b1;
        step_state = ST_START;
        step_entry = 1'b1;
        step_push = 1'b1;
        step_kind = (abort_code != ERR_NONE) ? DESC_ABORT : DESC_END;
      end

      default: begin
        step_want = 1'b0;
      end
    endcase

    if (state == ST_START) begin
      step_want = step_want && !set_busy[parse_set];
    end
  end

  // Stall on a full literal or check stage
  assign check_free = !check_valid || !check_push || out_free;
  assign advance = (!lit_valid || lit_ready) && check_free;
  assign step_fire = step_want && advance && (check_fault == ERR_NONE);

  // Advance the block state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_START;
      head <= '0;
      tail <= '0;
      last_loaded <= 1'b0;
      abort_code <= ERR_NONE;
      parse_set <= 1'b0;
    end else begin
      if (load) begin
        tail <= tail + PTR_W'(in_bytes);
      end
      if (load && in_last) begin
        last_loaded <= 1'b1;
      end

      if (check_fault != ERR_NONE) begin
        state <= ST_DISCARD;
        abort_code <= check_fault;
      end else if (step_fire) begin
        state <= step_state;
        head <= head + PTR_W'(step_take);
        if (step_error != ERR_NONE) begin
          abort_code <= step_error;
        end
        if (state == ST_FINISH) begin
          head <= '0;
          tail <= '0;
          last_loaded <= 1'b0;
          abort_code <= ERR_NONE;
          parse_set <= !parse_set;
        end
      end

      // Drop everything loaded while the block is discarded
      if (state == ST_DISCARD) begin
        head <= tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_fire) begin
      dest <= step_dest;
      lit_left <= step_lit_left;
      lit_big <= step_lit_big;
      match_len <= step_match_len;
      match_big <= step_match_big;
    end
    if (step_fire && (state == ST_TOKEN)) begin
      match_nibble <= token_match;
    end
    if (step_fire && step_save_offset) begin
      offset <= view_offset;
    end
  end

  // Track history sets
  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (step_fire && (state == ST_START) && (parse_set == 1'(s))) begin
          set_busy[s] <= 1'b1;
        end else if (release_valid && (release_set == 1'(s))) begin
          set_busy[s] <= 1'b0;
        end
      end
    end
  end

  // Literal write register
  always_ff @(posedge clk) begin
    if (rst) begin
      lit_valid <= 1'b0;
    end else if (step_fire && step_lit) begin
      lit_valid <= 1'b1;
    end else if (lit_ready) begin
      lit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_fire && step_lit) begin
      lit_set <= parse_set;
      lit_addr <= dest[13:0];
      lit_count <= step_lit_count;
      lit_data <= step_lit_skip ? view[16:1] : view[15:0];
    end
  end

  // Check stage
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else if (step_fire && step_entry) begin
      check_valid <= 1'b1;
    end else if (check_free || (check_fault != ERR_NONE)) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_fire && step_entry) begin
      check_offset <= step_check_offset;
      check_length <= step_check_length;
      check_push <= step_push;
      check_kind <= step_kind;
      check_set <= parse_set;
      check_error <= abort_code;
      check_dest <= step_entry_dest;
      check_offset_value <= step_check_offset ? view_offset : offset;
      check_length_value <= step_entry_length;
      check_big <= step_entry_big;
    end
  end

  // Check offsets and match ends
  always_comb begin
    check_fault = ERR_NONE;
    if (check_valid && check_offset && (check_offset_value == 16'd0)) begin
      check_fault = ERR_OFFSET_ZERO;
    end else if (check_valid && check_offset && (check_offset_value > 16'(check_dest))) begin
      check_fault = ERR_OFFSET_RANGE;
    end else if (check_valid && check_length && (check_big || (16'(check_dest) + 16'(check_length_value) > LIMIT))) begin
      check_fault = ERR_OVERRUN;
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

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_desc.unused <= '0;
      out_desc.kind <= check_kind;
      out_desc.set <= check_set;
      out_desc.error <= (check_kind == DESC_ABORT) ? check_error : ERR_NONE;
      out_desc.dest <= (check_kind == DESC_ABORT) ? 15'd0 : check_dest;
      out_desc.offset <= (check_kind == DESC_MATCH) ? check_offset_value[14:0] : 15'd0;
      out_desc.length <= check_length_value;
    end
  end

  assign idle = (state == ST_START) && (avail == '0) && !last_loaded && !lit_valid && !check_valid && !out_valid;

endmodule
