// LZ4 block encoder and reference decoder

  localparam int BLOCK_LIMIT = 16384;

  localparam int CODE_OK = 0;
  localparam int CODE_OFFSET_ZERO = 1;
  localparam int CODE_OFFSET_RANGE = 2;
  localparam int CODE_OVERRUN = 3;
  localparam int CODE_TRUNCATED = 4;

  localparam int ERROR_CASES = 18;

  // Methods of a class are compiled once, where module functions would be
  // expanded at every call.
  class Lz4Codec;
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
    bit [7:0] compressed[$];
    bit [7:0] plain[$];
    bit [7:0] decoded[$];
    int copy_offsets[$];
    int copy_lengths[$];
    int match_total;

    function void set_seed(int seed);
      state = state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    endfunction

    // xorshift random numbers, independent of $urandom
    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      if (high <= low) return low;
      span = int'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // encoder
    function void clear();
      compressed.delete();
      plain.delete();
      copy_offsets.delete();
      copy_lengths.delete();
    endfunction

    function void push_length(int value);
      int rest;
      if (value < 15) return;
      rest = value - 15;
      while (rest >= 255) begin
        compressed.push_back(8'hFF);
        rest -= 255;
      end
      compressed.push_back(8'(rest));
    endfunction

    function void literals(int count);
      bit [7:0] value;
      for (int i = 0; i < count; i++) begin
        value = 8'(next());
        compressed.push_back(value);
        plain.push_back(value);
      end
    endfunction

    function void junk(int count);
      for (int i = 0; i < count; i++) compressed.push_back(8'(next()));
    endfunction

    function void raw(int value);
      compressed.push_back(8'(value));
    endfunction

    // Append a sequence with a match. The caller keeps the offset within the destination.
    function void sequence_of(int literal_count, int offset, int match_length);
      int start;
      raw(((literal_count < 15 ? literal_count : 15) << 4)
          | ((match_length - 4) < 15 ? (match_length - 4) : 15));
      push_length(literal_count);
      literals(literal_count);
      raw(offset & 255);
      raw(offset >> 8);
      push_length(match_length - 4);
      start = plain.size() - offset;
      for (int i = 0; i < match_length; i++) plain.push_back(plain[start + i]);
      copy_offsets.push_back(offset);
      copy_lengths.push_back(match_length);
    endfunction

    // Append a last sequence of literals only. Its match field is random, because the decoder ignores it.
    function void final_literals(int literal_count);
      raw(((literal_count < 15 ? literal_count : 15) << 4) | range(0, 15));
      push_length(literal_count);
      literals(literal_count);
    endfunction

    // random sequence parameters
    function int pick_literal_count();
      int choice;
      choice = range(0, 99);
      if (choice < 35) return 0;
      if (choice < 60) return range(1, 4);
      if (choice < 78) return range(5, 16);
      if (choice < 84) return range(14, 16);
      if (choice < 96) return range(17, 64);
      return range(264, 300);
    endfunction

    function int pick_offset(int destination);
      int choice;
      int offset;
      choice = range(0, 99);
      if (choice < 35) offset = range(1, 33);
      else if (choice < 42) offset = 100;
      else if (choice < 49) offset = 191;
      else if (choice < 55) offset = destination;
      else if (choice < 62) offset = 16 * range(1, 4);
      else if (choice < 75) offset = range(34, 300);
      else offset = range(1, destination);
      if (offset > destination) offset = range(1, destination);
      return offset;
    endfunction

    function int pick_match_length();
      int choice;
      choice = range(0, 99);
      if (choice < 40) return range(4, 8);
      if (choice < 62) return range(9, 20);
      if (choice < 68) return 19;
      if (choice < 88) return range(21, 64);
      if (choice < 94) return range(268, 290);
      return range(300, 1200);
    endfunction

    // Fill the block up to size bytes with random sequences.
    // With exact set the block ends at exactly size bytes, otherwise it may stop early.
    function void random_sequences(int size, bit exact, bit short_offsets);
      int room;
      int literal_count;
      int offset;
      int match_length;
      forever begin
        room = size - plain.size();
        if (room == 0) begin
          if (chance(30)) final_literals(0);
          return;
        end
        if (!exact && plain.size() > 0 && chance(1)) begin
          if (chance(50)) final_literals(range(0, room < 40 ? room : 40));
          return;
        end
        literal_count = pick_literal_count();
        if (plain.size() == 0 && literal_count == 0) literal_count = range(1, 20);
        if (literal_count > room) literal_count = room;
        if (room - literal_count < 4) begin
          final_literals(room);
          return;
        end
        if (short_offsets) offset = range(1, 40);
        else offset = pick_offset(plain.size() + literal_count);
        if (offset > plain.size() + literal_count) offset = plain.size() + literal_count;
        match_length = pick_match_length();
        if (match_length > room - literal_count) match_length = room - literal_count;
        sequence_of(literal_count, offset, match_length);
      end
    endfunction

    // Sequences with matches only, ending on a complete match at exactly size bytes
    function void prefix(int size);
      int room;
      int literal_count;
      int match_length;
      forever begin
        room = size - plain.size();
        if (room <= 0) return;
        if (room <= 40) begin
          literal_count = room - 4;
          if (plain.size() == 0 && literal_count == 0) literal_count = 1;
          match_length = room - literal_count;
        end else begin
          literal_count = pick_literal_count();
          if (plain.size() == 0 && literal_count == 0) literal_count = range(1, 16);
          if (literal_count > room - 4) literal_count = room - 4;
          match_length = pick_match_length();
          if (match_length > room - literal_count) match_length = room - literal_count;
          if (room - literal_count - match_length < 4) match_length = room - literal_count;
        end
        sequence_of(literal_count, pick_offset(plain.size() + literal_count), match_length);
      end
    endfunction

    function void literal_block(int count);
      clear();
      final_literals(count);
    endfunction

    // One random well-formed block
    function string random_block();
      int choice;
      clear();
      choice = range(0, 99);
      if (choice < 5) return "empty";
      if (choice < 15) begin
        final_literals(range(1, 2000));
        return "literals only";
      end
      if (choice < 50) begin
        random_sequences(range(1, BLOCK_LIMIT), 1'b0, 1'b0);
        return "mixed";
      end
      if (choice < 72) begin
        random_sequences(BLOCK_LIMIT, 1'b1, 1'b0);
        return "full";
      end
      if (choice < 87) begin
        random_sequences(range(2000, 8000), 1'b1, 1'b1);
        return "short offsets";
      end
      random_sequences(range(20, 600), 1'b0, 1'b0);
      return "small";
    endfunction

    // Word-aligned chain of 32-byte copies, each reading the one before, then
    // partial-word literals whose matches read the chain, then copies with
    // no literals between them at a word boundary.
    function void chain_block();
      int source;
      int literal_count;
      clear();
      sequence_of(32, 32, 32);
      for (int i = 0; i < 11; i++) sequence_of(0, 32, 32);
      for (int i = 0; i < 20; i++) begin
        literal_count = range(1, 7);
        source = 32 * range(1, 12) + range(0, 20);
        sequence_of(literal_count, plain.size() + literal_count - source, range(4, 12));
      end
      sequence_of((16 - (plain.size() + 4) % 16) % 16, 1, 4);
      sequence_of(0, 20, 12);
      sequence_of(0, 7, 9);
      sequence_of(0, 48, 16);
      sequence_of(0, 12, 12);
      final_literals(3);
    endfunction

    // Copies that each read the copy just before them. With no literals the
    // copies abut, so every boundary is a word shared by two copies. With
    // literals the parser runs ahead and holds partial words for the copies.
    function void dependent_chain(int count, bit with_literals);
      int previous;
      int literal_count;
      int length;
      clear();
      previous = 0;
      for (int i = 0; i < count; i++) begin
        literal_count = i == 0 ? 64 : (with_literals ? range(1, 3) : 0);
        length = range(12, 40);
        sequence_of(literal_count, previous + literal_count, length);
        previous = length;
      end
      final_literals(range(0, 5));
    endfunction

    // Single-chunk copies with no literals between them, each reading the
    // whole copy before it, so that every decision waits on the one before.
    function void single_chunk_chain(int count);
      int previous;
      int length;
      clear();
      sequence_of(48, 48, 16);
      previous = 16;
      for (int i = 0; i < count; i++) begin
        length = range(5, 16);
        sequence_of(0, length > previous ? length : previous, length);
        previous = length;
      end
    endfunction

    // A long copy, then parked_count short copies that read its output and
    // park on it, then a last copy that reads the two youngest parked copies.
    function void shared_blockers(int parked_count);
      clear();
      sequence_of(64, 64, 1500);
      for (int i = 0; i < parked_count; i++) begin
        sequence_of(0, plain.size() - (100 + 16 * i), 8);
      end
      sequence_of(0, 16, 16);
    endfunction

    // A long copy and spacer copies that keep the copy engine busy, so that copy X, which reads
    // the long copy, can come to its decision just as the long copy becomes visible. Then a chain
    // of copies that each read the one before, starting from X, and one more that reads X.
    function void late_park_block(int spacers, int blocker_length, int chain);
      int x_destination;
      clear();
      sequence_of(64, 64, blocker_length);
      for (int i = 0; i < spacers; i++) sequence_of(0, plain.size() - 8 * i, 8);
      x_destination = plain.size();
      sequence_of(0, plain.size() - 72, 8);
      for (int i = 0; i < chain; i++) sequence_of(0, 8, 8);
      sequence_of(0, plain.size() - x_destination, 8);
      final_literals(3);
    endfunction

    // Sequences of 30 to 36 bytes that read two or three source words each
    function void bank_pressure_block(int size);
      int literal_count;
      int destination;
      clear();
      sequence_of(64, 64, 256);
      while (plain.size() < size - 40) begin
        literal_count = range(1, 4);
        destination = plain.size() + literal_count;
        sequence_of(literal_count, range(34, destination < 300 ? destination : 300), range(29, 32));
      end
      final_literals(3);
    endfunction

    // A long copy with ten short copies parked behind it, then literals up to byte 4 of the next
    // word and a match with offset 0, or one past its destination, at that byte. Return the
    // word left partial.
    function int aborted_behind_copies(int code);
      int literal_count;
      int destination;
      int offset;
      clear();
      sequence_of(64, 64, 1500);
      for (int i = 0; i < 10; i++) sequence_of(0, plain.size() - (100 + 16 * i), 8);
      destination = (plain.size() + 15) / 16 * 16 + 4;
      literal_count = destination - plain.size();
      raw(((literal_count < 15 ? literal_count : 15) << 4) | 4);
      push_length(literal_count);
      literals(literal_count);
      offset = code == CODE_OFFSET_ZERO ? 0 : destination + 1;
      raw(offset & 255);
      raw(offset >> 8);
      junk(40);
      return destination / 16;
    endfunction

    // Literals into bytes 4 to 15 of a word whose bytes 0 to 3 come from a copy that waits on a
    // long copy, so the literals reach the merge buffer first.
    function void partial_word_block(int word);
      int first;
      clear();
      sequence_of(64, 64, 1500);
      first = 16 * word;
      sequence_of(first - plain.size(), first - 200, 4);
      sequence_of(12, 100, 8);
      final_literals(5);
    endfunction

    // Build malformed block number index and return its code
    function int error_block(input int index, output string name);
      clear();
      case (index)
        0: begin
          name = "offset 0 after good sequences";
          prefix(range(100, 400));
          raw(8'h32);
          junk(3);
          raw(0);
          raw(0);
          junk(40);
          return CODE_OFFSET_ZERO;
        end
        1: begin
          name = "offset 0 in the first sequence";
          raw(8'h04);
          raw(0);
          raw(0);
          junk(20);
          return CODE_OFFSET_ZERO;
        end
        2: begin
          name = "offset one past the destination";
          prefix(range(300, 700));
          raw(8'h51);
          junk(5);
          raw((plain.size() + 6) & 255);
          raw((plain.size() + 6) >> 8);
          junk(30);
          return CODE_OFFSET_RANGE;
        end
        3: begin
          name = "offset 1 at destination 0";
          raw(8'h00);
          raw(1);
          raw(0);
          junk(10);
          return CODE_OFFSET_RANGE;
        end
        4: begin
          name = "offset 0xFFFF";
          prefix(1000);
          raw(8'h02);
          raw(8'hFF);
          raw(8'hFF);
          return CODE_OFFSET_RANGE;
        end
        5: begin
          name = "literal run past byte 16384";
          prefix(16000);
          final_literals(385);
          return CODE_OVERRUN;
        end
        6: begin
          name = "match past byte 16384";
          prefix(16380);
          raw(8'h01);
          raw(1);
          raw(0);
          junk(20);
          return CODE_OVERRUN;
        end
        7: begin
          name = "one literal after a full block";
          prefix(BLOCK_LIMIT);
          raw(8'h10);
          junk(1);
          return CODE_OVERRUN;
        end
        8: begin
          name = "single literal run of 16385 bytes";
          final_literals(BLOCK_LIMIT + 1);
          return CODE_OVERRUN;
        end
        9: begin
          name = "input ends before a literal length byte";
          prefix(range(100, 300));
          raw(8'hF3);
          return CODE_TRUNCATED;
        end
        10: begin
          name = "input ends after literal length byte 255";
          prefix(range(100, 300));
          raw(8'hF3);
          raw(8'hFF);
          return CODE_TRUNCATED;
        end
        11: begin
          name = "input ends inside literals";
          prefix(range(100, 300));
          raw(8'hA3);
          junk(5);
          return CODE_TRUNCATED;
        end
        12: begin
          name = "input ends inside an offset";
          prefix(range(100, 300));
          raw(8'h23);
          junk(2);
          raw(1);
          return CODE_TRUNCATED;
        end
        13: begin
          name = "input ends before a match length byte";
          prefix(range(100, 300));
          raw(8'h2F);
          junk(2);
          raw(1);
          raw(0);
          return CODE_TRUNCATED;
        end
        14: begin
          name = "input ends after match length byte 255";
          prefix(range(100, 300));
          raw(8'h2F);
          junk(2);
          raw(1);
          raw(0);
          raw(8'hFF);
          return CODE_TRUNCATED;
        end
        15: begin
          name = "block of one token that needs a length byte";
          raw(8'hF0);
          return CODE_TRUNCATED;
        end
        16: begin
          name = "input ends inside literals at a beat boundary";
          prefix(range(200, 400));
          raw(8'hF0);
          raw(85);
          junk((16 - (compressed.size() % 16)) % 16 + 16);
          return CODE_TRUNCATED;
        end
        default: begin
          name = "offset 0 followed by 3000 bytes";
          prefix(range(50, 100));
          raw(8'h10);
          junk(1);
          raw(0);
          raw(0);
          junk(3000);
          return CODE_OFFSET_ZERO;
        end
      endcase
    endfunction

    // reference decoder
    function int read_length(inout int position, inout int value);
      bit [7:0] extra;
      do begin
        if (position >= compressed.size()) return CODE_TRUNCATED;
        extra = compressed[position];
        position++;
        value += int'(extra);
      end while (extra == 8'hFF);
      return CODE_OK;
    endfunction

    // Decode compressed into decoded and return its code. When a literal run both
    // overruns the block and is cut by the end of the input, OVERRUN is returned.
    function int decode();
      int position;
      int literal_count;
      int match_length;
      int offset;
      int code;
      bit [7:0] token;
      decoded.delete();
      match_total = 0;
      position = 0;
      forever begin
        if (position == compressed.size()) return CODE_OK;
        token = compressed[position];
        position++;

        // literals
        literal_count = int'(token[7:4]);
        if (literal_count == 15) begin
          code = read_length(position, literal_count);
          if (code != CODE_OK) return code;
        end
        if (decoded.size() + literal_count > BLOCK_LIMIT) return CODE_OVERRUN;
        if (position + literal_count > compressed.size()) return CODE_TRUNCATED;
        for (int i = 0; i < literal_count; i++) decoded.push_back(compressed[position + i]);
        position += literal_count;
        if (position == compressed.size()) return CODE_OK;

        // offset
        if (position + 1 == compressed.size()) return CODE_TRUNCATED;
        offset = int'(compressed[position]) | (int'(compressed[position + 1]) << 8);
        position += 2;
        if (offset == 0) return CODE_OFFSET_ZERO;
        if (offset > decoded.size()) return CODE_OFFSET_RANGE;

        // match
        match_length = int'(token[3:0]);
        if (match_length == 15) begin
          code = read_length(position, match_length);
          if (code != CODE_OK) return code;
        end
        match_length += 4;
        if (decoded.size() + match_length > BLOCK_LIMIT) return CODE_OVERRUN;
        match_total++;
        for (int i = 0; i < match_length; i++) decoded.push_back(decoded[decoded.size() - offset]);
      end
    endfunction

    // Count the chunks of every match, cut at the lanes and at the end of the first period
    function int chunk_count(int lanes);
      int count;
      int position;
      int step;
      int width;
      count = 0;
      foreach (copy_lengths[i]) begin
        if (copy_offsets[i] <= lanes) begin
          width = (lanes / copy_offsets[i]) * copy_offsets[i];
          count += (copy_lengths[i] + width - 1) / width;
        end else begin
          position = 0;
          while (position < copy_lengths[i]) begin
            step = copy_offsets[i] - position % copy_offsets[i];
            if (step > lanes) step = lanes;
            if (step > copy_lengths[i] - position) step = copy_lengths[i] - position;
            position += step;
            count++;
          end
        end
      end
      return count;
    endfunction

    // Cycles from the first input beat to the last output beat when every
    // match waits on the one before it. A copy issues one chunk a cycle and a
    // dependent copy is decided four cycles after its source's last chunk, so
    // each match costs its chunks and three more. Literals enter at 16 bytes
    // a cycle and the frame leaves at 32. The 128 fixed cycles cover the
    // latency of the input buffer, the parser, the descriptor FIFO, the copy
    // loop, the end-of-block flush and the drain's start, with margin.
    function int cycle_budget(int lanes);
      int literal_bytes;
      literal_bytes = plain.size();
      foreach (copy_lengths[i]) literal_bytes -= copy_lengths[i];
      return 128 + chunk_count(lanes) + 3 * copy_lengths.size() + (literal_bytes + 15) / 16
             + (plain.size() + 31) / 32;
    endfunction

    // Return the first byte where decoded and plain differ, or -1
    function int first_difference();
      if (decoded.size() != plain.size()) return decoded.size() < plain.size() ? decoded.size() : plain.size();
      foreach (decoded[i]) if (decoded[i] != plain[i]) return i;
      return -1;
    endfunction
  endclass

  Lz4Codec codec = new;

  // stall and ring random streams
  longint unsigned ring_state = 64'hD1B5_4A32_D192_ED03;
  longint unsigned stall_state = 64'hA076_1D64_78BD_642F;

  function automatic int unsigned next_random(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction
