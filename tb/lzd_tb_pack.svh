// Packed copy issue and long literal runs

  localparam int PACKING_IDLE_LIMIT = 5000;
  localparam int STEP_CASE = 0;
  localparam int STEP_BLOCK = 1;
  localparam int STEP_SETTLE = 2;
  localparam int STEP_CASE_END = 3;

  // One step of the run: start or end a case, queue a block, or wait for the queued frames
  class PackingStep;
    int kind;
    string label;
    int code;
    bit [7:0] compressed[$];
    bit [7:0] plain[$];
  endclass

  // The blocks are built up front in a class, because module tasks would be expanded at every call.
  class PackingPlan;
    Lz4Codec codec;
    PackingStep steps[$];

    function new(Lz4Codec shared_codec);
      codec = shared_codec;
    endfunction

    function void add_step(int kind, string label, int code);
      PackingStep step;
      step = new;
      step.kind = kind;
      step.label = label;
      step.code = code;
      if (kind == STEP_BLOCK) begin
        step.compressed = codec.compressed;
        step.plain = codec.plain;
      end
      steps.push_back(step);
    endfunction

    function void begin_case(string name);
      add_step(STEP_CASE, name, CODE_OK);
    endfunction

    function void add_block(int code, string label);
      add_step(STEP_BLOCK, label, code);
    endfunction

    function void settle();
      add_step(STEP_SETTLE, "", CODE_OK);
    endfunction

    function void end_case();
      add_step(STEP_SETTLE, "", CODE_OK);
      add_step(STEP_CASE_END, "", CODE_OK);
    endfunction

    // block builders
    // Append a match that reads from byte source of the block
    function void match_from(input int literal_count, input int source, input int length);
      codec.sequence_of(literal_count, codec.plain.size() + literal_count - source, length);
    endfunction

    // Pick where a match of length bytes starts inside the first span bytes of the block
    function int early_source(input int span, input int length);
      return codec.range(0, span - length);
    endfunction

    // A long offset-1 copy, then groups of literals and two 8-byte copies X and Y that fill one word
    function void shared_word_pairs(input int groups, input int literal_count);
      codec.clear();
      codec.sequence_of(64, 1, 1024);
      for (int group = 0; group < groups; group++) begin
        match_from(literal_count, 8, 8);
        match_from(0, 40, 8);
      end
    endfunction

    // W fills word 32, V runs three pieces, and P1 and P2 park on W
    function void woken_copies(input int v_length, input int v_offset);
      codec.clear();
      codec.sequence_of(512, 512, 16);
      codec.sequence_of(0, v_offset, v_length);
      match_from(0, 512, 8);
      match_from(0, 516, 8);
      codec.final_literals(12);
    endfunction

    // Q completes word 0x040, fillers read bank 2, then P1 and P2 read word 0x040 in turn
    function void reused_word(input int fillers, input int third_source);
      codec.clear();
      codec.sequence_of(1024, 256, 16);
      for (int i = 0; i < fillers; i++) begin
        match_from(1, 16 * (4 * codec.range(0, 15) + 2) + codec.range(0, 11), 5);
      end
      match_from(1, 1024, 8);
      match_from(1, 1032, 8);
      match_from(0, third_source, 8);
      codec.final_literals(12);
    endfunction

    // L holds the engine, P parks on it, Y and Z are independent, and fillers keep the parser ahead
    function void spare_copy(input int y_literals, input int z_literals);
      codec.clear();
      codec.sequence_of(200, 200, 3000);
      codec.sequence_of(0, 100, 20);
      match_from(y_literals, early_source(190, 40), 40);
      match_from(z_literals, early_source(190, 40), 40);
      for (int i = 0; i < 40; i++) match_from(3, early_source(190, 5), 5);
      codec.final_literals(7);
    endfunction

    // Random sequences of 0 to 3 literals and matches of 4 to 20 bytes at offsets 1 to 300
    function void short_matches(input int size);
      int literal_count;
      int destination;
      codec.clear();
      codec.sequence_of(16, codec.range(1, 16), codec.range(4, 20));
      while (codec.plain.size() < size - 24) begin
        literal_count = codec.range(0, 3);
        destination = codec.plain.size() + literal_count;
        codec.sequence_of(literal_count, codec.range(1, destination < 300 ? destination : 300),
                          codec.range(4, 20));
      end
      codec.final_literals(size - codec.plain.size());
    endfunction

    // Append a sequence that faults after literal_count literals, and return its code.
    // Kinds: 0 offset 0, 1 offset past the destination, 2 input ends inside the offset,
    // 3 input ends inside the literals.
    function int faulty_sequence(input int kind, input int literal_count);
      int offset;
      if (kind == 3 && literal_count == 0) literal_count = 1;
      codec.raw(((literal_count < 15 ? literal_count : 15) << 4) | 4);
      codec.push_length(literal_count);
      if (kind == 3) begin
        codec.junk(codec.range(0, literal_count - 1));
        return CODE_TRUNCATED;
      end
      codec.junk(literal_count);
      case (kind)
        0: begin
          codec.raw(0);
          codec.raw(0);
          codec.junk(20);
          return CODE_OFFSET_ZERO;
        end
        1: begin
          offset = codec.plain.size() + literal_count + codec.range(1, 100);
          codec.raw(offset & 255);
          codec.raw(offset >> 8);
          codec.junk(20);
          return CODE_OFFSET_RANGE;
        end
        default: begin
          codec.raw(1);
          return CODE_TRUNCATED;
        end
      endcase
    endfunction

    // cases
    function void credits();
      int z_source;
      begin_case("pairs sharing a word and credits");

      // fill word 69 + 2g with X and Y, partitions 1 and 3
      shared_word_pairs(24, 16);
      codec.final_literals(12);
      add_block(CODE_OK, "24 X/Y pairs in partitions 1 and 3");

      // move the shared word through all four partitions
      shared_word_pairs(32, 32);
      codec.final_literals(12);
      add_block(CODE_OK, "32 X/Y pairs in every partition");

      // 64 literals, then 100 abutting 8-byte copies at offset 64, three blocks back to back
      for (int i = 0; i < 3; i++) begin
        codec.clear();
        codec.sequence_of(64, 64, 8);
        for (int k = 1; k < 100; k++) codec.sequence_of(0, 64, 8);
        codec.final_literals(12);
        add_block(CODE_OK, "100 abutting 8-byte copies at offset 64");
      end
      settle();

      // The credits and shared counts are inside the core, so a leak shows only as a later hang.
      // Run the blocks that need the oldest copy's reserve.
      codec.dependent_chain(150, 1'b1);
      add_block(CODE_OK, "dependent copies behind partial literal words");
      codec.chain_block();
      add_block(CODE_OK, "credit chain");
      end_case();

      begin_case("two copies finish in one cycle");

      // Z parks on Y of the last group and ends the block
      shared_word_pairs(24, 16);
      match_from(0, 1848, 8);
      add_block(CODE_OK, "24 X/Y pairs, last copy parked on the last Y");
      shared_word_pairs(24, 16);
      match_from(0, 1840, 16);
      codec.final_literals(12);
      add_block(CODE_OK, "24 X/Y pairs, last copy reads the last X and Y");

      // X ends with a tail, Z fits the room, and W reads Z
      for (int tail = 1; tail <= 12; tail++) begin
        codec.clear();
        codec.sequence_of(128, 64, 16 + tail);
        z_source = codec.plain.size();
        match_from(0, 52, 16 - tail < 4 ? 4 : 16 - tail);
        match_from(1, z_source, 8);
        codec.final_literals(12);
        add_block(CODE_OK, $sformatf("X tail of %0d bytes, Z and a copy reading Z", tail));
      end
      end_case();
    endfunction

    function void woken_copies_case();
      int lengths[7] = '{40, 24, 32, 36, 44, 48, 56};
      begin_case("copies woken by a slot freed in the cycle before");

      // V's last piece reads bank 1, or bank 0 where P2 reads
      foreach (lengths[i]) begin
        woken_copies(lengths[i], 480);
        add_block(CODE_OK, $sformatf("V of %0d bytes at offset 480", lengths[i]));
        settle();
        woken_copies(lengths[i], 496);
        add_block(CODE_OK, $sformatf("V of %0d bytes at offset 496, bank conflict", lengths[i]));
        settle();
      end
      end_case();
    endfunction

    function void register_reuse();
      int w_lengths[3] = '{24, 20, 40};
      int x_offsets[3] = '{40, 24, 48};
      begin_case("source word completed in the merge buffer");

      // W writes from byte 976 and X reads across W's first word
      foreach (w_lengths[i]) begin
        foreach (x_offsets[j]) begin
          codec.clear();
          codec.sequence_of(976, 500, w_lengths[i]);
          codec.sequence_of(0, x_offsets[j], 30);
          codec.final_literals(12);
          add_block(CODE_OK, $sformatf("W of %0d bytes, X at offset %0d", w_lengths[i],
                                       x_offsets[j]));
          settle();
        end
      end
      end_case();

      begin_case("reused bank register and flushes");

      // sweep the fillers so that W's flush and P2's reuse meet in different cycles
      for (int fillers = 0; fillers <= 12; fillers++) begin
        reused_word(fillers, 'h3C0);
        add_block(CODE_OK, $sformatf("%0d fillers, P3 reads word 0x03C", fillers));
        settle();
        if (fillers >= 7) begin
          reused_word(fillers, 'h440);
          add_block(CODE_OK, $sformatf("%0d fillers, P3 reads word 0x044", fillers));
          settle();
        end
      end
      end_case();
    endfunction

    function void cross_block();
      int q_lengths[4] = '{200, 184, 196, 216};
      int last_lengths[4] = '{24, 20, 28, 8};
      begin_case("pair across two blocks and history sets");

      // P parks on X at the end of block 0 and wakes while Q of block 1 runs
      foreach (q_lengths[i]) begin
        for (int literal_count = 48; literal_count <= 80; literal_count += 16) begin
          codec.clear();
          codec.sequence_of(16, 1, 256);
          codec.sequence_of(0, 8, 8);
          codec.final_literals(12);
          add_block(CODE_OK, "X of 256 bytes at offset 1, P parked on X");
          codec.clear();
          codec.sequence_of(literal_count, 1, q_lengths[i]);
          codec.final_literals(12);
          add_block(CODE_OK, $sformatf("%0d literals, Q of %0d bytes at offset 1",
                                       literal_count, q_lengths[i]));
          settle();
        end
      end

      // P parks on L, and the next block's 4-byte tails leave room near the same word
      for (int literal_count = 1520; literal_count <= 1600; literal_count += 4) begin
        codec.clear();
        codec.sequence_of(64, 64, 1500);
        codec.sequence_of(0, 700, 24);
        add_block(CODE_OK, "L of 1500 bytes, P parked on L");
        codec.clear();
        codec.sequence_of(literal_count, 20, 20);
        for (int i = 0; i < 7; i++) codec.sequence_of(0, 20, 20);
        codec.final_literals(12);
        add_block(CODE_OK, $sformatf("%0d literals, 20-byte copies at offset 20",
                                     literal_count));
        settle();
      end

      // A full block ends in word 1023 on a parked copy, and the next starts in word 0
      foreach (last_lengths[i]) begin
        codec.clear();
        codec.sequence_of(64, 64, BLOCK_LIMIT - 64 - last_lengths[i]);
        codec.sequence_of(0, 700, last_lengths[i]);
        add_block(CODE_OK, $sformatf("16384 bytes, last copy of %0d bytes parked",
                                     last_lengths[i]));
        codec.clear();
        codec.sequence_of(4, codec.range(1, 4), 8);
        codec.final_literals(12);
        add_block(CODE_OK, "4 literals and an 8-byte copy");
        settle();
      end
      end_case();
    endfunction

    function void short_periods();
      int offsets[10] = '{3, 6, 7, 9, 10, 11, 12, 13, 14, 15};
      int lengths[5] = '{40, 64, 100, 133, 200};
      int length;
      begin_case("short periods cut to the room");

      // each short-period copy follows a 5-byte copy with no literals between
      for (int spaced = 0; spaced <= 1; spaced++) begin
        codec.clear();
        foreach (offsets[i]) begin
          for (int long_copy = 0; long_copy <= 1; long_copy++) begin
            match_from(codec.plain.size() == 0 ? 64 : spaced * codec.range(0, 3), early_source(64, 5), 5);
            codec.sequence_of(0, offsets[i], long_copy ? 100 : 40);
          end
        end
        codec.final_literals(12);
        add_block(CODE_OK, spaced ? "5-byte copies after 0 to 3 literals, then offsets 3 to 15"
                                  : "5-byte copies, then offsets 3 to 15");
      end

      // X ends with 4 bytes, and Y at offset 5 reads the literals before it
      codec.clear();
      codec.sequence_of(144, 80, 36);
      codec.sequence_of(6, 5, 40);
      codec.final_literals(12);
      add_block(CODE_OK, "offset 5 after a 4-byte tail");

      // offset 3 leaves one lane after the first piece
      codec.clear();
      codec.sequence_of(16, 3, 40);
      codec.final_literals(12);
      add_block(CODE_OK, "offset 3, length 40");
      settle();

      // sweep offsets 1 to 16 behind tails of 1 to 15 bytes, reading literals or the tail's copy
      for (int offset = 1; offset <= 16; offset++) begin
        codec.clear();
        for (int tail = 1; tail <= 15; tail++) begin
          for (int after_literals = 0; after_literals <= 1; after_literals++) begin
            match_from(codec.plain.size() == 0 ? 256 : 0, early_source(256, 16 + tail), 16 + tail);
            codec.sequence_of(after_literals ? offset + codec.range(0, 2) : 0, offset, codec.range(17, 64));
          end
        end
        codec.final_literals(codec.range(0, 5));
        add_block(CODE_OK, $sformatf("offset %0d behind tails of 1 to 15 bytes", offset));
      end

      // one period, then a last piece that fits the room, so that the copy can continue at once
      for (int after_literals = 0; after_literals <= 1; after_literals++) begin
        codec.clear();
        for (int offset = 2; offset <= 15; offset++) begin
          for (int length = offset < 4 ? 4 : offset + 1; length <= 16; length++) begin
            match_from(codec.plain.size() == 0 ? 256 : codec.range(0, 2), early_source(256, 20), 20);
            codec.sequence_of(after_literals ? offset : 0, offset, length);
          end
        end
        codec.final_literals(3);
        add_block(CODE_OK, after_literals ? "offsets 2 to 15, lengths up to 16, reading literals"
                                          : "offsets 2 to 15, lengths up to 16, reading the copy before");
      end
      end_case();

      begin_case("period ends cut to the room");

      // offset 20: pieces of 16, then 4 with the next piece in the room
      codec.clear();
      codec.sequence_of(20, 20, 100);
      codec.final_literals(12);
      add_block(CODE_OK, "offset 20, length 100");

      // sweep offsets 17 to 31 behind a 20-byte copy whose 4-byte tail leaves room
      for (int offset = 17; offset <= 31; offset++) begin
        codec.clear();
        foreach (lengths[i]) begin
          for (int after_literals = 0; after_literals <= 1; after_literals++) begin
            length = i == 0 && after_literals ? codec.range(40, 200) : lengths[i];
            match_from(codec.plain.size() == 0 ? 256 : 0, early_source(256, 20), 20);
            codec.sequence_of(after_literals ? offset : 0, offset, length);
          end
        end
        codec.final_literals(codec.range(0, 5));
        add_block(CODE_OK, $sformatf("offset %0d, lengths 40 to 200", offset));
      end
      end_case();
    endfunction

    function void block_ends();
      string name;
      int code;
      begin_case("two block ends in one cycle");

      // END0 waits behind a long copy while END1 queues behind it
      for (int variant = 0; variant < 4; variant++) begin
        for (int half = 0; half < 2; half++) begin
          codec.clear();
          codec.sequence_of(16, 1, 1008);
          codec.final_literals(16);
          add_block(CODE_OK, "16 literals, 1008 bytes at offset 1, 16 literals");
          case (variant)
            0: begin
              codec.literal_block(12);
              add_block(CODE_OK, "12 literals");
            end
            1: begin
              codec.clear();
              add_block(CODE_OK, "empty");
            end
            2: begin
              code = codec.error_block(1, name);
              add_block(code, name);
            end
            default: begin
              codec.clear();
              codec.sequence_of(8, 8, 4);
              add_block(CODE_OK, "8 literals and a 4-byte copy");
            end
          endcase
        end
        settle();
      end
      end_case();
    endfunction

    function void spare_register();
      begin_case("new copy beside a copy moved aside");

      // sweep the literals before Y and Z so that Y's partial word falls in each bank
      for (int y_literals = 1; y_literals <= 4; y_literals++) begin
        for (int z_literals = 1; z_literals <= 4; z_literals++) begin
          spare_copy(y_literals, z_literals);
          add_block(CODE_OK, $sformatf("L, P parked, Y after %0d and Z after %0d literals",
                                       y_literals, z_literals));
          settle();
        end
      end
      end_case();
    endfunction

    function void decisions();
      int x_length;
      int x_destination;
      int delta;
      int tail;
      int y_length;
      int x_word;
      int y_word;
      int x_source;
      int y_source;
      begin_case("literal run between the two pieces");

      // X ends with a tail, then a literal run and Y, which reads early literals or the run itself
      codec.clear();
      for (tail = 1; tail <= 11; tail++) begin
        for (int run = 1; run <= 15 - tail; run++) begin
          match_from(codec.plain.size() == 0 ? 256 : 0, early_source(256, 16 + tail), 16 + tail);
          y_length = codec.range(4, 16);
          if (run % 2 == 0) match_from(run, early_source(256, y_length), y_length);
          else codec.sequence_of(run, run, y_length);
        end
      end
      codec.final_literals(3);
      add_block(CODE_OK, "tails of 1 to 11 bytes, runs of 1 to 14 literals");
      end_case();

      begin_case("two decisions against the watermark and each other");

      // W was just written, X is A, and Y reads from 24 bytes below X to inside X
      for (int short_x = 0; short_x <= 1; short_x++) begin
        codec.clear();
        for (int offset_from_x = -24; offset_from_x <= 8; offset_from_x++) begin
          match_from(codec.plain.size() == 0 ? 256 : 0, early_source(256, 20), 20);
          x_length = short_x ? codec.range(5, 11) : 16 + codec.range(1, 8);
          x_destination = codec.plain.size();
          match_from(0, early_source(256, x_length), x_length);
          delta = offset_from_x < x_length ? offset_from_x : x_length - 1;
          match_from(0, x_destination + delta, codec.range(4, 12));
        end
        codec.final_literals(5);
        add_block(CODE_OK, short_x ? "single-piece X, Y around X" : "X with a tail, Y around X");
      end
      end_case();

      begin_case("bank conflicts between the two pieces");

      // X's tail reads bank x_bank, Y reads bank y_bank, in the same word or another
      for (int round = 0; round < 2; round++) begin
        codec.clear();
        for (int x_bank = 0; x_bank < 4; x_bank++) begin
          for (int y_bank = 0; y_bank < 4; y_bank++) begin
            for (int same_word = 0; same_word <= (x_bank == y_bank ? 1 : 0); same_word++) begin
              for (int long_y = 0; long_y <= 1; long_y++) begin
                tail = codec.range(1, 11);
                x_word = 4 * codec.range(1, 6) + x_bank;
                x_source = codec.range(16 * x_word - 16, 16 * x_word - tail);
                match_from(codec.plain.size() == 0 ? 512 : 0, x_source, 16 + tail);
                y_length = long_y ? codec.range(17, 30) : codec.range(4, 16 - tail);
                y_word = x_word;
                while (!same_word && y_word == x_word) y_word = 4 * codec.range(1, 6) + y_bank;
                y_source = 16 * y_word + codec.range(0, long_y ? 15 : 16 - y_length);
                match_from(0, y_source, y_length);
              end
            end
          end
        end
        codec.final_literals(2);
        add_block(CODE_OK, "X tails and Y in every pair of banks");
      end
      end_case();
    endfunction

    function void ends_in_pair();
      int y_length;
      int code;
      int literal_count;
      begin_case("block end in the middle of a pair");

      // each block ends on X's tail or on a pair, and the next block's first copy follows
      for (int tail = 1; tail <= 12; tail++) begin
        for (int with_y = 0; with_y <= 1; with_y++) begin
          codec.clear();
          match_from(64, early_source(64, 16 + tail), 16 + tail);
          if (with_y) begin
            y_length = codec.range(4, 16 - tail < 4 ? 4 : 16 - tail);
            match_from(0, early_source(64, y_length), y_length);
          end
          add_block(CODE_OK, with_y ? $sformatf("ends on a tail of %0d bytes and Y", tail)
                                    : $sformatf("ends on a tail of %0d bytes", tail));
          codec.clear();
          codec.sequence_of(4, codec.range(1, 4), 8);
          codec.final_literals(codec.range(0, 4));
          add_block(CODE_OK, "4 literals and an 8-byte copy");
        end
      end
      end_case();

      begin_case("abort in the middle of a pair");

      // X leaves room, then a faulty sequence follows X or the pair X and Y
      for (int kind = 0; kind < 4; kind++) begin
        for (int tail = 2; tail <= 12; tail += 5) begin
          for (int with_y = 0; with_y <= 1; with_y++) begin
            codec.clear();
            match_from(64, early_source(64, 16), 16);
            match_from(0, early_source(64, 16 + tail), 16 + tail);
            if (with_y) match_from(0, early_source(64, 16 - tail), 16 - tail < 4 ? 4 : 16 - tail);
            literal_count = codec.chance(50) ? codec.range(kind == 3 ? 1 : 0, 3) : codec.range(15, 300);
            code = faulty_sequence(kind, literal_count);
            if (with_y) add_block(code, $sformatf("X tail of %0d bytes, Y, fault %0d after %0d literals",
                                                  tail, kind, literal_count));
            else add_block(code, $sformatf("X tail of %0d bytes, fault %0d after %0d literals", tail,
                                           kind, literal_count));
            short_matches(codec.range(200, 1500));
            add_block(CODE_OK, "short matches");
          end
        end
      end

      // A match past byte 16384 after a pair
      codec.clear();
      codec.sequence_of(16, 1, BLOCK_LIMIT - 76);
      match_from(0, 5, 20);
      match_from(0, 30, 10);
      codec.raw(8'h0F);
      codec.raw(1);
      codec.raw(0);
      codec.raw(81);
      add_block(CODE_OVERRUN, "100-byte match past byte 16384 after a pair");
      codec.literal_block(40);
      add_block(CODE_OK, "40 literals");
      end_case();
    endfunction

    function void literal_runs();
      int run;
      int destination;
      int offset;
      int length;
      int choice;
      int endings[30] = '{15, 16, 17, 18, 29, 30, 31, 32, 33, 46, 47, 48, 49, 63, 64, 65, 127, 128,
                          254, 255, 256, 268, 269, 270, 271, 272, 285, 286, 299, 300};
      begin_case("literal runs of 15 to 300 bytes before a match");

      // every run length from 15 to 300, each followed directly by a match
      run = 15;
      while (run <= 300) begin
        codec.clear();
        while (run <= 300 && codec.plain.size() + run + 300 < BLOCK_LIMIT) begin
          destination = codec.plain.size() + run;
          choice = codec.range(0, 3);
          offset = choice == 0 ? codec.range(1, 16) : (choice == 1 ? run : codec.range(1, destination));
          choice = codec.range(0, 9);
          if (choice < 5) length = codec.range(4, 18);
          else if (choice < 7) length = codec.range(19, 60);
          else length = choice < 9 ? 19 : 274;
          codec.sequence_of(run, offset, length);
          run++;
        end
        codec.final_literals(codec.range(0, 3));
        add_block(CODE_OK, $sformatf("runs up to %0d literals, each before a match", run - 1));
      end
      end_case();

      begin_case("literal runs of 15 to 300 bytes at the end of a block");

      // each block ends on a long run after zero to three short sequences
      foreach (endings[i]) begin
        codec.clear();
        for (int k = codec.range(0, 3); k > 0; k--) begin
          destination = codec.plain.size() + 1;
          codec.sequence_of(codec.range(1, 6), codec.range(1, destination), codec.range(4, 20));
        end
        codec.final_literals(endings[i]);
        add_block(CODE_OK, $sformatf("ends on a run of %0d literals", endings[i]));
      end
      end_case();
    endfunction

    function void random_matches();
      int sizes[4] = '{BLOCK_LIMIT, BLOCK_LIMIT, 8000, 3000};
      begin_case("random short matches");

      // short sequences make pairs common
      foreach (sizes[i]) begin
        short_matches(sizes[i]);
        add_block(CODE_OK, $sformatf("%0d bytes of short matches", sizes[i]));
      end
      end_case();
    endfunction

    function void build();

      // fill both history sets so that stale rows differ from the right bytes
      begin_case("both history sets filled");
      for (int i = 0; i < 2; i++) begin
        codec.literal_block(BLOCK_LIMIT);
        add_block(CODE_OK, "16384 literals");
      end
      end_case();

      credits();
      woken_copies_case();
      register_reuse();
      cross_block();
      short_periods();
      block_ends();
      spare_register();
      decisions();
      ends_in_pair();
      literal_runs();
      random_matches();
    endfunction
  endclass

  string packing_case = "";
  int packing_case_first_error = 0;
  int packing_case_count = 0;
  string packing_misses[$];

  task automatic test_packing();
    PackingPlan plan;
    PackingStep step;
    int block;
    plan = new(codec);
    plan.build();
    start_up();

    foreach (plan.steps[i]) begin
      step = plan.steps[i];
      case (step.kind)

        // start a case
        STEP_CASE: begin
          packing_case = step.label;
          packing_case_first_error = error_count;
          packing_case_count++;
          note($sformatf("case %0d: %s", packing_case_count, packing_case));
        end

        // queue a block and its frame
        STEP_BLOCK: begin
          codec.clear();
          codec.compressed = step.compressed;
          codec.plain = step.plain;
          block = queue_block(step.code, codec.chance(50), {packing_case, ", ", step.label});
          note($sformatf("block %0d: %s", block, step.label));
        end

        // Wait for every queued frame. When the simulator goes on past errors, a hang is reset
        // away so that the cases behind it still run.
        STEP_SETTLE: begin
          wait_idle(PACKING_IDLE_LIMIT, packing_case);
          if (source_length.size() > 0 || frame_kind.size() > 0) begin
            note($sformatf("%s: decoder stuck, core reset", packing_case));
            #(core_period * 0.1);
            core_rst_n = 1'b0;
            wait_core_reset_active();
            wait_cycles(10);
            core_rst_n = 1'b1;
            while (core_in_reset()) @(negedge core_clk);

            // APB refuses accesses for two of its edges after the core reset ends.
            wait_cycles(60);
          end
        end

        // check the registers and report the case
        default: begin
          check_counters(packing_case);
          check_error_register(packing_case);
          apb_expect(REG_STATUS, 32'h1, '1, {packing_case, ": STATUS"});
          if (error_count > packing_case_first_error) begin
            packing_misses.push_back(packing_case);
            note($sformatf("%s: %0d errors", packing_case, error_count - packing_case_first_error));
          end else begin
            note($sformatf("%s: passed", packing_case));
          end
        end
      endcase
    end

    // report what the ports cannot show
    note({"not checked: credits and shared counts back to full, an empty replay table, which pieces ",
          "went out as pairs, one set for both pieces, and every lookup after the write it needs"});
    if (packing_misses.size() == 0) begin
      note($sformatf("all %0d cases passed", packing_case_count));
    end else begin
      note($sformatf("%0d of %0d cases missed", packing_misses.size(), packing_case_count));
      foreach (packing_misses[i]) note($sformatf("missed: %s", packing_misses[i]));
    end
  endtask
