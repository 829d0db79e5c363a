// Front end unit testbench

module front_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lzd_pkg::*;

  localparam int MAX_BLOCKS = 512;
  localparam int MAX_BYTES = 1 << 21;
  localparam int LIMIT = BLOCK_BYTES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b0;

  always #0.5 clk = !clk;

  // Device under test
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic [4:0] in_bytes;
  logic in_last;

  logic lit_valid;
  logic lit_ready;
  logic lit_set;
  logic [13:0] lit_addr;
  logic [127:0] lit_data;
  logic [4:0] lit_count;

  logic desc_valid;
  logic desc_ready;
  desc_t desc;

  logic [1:0] set_busy;
  logic release_valid;
  logic release_set;

  logic out_valid;
  logic out_ready;
  logic [63:0] out_desc;

  logic in_buf_idle;
  logic parser_idle;
  logic fifo_idle;

  logic [1:0] in_buf_fail;
  logic [1:0][7:0] in_buf_fail_addr;
  logic [1:0] fifo_fail;
  logic [1:0][7:0] fifo_fail_addr;

  lzd_in_buf u_in_buf (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .hold(hold),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .idle(in_buf_idle),
    .bist_mode(1'b0),
    .bist_clear(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_fail(in_buf_fail),
    .bist_fail_addr(in_buf_fail_addr)
  );

  lzd_parser u_parser (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .lit_valid(lit_valid),
    .lit_ready(lit_ready),
    .lit_set(lit_set),
    .lit_addr(lit_addr),
    .lit_data(lit_data),
    .lit_count(lit_count),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .set_busy(set_busy),
    .release_valid(release_valid),
    .release_set(release_set),
    .idle(parser_idle)
  );

  lzd_desc_fifo u_desc_fifo (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_desc(out_desc),
    .idle(fifo_idle),
    .bist_mode(1'b0),
    .bist_clear(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_fail(fifo_fail),
    .bist_fail_addr(fifo_fail_addr)
  );

  // Blocks and their reference decode
  typedef struct {
    int dest;
    int offset;
    int length;
    int literals_before;
  } match_t;

  logic [7:0] stream [MAX_BYTES];
  int block_start [MAX_BLOCKS];
  int block_size [MAX_BLOCKS];
  string block_name [MAX_BLOCKS];
  int block_count = 0;
  int stream_used = 0;

  int expect_error [MAX_BLOCKS];
  int expect_length [MAX_BLOCKS];
  int expect_literals [MAX_BLOCKS];
  int expect_sequences [MAX_BLOCKS];
  match_t expect_matches [MAX_BLOCKS][$];
  logic [7:0] expect_image [MAX_BLOCKS][int];

  int errors = 0;
  int block_failed [MAX_BLOCKS];

  // Stimulus knobs
  int gap_percent = 20;
  int lit_stall_percent = 20;
  int pop_stall_percent = 20;
  int release_delay_max = 40;
  int empty_last_percent = 50;

  task automatic fail(input int block, input string text);
    errors++;
    if (block >= 0 && block < MAX_BLOCKS) begin
      block_failed[block]++;
    end
    if (errors <= 20) begin
      $display("BENCH FAIL block %0d: %s", block, text);
    end
  endtask

  // Decode one block the slow way
  function automatic void reference(input int block);
    int base;
    int size;
    int position;
    int dest;
    int literals;
    int length;
    int offset;
    int value;
    int token;
    int error;
    int copied;
    match_t entry;

    base = block_start[block];
    size = block_size[block];
    position = 0;
    dest = 0;
    error = 0;
    copied = 0;
    expect_matches[block].delete();
    expect_image[block].delete();
    expect_sequences[block] = 0;

    while (error == 0 && position < size) begin
      token = int'(stream[base + position]);
      position++;

      literals = token >> 4;
      if (literals == 15) begin
        do begin
          if (position >= size) begin
            error = 4;
            break;
          end
          value = int'(stream[base + position]);
          position++;
          literals += value;
        end while (value == 255);
      end
      if (error != 0) break;
      if (dest + literals > LIMIT) begin
        error = 3;
        break;
      end

      // keep whatever literal bytes exist, also for a truncated run
      for (int i = 0; i < literals && position + i < size; i++) begin
        expect_image[block][dest + i] = stream[base + position + i];
      end
      if (position + literals > size) begin
        error = 4;
        break;
      end
      position += literals;
      dest += literals;
      copied += literals;
      if (position == size) begin
        expect_sequences[block]++;
        break;
      end

      if (position + 2 > size) begin
        error = 4;
        break;
      end
      offset = int'(stream[base + position]) | (int'(stream[base + position + 1]) << 8);
      position += 2;
      if (offset == 0) begin
        error = 1;
        break;
      end
      if (offset > dest) begin
        error = 2;
        break;
      end

      length = token & 15;
      if (length == 15) begin
        do begin
          if (position >= size) begin
            error = 4;
            break;
          end
          value = int'(stream[base + position]);
          position++;
          length += value;
        end while (value == 255);
      end
      if (error != 0) break;
      length += 4;
      if (dest + length > LIMIT) begin
        error = 3;
        break;
      end
      entry.dest = dest;
      entry.offset = offset;
      entry.length = length;
      entry.literals_before = copied;
      expect_matches[block].push_back(entry);
      expect_sequences[block]++;
      dest += length;
    end

    expect_error[block] = error;
    expect_length[block] = (error == 0) ? dest : 0;
    expect_literals[block] = copied;
  endfunction

  // Block builders
  function automatic void put(input int value);
    stream[stream_used] = value[7:0];
    stream_used++;
  endfunction

  function automatic void put_length(input int extra);
    int rest;
    rest = extra;
    while (rest >= 255) begin
      put(255);
      rest -= 255;
    end
    put(rest);
  endfunction

  function automatic void put_sequence(input int literals, input int offset, input int length, input int last_nibble);
    int literal_nibble;
    int match_nibble;
    literal_nibble = (literals >= 15) ? 15 : literals;
    match_nibble = (offset == 0 && length == 0) ? last_nibble : ((length - 4 >= 15) ? 15 : length - 4);
    put((literal_nibble << 4) | match_nibble);
    if (literals >= 15) put_length(literals - 15);
    for (int i = 0; i < literals; i++) put($urandom_range(0, 255));
    if (offset == 0 && length == 0) return;
    put(offset & 255);
    put(offset >> 8);
    if (length - 4 >= 15) put_length(length - 19);
  endfunction

  function automatic void open_block(input string name);
    block_start[block_count] = stream_used;
    block_name[block_count] = name;
  endfunction

  function automatic void close_block();
    block_size[block_count] = stream_used - block_start[block_count];
    reference(block_count);
    block_count++;
  endfunction

  function automatic void add_bytes(input string name, input int bytes[$]);
    open_block(name);
    foreach (bytes[i]) put(bytes[i]);
    close_block();
  endfunction

  // Pick a literal run length
  function automatic int pick_literals(input int style);
    int roll;
    roll = $urandom_range(0, 99);
    if (style == 0) begin
      if (roll < 55) return $urandom_range(0, 3);
      if (roll < 90) return $urandom_range(4, 14);
      if (roll < 97) return $urandom_range(15, 60);
      return $urandom_range(61, 700);
    end
    if (roll < 30) return $urandom_range(0, 14);
    if (roll < 70) return $urandom_range(15, 300);
    return $urandom_range(300, 3000);
  endfunction

  // Pick a match length
  function automatic int pick_match(input int style);
    int roll;
    roll = $urandom_range(0, 99);
    if (style == 0) begin
      if (roll < 80) return $urandom_range(4, 18);
      if (roll < 97) return $urandom_range(19, 80);
      return $urandom_range(81, 1200);
    end
    return $urandom_range(4, 600);
  endfunction

  // Build a well-formed random block
  function automatic void add_random(input string name, input int target, input int style, input logic end_on_match);
    int dest;
    int literals;
    int length;
    int offset;
    open_block(name);
    dest = 0;
    forever begin
      literals = pick_literals(style);
      if (dest == 0 && literals == 0) literals = 1;
      if (dest + literals >= target) begin
        put_sequence(target - dest, 0, 0, $urandom_range(0, 15));
        break;
      end
      length = pick_match(style);
      if (dest + literals + length > target) begin
        length = target - dest - literals;
        if (length < 4 || !end_on_match) begin
          put_sequence(target - dest, 0, 0, $urandom_range(0, 15));
          break;
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        offset = $urandom_range(1, (dest + literals < 40) ? dest + literals : 40);
      end else begin
        offset = $urandom_range(1, (dest + literals < 65535) ? dest + literals : 65535);
      end
      put_sequence(literals, offset, length, 0);
      dest += literals + length;
      if (dest == target) break;
    end
    close_block();
  endfunction

  // Cut a random block short or spoil one offset
  function automatic void add_damaged(input string name, input int style);
    int first;
    int size;
    int cut;
    int position;
    add_random(name, $urandom_range(1, 3000), style, 1'b1);
    block_count--;
    first = block_start[block_count];
    size = block_size[block_count];
    if ($urandom_range(0, 1) == 0) begin
      cut = $urandom_range(0, size - 1);
      stream_used = first + cut;
    end else begin
      position = $urandom_range(0, size - 1);
      stream[first + position] = $urandom_range(0, 255);
    end
    close_block();
  endfunction

  // Load blocks from a memh corpus
  logic [7:0] file_bytes [MAX_BYTES];
  logic [31:0] file_index [2 * MAX_BLOCKS];

  function automatic void add_corpus(input string directory, input string label);
    int position;
    int count;
    for (int i = 0; i < 2 * MAX_BLOCKS; i++) file_index[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "/blocks.memh"}, file_bytes);
    $readmemh({directory, "/index.memh"}, file_index);
    position = 0;
    count = 0;
    while (count < MAX_BLOCKS && file_index[2 * count] != 32'hFFFF_FFFF) begin
      open_block($sformatf("%s %0d", label, count));
      for (int i = 0; i < int'(file_index[2 * count]); i++) put(int'(file_bytes[position + i]));
      position += int'(file_index[2 * count]);
      close_block();
      if (expect_error[block_count - 1] != 0 || expect_length[block_count - 1] != int'(file_index[2 * count + 1])) begin
        $display("BENCH FAIL %s block %0d: reference decode disagrees with the index", label, count);
        errors++;
      end
      count++;
    end
    $display("loaded %0d blocks from %s", count, directory);
    if (count == 0) begin
      $display("BENCH FAIL no blocks in %s", directory);
      errors++;
    end
  endfunction

  // Hand-made edge cases
  function automatic void add_edge_cases();
    int bytes[$];

    open_block("empty");
    close_block();
    add_bytes("token only", {'h00});
    add_bytes("token only, match nibble ignored", {'h0F});
    add_bytes("one literal", {'h10, 'h41});
    add_bytes("offset zero", {'h10, 'h41, 'h00, 'h00});
    add_bytes("offset past destination", {'h10, 'h41, 'h02, 'h00});
    add_bytes("offset one byte", {'h10, 'h41, 'h01});
    add_bytes("cut in literals", {'h50, 'h41, 'h42});
    add_bytes("cut in literal length", {'hF0});
    add_bytes("cut after 255", {'hF0, 'hFF});
    add_bytes("cut after literal length", {'hF0, 'h00});
    add_bytes("cut in match length", {'h1F, 'h41, 'h01, 'h00});
    add_bytes("cut after match 255", {'h1F, 'h41, 'h01, 'h00, 'hFF});
    add_bytes("end after match", {'h1F, 'h41, 'h01, 'h00, 'h05});
    add_bytes("offset zero then cut", {'h1F, 'h41, 'h00, 'h00});
    add_bytes("range before cut match length", {'h2F, 'h41, 'h42, 'h03, 'h00, 'hFF});

    // literal run past the end, input cut inside it
    bytes = {'hF0};
    for (int i = 0; i < 64; i++) bytes.push_back('hFF);
    bytes.push_back(50);
    for (int i = 0; i < 40; i++) bytes.push_back(i);
    add_bytes("literal overrun", bytes);

    // match past the end
    bytes = {'h1F, 'h41, 'h01, 'h00};
    for (int i = 0; i < 64; i++) bytes.push_back('hFF);
    bytes.push_back(45);
    add_bytes("match overrun", bytes);

    // exactly full, then one byte over
    open_block("full block");
    put('h1F);
    put('h41);
    put(1);
    put(0);
    put_length(16383 - 19);
    close_block();

    open_block("one byte over");
    put('h1F);
    put('h41);
    put(1);
    put(0);
    put_length(16384 - 19);
    close_block();

    open_block("literals past end");
    put('h1F);
    put('h41);
    put(1);
    put(0);
    put_length(16380 - 19);
    put('h50);
    for (int i = 0; i < 5; i++) put(i);
    close_block();

    open_block("long run then offset zero");
    put('hF0);
    put(10);
    for (int i = 0; i < 25; i++) put(i);
    put(0);
    put(0);
    close_block();

    open_block("long run then range");
    put('hF0);
    put(10);
    for (int i = 0; i < 25; i++) put(i);
    put(26);
    put(0);
    close_block();

    // exact limit on the token, guessed and literal-only paths, then one byte over
    open_block("token match ends at the limit");
    put_sequence(16370, 1, 5, 0);
    put_sequence(0, 1, 9, 0);
    close_block();

    open_block("guessed match ends at the limit");
    put_sequence(16360, 1, 5, 0);
    put_sequence(0, 1, 19, 0);
    close_block();

    open_block("literals end at the limit");
    put_sequence(16370, 1, 10, 0);
    put_sequence(4, 0, 0, 7);
    close_block();

    open_block("token match one byte over");
    put_sequence(16370, 1, 5, 0);
    put_sequence(0, 1, 10, 0);
    close_block();

    open_block("guessed match one byte over");
    put_sequence(16360, 1, 5, 0);
    put_sequence(0, 1, 20, 0);
    close_block();

    open_block("error then garbage");
    put('h10);
    put('h41);
    put(0);
    put(0);
    for (int i = 0; i < 300; i++) put($urandom_range(0, 255));
    close_block();

    open_block("all literals");
    put('hF0);
    put_length(16384 - 15);
    for (int i = 0; i < 16384; i++) put($urandom_range(0, 255));
    close_block();
  endfunction

  // Drive the input stream
  logic driving_done = 1'b0;
  int measure_block = -1;
  longint block_first_cycle [MAX_BLOCKS];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic send_block(input int block);
    int size;
    int beats;
    int extra;
    int count;
    int position;
    size = block_size[block];
    beats = (size + 15) / 16;
    extra = int'((size == 0) || ((size % 16 == 0) && ($urandom_range(0, 99) < empty_last_percent)));
    beats += extra;
    position = 0;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      while ($urandom_range(0, 99) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      count = (size - position > 16) ? 16 : size - position;
      for (int i = 0; i < 16; i++) begin
        s_axis_tdata[8 * i +: 8] = (i < count) ? stream[block_start[block] + position + i] : 8'($urandom_range(0, 255));
        s_axis_tkeep[i] = i < count;
      end
      s_axis_tlast = beat == beats - 1;
      s_axis_tvalid = 1'b1;
      while (!s_axis_tready) @(negedge clk);
      @(posedge clk);
      if (beat == 0) block_first_cycle[block] = cycle;
      position += count;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // Random back-pressure, with long output stalls that fill the FIFO
  int stall_left = 0;
  logic [63:0] pushed [$];

  always @(posedge clk) begin
    lit_ready <= $urandom_range(0, 99) >= lit_stall_percent;
    if (stall_left != 0 && pop_stall_percent != 0) begin
      stall_left <= stall_left - 1;
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(0, 99) >= pop_stall_percent;
      if (pop_stall_percent != 0 && $urandom_range(0, 1999) == 0) begin
        stall_left <= $urandom_range(300, 600);
      end
    end
  end

  // Stall the output long enough to fill the descriptor FIFO once, in the first random block
  int long_stall_block = -1;
  bit long_stall_done = 1'b0;

  always @(posedge clk) begin
    if (!long_stall_done && desc_block == long_stall_block && match_index[long_stall_block] > 0) begin
      long_stall_done <= 1'b1;
      stall_left <= 2000;
    end
  end

  // Hold the stream now and then
  int hold_percent = 0;
  always @(posedge clk) begin
    if (hold) begin
      hold <= $urandom_range(0, 9) != 0;
    end else begin
      hold <= $urandom_range(0, 999) < hold_percent;
    end
  end

  // Track blocks on the literal and descriptor ports
  int desc_block = 0;
  int match_index [MAX_BLOCKS];
  int literals_written [MAX_BLOCKS];
  bit written [MAX_BLOCKS][int];
  int matches_seen = 0;
  longint block_end_cycle [MAX_BLOCKS];
  int blocks_done = 0;

  function automatic int block_of_set(input logic set);
    return (1'(desc_block) == set) ? desc_block : desc_block + 1;
  endfunction

  always @(posedge clk) begin
    if (!rst && lit_valid && lit_ready) begin
      int block;
      block = block_of_set(lit_set);
      if (lit_count == 0 || lit_count > 16) begin
        fail(block, $sformatf("literal count %0d", lit_count));
      end else if (int'(lit_addr) + int'(lit_count) > LIMIT) begin
        fail(block, $sformatf("literal write %0d+%0d past the end", lit_addr, lit_count));
      end else begin
        for (int i = 0; i < int'(lit_count); i++) begin
          int position;
          position = int'(lit_addr) + i;
          if (written[block].exists(position)) begin
            fail(block, $sformatf("byte %0d written twice", position));
          end
          written[block][position] = 1'b1;
          if (!expect_image[block].exists(position)) begin
            fail(block, $sformatf("literal at %0d is not a literal", position));
          end else if (expect_image[block][position] != lit_data[8 * i +: 8]) begin
            fail(block, $sformatf("literal at %0d is %02x, expected %02x", position, lit_data[8 * i +: 8], expect_image[block][position]));
          end
        end
        literals_written[block] += int'(lit_count);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && desc_valid && desc_ready) begin
      int block;
      match_t entry;
      block = desc_block;
      pushed.push_back(desc);
      if (desc.set != 1'(block)) begin
        fail(block, $sformatf("descriptor set %0d", desc.set));
      end
      if (desc.kind == DESC_MATCH) begin
        matches_seen++;
        if (match_index[block] >= expect_matches[block].size()) begin
          fail(block, $sformatf("extra match dest %0d offset %0d length %0d", desc.dest, desc.offset, desc.length));
        end else begin
          entry = expect_matches[block][match_index[block]];
          if (int'(desc.dest) != entry.dest || int'(desc.offset) != entry.offset || int'(desc.length) != entry.length) begin
            fail(block, $sformatf("match %0d is %0d/%0d/%0d, expected %0d/%0d/%0d", match_index[block], desc.dest, desc.offset, desc.length, entry.dest, entry.offset, entry.length));
          end
          if (literals_written[block] < entry.literals_before) begin
            fail(block, $sformatf("match %0d pushed before its literals", match_index[block]));
          end
        end
        match_index[block]++;
      end else begin
        if (desc.kind == DESC_END) begin
          if (expect_error[block] != 0) begin
            fail(block, $sformatf("END %0d, expected error %0d", desc.dest, expect_error[block]));
          end else if (int'(desc.dest) != expect_length[block]) begin
            fail(block, $sformatf("END %0d, expected %0d", desc.dest, expect_length[block]));
          end
          if (literals_written[block] != expect_literals[block]) begin
            fail(block, $sformatf("%0d literals written, expected %0d", literals_written[block], expect_literals[block]));
          end
        end else if (desc.kind == DESC_ABORT) begin
          if (int'(desc.error) != expect_error[block]) begin
            fail(block, $sformatf("ABORT %0d, expected %0d", desc.error, expect_error[block]));
          end
        end else begin
          fail(block, $sformatf("descriptor kind %0d", desc.kind));
        end
        if (match_index[block] != expect_matches[block].size()) begin
          fail(block, $sformatf("%0d sequences pushed, expected %0d", match_index[block], expect_matches[block].size()));
        end
        block_end_cycle[block] = cycle;
        desc_block++;
      end
    end
  end

  // Drain model: check the FIFO order and release sets
  int release_wait [$];
  logic release_pending [$];

  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (!rst && out_valid && out_ready) begin
      desc_t popped;
      popped = out_desc;
      if (pushed.size() == 0) begin
        fail(-1, "FIFO popped an entry that was never pushed");
      end else begin
        if (pushed[0] != out_desc) begin
          fail(-1, $sformatf("FIFO order: %016x, expected %016x", out_desc, pushed[0]));
        end
        void'(pushed.pop_front());
      end
      if (popped.kind != DESC_MATCH) begin
        release_wait.push_back($urandom_range(0, release_delay_max));
        release_pending.push_back(popped.set);
        blocks_done++;
      end
    end
    if (release_wait.size() != 0) begin
      if (release_wait[0] == 0) begin
        release_valid <= 1'b1;
        release_set <= release_pending[0];
        void'(release_wait.pop_front());
        void'(release_pending.pop_front());
      end else begin
        release_wait[0]--;
      end
    end
  end

  // Count the cases the bench must reach
  int fifo_full_cycles = 0;
  int input_full_cycles = 0;
  int literal_wait_cycles = 0;
  int set_wait_cycles = 0;
  int guess_misses = 0;
  int aborts [8];

  always @(posedge clk) begin
    if (!rst) begin
      if (desc_valid && !desc_ready) fifo_full_cycles++;
      if (s_axis_tvalid && !s_axis_tready && !hold) input_full_cycles++;
      if (u_parser.out_valid && u_parser.out_wait) literal_wait_cycles++;
      if ((u_parser.state == 3'd0) && u_parser.want == 1'b0 && (set_busy == 2'b11)) set_wait_cycles++;
      if (u_parser.redirect) guess_misses++;
      if (desc_valid && desc_ready && desc.kind == DESC_ABORT) aborts[desc.error]++;
    end
  end

  // Check that no control output is unknown after reset
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({s_axis_tready, in_valid, in_ready, lit_valid, desc_valid, out_valid, set_busy, in_buf_idle, parser_idle, fifo_idle})) begin
        fail(-1, "unknown control output");
      end
      if (in_valid && $isunknown({in_bytes, in_last})) fail(-1, "unknown input beat size");
      if (lit_valid && $isunknown({lit_set, lit_addr, lit_count})) fail(-1, "unknown literal write address");
      if (desc_valid && $isunknown({desc.kind, desc.set, desc.error, desc.dest, desc.offset, desc.length})) fail(-1, "unknown descriptor");
      if (out_valid && $isunknown(out_desc)) fail(-1, "unknown FIFO output");
    end
  end

  // Check the stream holds off in reset and hold
  always @(posedge clk) begin
    if ((rst || hold) && s_axis_tready) begin
      fail(-1, "s_axis_tready high in reset or hold");
    end
  end

  // Run the blocks
  int first_block;
  int phase_blocks;

  task automatic run_blocks(input int first, input int last, input string label);
    longint start;
    int timeout;
    $display("phase %s: blocks %0d to %0d", label, first, last - 1);
    start = cycle;
    fork
      begin
        for (int b = first; b < last; b++) send_block(b);
      end
    join_none
    timeout = 0;
    while (blocks_done < last && timeout < 4000000) begin
      @(posedge clk);
      timeout++;
    end
    if (blocks_done < last) begin
      fail(-1, $sformatf("phase %s hangs with %0d of %0d blocks done", label, blocks_done, last));
      $display("BENCH FAIL hang");
      $finish;
      return;
    end
    $display("phase %s: done in %0d cycles", label, cycle - start);
  endtask

  initial begin
    int seed;
    int mark;
    int corpus_first;
    int corpus_last;
    int literal_first;
    int literal_last;
    int lz4_first;
    int lz4_last;
    string corpus_dir;
    string lz4_dir;
    longint cycles;
    longint sequences;
    real rate;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    release_valid = 1'b0;
    release_set = 1'b0;

    for (int code = 0; code < 8; code++) aborts[code] = 0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_failed[b] = 0;
      match_index[b] = 0;
      literals_written[b] = 0;
    end

    // Build the block list
    add_edge_cases();
    long_stall_block = block_count;
    for (int i = 0; i < 40; i++) add_random($sformatf("random short %0d", i), $urandom_range(1, 16384), 0, 1'($urandom_range(0, 1)));
    for (int i = 0; i < 12; i++) add_random($sformatf("random long %0d", i), $urandom_range(1, 16384), 1, 1'($urandom_range(0, 1)));
    for (int i = 0; i < 120; i++) add_damaged($sformatf("damaged %0d", i), $urandom_range(0, 1));
    mark = block_count;

    lz4_first = block_count;
    if ($value$plusargs("lz4=%s", lz4_dir)) add_corpus(lz4_dir, "lz4");
    lz4_last = block_count;
    corpus_first = block_count;
    if ($value$plusargs("corpus=%s", corpus_dir)) add_corpus(corpus_dir, "corpus");
    corpus_last = block_count;
    literal_first = block_count;
    for (int i = 0; i < 4; i++) begin
      open_block($sformatf("literal rate %0d", i));
      put_sequence(16384, 0, 0, 0);
      close_block();
    end
    literal_last = block_count;
    $display("%0d blocks, %0d compressed bytes", block_count, stream_used);

    // Reset, with the stream offered during it
    s_axis_tvalid = 1'b1;
    repeat (5) @(posedge clk);

    // Release reset on the falling edge
    // The simulator runs a nonblocking assignment in an initial block as a blocking one.
    @(negedge clk);
    rst = 1'b0;
    s_axis_tvalid = 1'b0;
    @(posedge clk);

    // Random traffic, back-pressure and hold
    hold_percent = 5;
    run_blocks(0, mark, "random");
    hold_percent = 0;

    // Standard compressor blocks with back-pressure
    if (lz4_last > lz4_first) run_blocks(lz4_first, lz4_last, "lz4");

    // Corpus at full rate to measure sequences per cycle
    if (corpus_last > corpus_first) begin
      gap_percent = 0;
      lit_stall_percent = 0;
      pop_stall_percent = 0;
      release_delay_max = 0;
      run_blocks(corpus_first, corpus_last, "corpus");
      cycles = block_end_cycle[corpus_last - 1] - block_first_cycle[corpus_first];
      sequences = 0;
      for (int b = corpus_first; b < corpus_last; b++) begin
        sequences += longint'(expect_sequences[b]);
      end
      rate = real'(sequences) / real'(cycles);
      $display("FIGURE parser_sequences_per_cycle %.3f (%0d sequences in %0d cycles)", rate, sequences, cycles);
      $display("FIGURE parser_output_bytes_per_cycle %.2f", real'(16384 * (corpus_last - corpus_first)) / real'(cycles));
    end

    // Literal-only blocks at full rate to measure the input path
    gap_percent = 0;
    lit_stall_percent = 0;
    pop_stall_percent = 0;
    release_delay_max = 0;
    run_blocks(literal_first, literal_last, "literals");
    cycles = block_end_cycle[literal_last - 1] - block_first_cycle[literal_first];
    $display("FIGURE input_bytes_per_cycle %.2f (%0d bytes in %0d cycles)", real'(stream_used - block_start[literal_first]) / real'(cycles), stream_used - block_start[literal_first], cycles);

    repeat (20) @(posedge clk);

    // Idle at the end
    if (!in_buf_idle || !parser_idle || !fifo_idle) begin
      fail(-1, $sformatf("not idle at the end: in_buf %0d parser %0d fifo %0d", in_buf_idle, parser_idle, fifo_idle));
    end

    // Coverage
    $display("coverage: FIFO full %0d, input full %0d, descriptor waits on literals %0d, set waits %0d, guess misses %0d",
             fifo_full_cycles, input_full_cycles, literal_wait_cycles, set_wait_cycles, guess_misses);
    $display("coverage: aborts OFFSET_ZERO %0d, OFFSET_RANGE %0d, OVERRUN %0d, TRUNCATED %0d", aborts[1], aborts[2], aborts[3], aborts[4]);
    if (fifo_full_cycles == 0 || input_full_cycles == 0 || literal_wait_cycles == 0 || set_wait_cycles == 0 || guess_misses == 0) begin
      fail(-1, "a coverage counter stayed at zero");
    end
    for (int code = 1; code <= 4; code++) begin
      if (aborts[code] == 0) fail(-1, $sformatf("no abort with code %0d", code));
    end

    // Per-block results
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int b = 0; b < block_count; b++) begin
        if (block_failed[b] == 0) begin
          passed++;
        end else begin
          failed++;
          $display("MISS block %0d (%s)", b, block_name[b]);
        end
      end
      if (errors != 0 && failed == 0) failed = 1;
      $display("front: %0d passed, %0d failed", passed, failed);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
    end
    $finish;
  end

endmodule
