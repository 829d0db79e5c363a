-- Copy pipeline, cycle by cycle

const
  WORD_BYTES: 2;
  WORDS: 8;
  BLOCK_BYTES: 16;
  BANKS: 4;
  LANES: 4;
  CHUNK_WORDS: 3;
  ENTRIES: 8;
  RESERVE: 4;
  RETRY_ON_REFUSAL: true;
  QUEUE_SLOTS: 2;
  FIFO_SLOTS: 2;
  COPIES: 3;
  FLUSH_AGE: 4;
  MAX_LITERALS: 3;
  MIN_MATCH: 4;
  MAX_MATCH: 6;
  LAST_STAGE: 6;

type
  Pos: 0..BLOCK_BYTES;
  Offset: 1..BLOCK_BYTES - 1;
  Length: MIN_MATCH..MAX_MATCH;
  Word: 0..WORDS - 1;
  Lane: 0..WORD_BYTES - 1;
  CopyId: 0..COPIES - 1;
  CopyCount: 0..COPIES;
  Stage: 2..LAST_STAGE;
  Age: 0..FLUSH_AGE;
  Bank: 0..BANKS - 1;
  BankFlags: array [Bank] of boolean;
  Allocation: 0..WORDS;

  CopyState: enum { Unborn, Queued, Parked, Active, Issued, Done };

  Copy: record
    state: CopyState;
    dest: Pos;
    offset: Offset;
    length: Length;
    issued: 0..MAX_MATCH;
    inflight: 0..LAST_STAGE;
    tag: CopyId;
    woken: boolean;
  end;

  Chunk: record
    valid: boolean;
    copy: CopyId;
    dest: Pos;
    size: 1..LANES;
    source: Pos;
    reads: 0..LANES;
  end;

  Entry: record
    used: boolean;
    valid: array [Lane] of boolean;
    age: Age;
  end;

var
  copies: array [CopyId] of Copy;
  created: CopyCount;
  pipe: array [Stage] of Chunk;
  active: CopyCount;
  entries: array [Word] of Entry;
  bank: array [Word] of boolean;

  parse_pos: Pos;
  literals_left: 0..MAX_LITERALS;
  match_pending: boolean;
  match_offset: Offset;
  match_length: Length;
  end_chosen: boolean;
  end_pushed: boolean;
  end_popped: boolean;
  block_length: Pos;
  finished: boolean;

-- Functions

function min2(a: Pos; b: Pos): Pos;
begin
  if a < b then return a; else return b; endif;
end;

function entry_count(): 0..WORDS;
var n: 0..WORDS;
begin
  n := 0;
  for w: Word do
    if entries[w].used then n := n + 1; endif;
  endfor;
  return n;
end;

function pipe_count(): 0..LAST_STAGE;
var n: 0..LAST_STAGE;
begin
  n := 0;
  for s: Stage do
    if pipe[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function free_entries(): -20..20;
begin
  return ENTRIES - entry_count() - CHUNK_WORDS * pipe_count();
end;

function complete(w: Word): boolean;
begin
  for b: Lane do
    if !entries[w].valid[b] then return false; endif;
  endfor;
  return true;
end;

function byte_visible(p: Pos): boolean;
var w: Word;
begin
  w := p / WORD_BYTES;
  if bank[w] then return true; endif;
  return entries[w].used & entries[w].valid[p % WORD_BYTES];
end;

function complete_waiting(): boolean;
begin
  for w: Word do
    if entries[w].used then
      if complete(w) then return true; endif;
    endif;
  endfor;
  return false;
end;

function queued_count(): CopyCount;
var n: CopyCount;
begin
  n := 0;
  for c: CopyId do
    if copies[c].state = Queued then n := n + 1; endif;
  endfor;
  return n;
end;

function parked_count(): CopyCount;
var n: CopyCount;
begin
  n := 0;
  for c: CopyId do
    if copies[c].state = Parked then n := n + 1; endif;
  endfor;
  return n;
end;

function fifo_count(): 0..COPIES + 1;
begin
  if end_pushed & !end_popped then return queued_count() + 1; endif;
  return queued_count();
end;

function unfinished(c: CopyId): boolean;
begin
  return copies[c].state = Parked | copies[c].state = Active | copies[c].state = Issued;
end;

function oldest_open(): CopyCount;
begin
  for c: CopyId do
    if copies[c].state != Done & copies[c].state != Unborn then return c; endif;
  endfor;
  return COPIES;
end;

-- Credits a chunk of copy c needs before it can issue
function credit_need(c: CopyId; oldest: CopyCount): 0..20;
begin
  if c = oldest then return CHUNK_WORDS; endif;
  return CHUNK_WORDS + RESERVE;
end;

function head_credit(free: -20..20; oldest: CopyCount; lit_accept: boolean): boolean;
var avail: -20..20;
begin
  avail := free;
  if lit_accept then avail := avail - 2; endif;
  for c: CopyId do
    if copies[c].state = Queued then return avail >= credit_need(c, oldest); endif;
  endfor;
  return false;
end;

-- Find the youngest older unfinished copy whose destination meets the source
function blocker(c: CopyId): CopyCount;
var first: Pos; last: Pos; found: CopyCount;
begin
  first := copies[c].dest - copies[c].offset;
  last := first + min2(copies[c].offset, copies[c].length) - 1;
  found := COPIES;
  for o: CopyId do
    if o < c & unfinished(o) then
      if copies[o].dest <= last & first < copies[o].dest + copies[o].length then
        found := o;
      endif;
    endif;
  endfor;
  return found;
end;

-- Build the next chunk of a copy at its running position
procedure next_chunk(c: CopyId; var k: Chunk);
var p: Pos; r: Pos; size: Pos;
begin
  p := copies[c].issued;
  k.valid := true;
  k.copy := c;
  k.dest := copies[c].dest + p;
  if copies[c].offset <= LANES then
    size := min2(LANES, copies[c].length - p);
    k.source := copies[c].dest - copies[c].offset;
    if p = 0 then
      k.reads := min2(copies[c].offset, copies[c].length);
    else
      k.reads := 0;
    endif;
  else
    r := p % copies[c].offset;
    size := min2(min2(LANES, copies[c].length - p), copies[c].offset - r);
    k.source := copies[c].dest - copies[c].offset + r;
    k.reads := size;
  endif;
  k.size := size;
end;

function reads_bank(k: Chunk; b: Bank): boolean;
begin
  if k.reads = 0 then return false; endif;
  for w: Word do
    if w % BANKS = b & w * WORD_BYTES <= k.source + k.reads - 1
       & k.source < (w + 1) * WORD_BYTES then
      return true;
    endif;
  endfor;
  return false;
end;

function aged_flush(b: Bank): boolean;
begin
  for w: Word do
    if w % BANKS = b & entries[w].used then
      if complete(w) & entries[w].age = FLUSH_AGE then return true; endif;
    endif;
  endfor;
  return false;
end;

function held_back(k: Chunk): boolean;
begin
  for b: Bank do
    if aged_flush(b) & reads_bank(k, b) then return true; endif;
  endfor;
  return false;
end;

-- Write one piece of a word; direct to the bank only when it is whole and the port is free
procedure write_piece(w: Word; first: Lane; last: Lane; var port: BankFlags;
                      var allocated: Allocation);
begin
  assert !bank[w] "byte written twice (bank)";
  if entries[w].used then
    for b: Lane do
      if b >= first & b <= last then
        assert !entries[w].valid[b] "byte written twice (merge buffer)";
        entries[w].valid[b] := true;
      endif;
    endfor;
    if complete(w) then entries[w].age := 0; endif;
  elsif first = 0 & last = WORD_BYTES - 1 & !port[w % BANKS] then
    port[w % BANKS] := true;
    bank[w] := true;
  else
    entries[w].used := true;
    for b: Lane do
      entries[w].valid[b] := b >= first & b <= last;
    endfor;
    if complete(w) then entries[w].age := 0; endif;
    allocated := allocated + 1;
  endif;
end;

procedure write_bytes(start: Pos; size: Pos; var port: BankFlags;
                      var allocated: Allocation);
var p: Pos; last: Pos; w: Word; piece_end: Pos;
begin
  p := start;
  last := start + size - 1;
  while p <= last do
    w := p / WORD_BYTES;
    piece_end := min2(last, (w + 1) * WORD_BYTES - 1);
    write_piece(w, p % WORD_BYTES, piece_end % WORD_BYTES, port, allocated);
    p := piece_end + 1;
  endwhile;
end;

procedure clear_copy(c: CopyId);
begin
  copies[c].state := Done;
  undefine copies[c].dest;
  undefine copies[c].offset;
  undefine copies[c].length;
  undefine copies[c].issued;
  undefine copies[c].inflight;
  undefine copies[c].tag;
  undefine copies[c].woken;
end;

procedure clear_chunk(var k: Chunk);
begin
  undefine k;
  k.valid := false;
end;

procedure reset_block();
begin
  for c: CopyId do
    undefine copies[c];
    copies[c].state := Unborn;
  endfor;
  created := 0;
  for s: Stage do clear_chunk(pipe[s]); endfor;
  active := COPIES;
  for w: Word do
    undefine entries[w];
    entries[w].used := false;
    bank[w] := false;
  endfor;
  parse_pos := 0;
  literals_left := 0;
  match_pending := false;
  undefine match_offset;
  undefine match_length;
  end_chosen := false;
  end_pushed := false;
  end_popped := false;
  undefine block_length;
  finished := false;
end;

startstate "idle"
  reset_block();
end;

-- Parser: choose the next sequence

ruleset literals: 0..MAX_LITERALS; offset: Offset; length: Length do
  rule "parse sequence"
    !end_chosen & literals_left = 0 & !match_pending & created < COPIES
    & parse_pos + literals + length <= BLOCK_BYTES
    & offset <= parse_pos + literals
  ==>
    literals_left := literals;
    match_pending := true;
    match_offset := offset;
    match_length := length;
  end;
end;

ruleset literals: 0..MAX_LITERALS do
  rule "parse last literals"
    !end_chosen & literals_left = 0 & !match_pending
    & parse_pos + literals <= BLOCK_BYTES & parse_pos + literals > 0
  ==>
    literals_left := literals;
    end_chosen := true;
  end;
end;

-- One core clock cycle

ruleset input_ready: boolean do
  rule "clock"
    !finished
    & (literals_left > 0 | match_pending | end_chosen)
  ==>
  var
    free: -20..20;
    oldest: CopyCount;
    candidate: CopyCount;
    retry: boolean;
    next: Chunk;
    issue: boolean;
    park_tag: CopyCount;
    lit_accept: boolean;
    lit_size: Pos;
    pop_end: boolean;
    port: BankFlags;
    allocated: Allocation;
    flush_word: CopyCount;
    best: Word;
    found: boolean;
    done_copy: CopyCount;
    need: 0..20;
    blocked: CopyCount;
  begin
    -- Sample credits and the literal handshake at the start of the cycle
    free := free_entries();
    oldest := oldest_open();
    lit_accept := input_ready & literals_left > 0 & free >= RESERVE + 2;
    undefine next;
    next.valid := false;
    issue := false;
    park_tag := COPIES;
    pop_end := false;
    retry := false;

    -- Pick the stage-1 candidate
    candidate := COPIES;
    if active < COPIES then
      candidate := active;
    else
      for c: CopyId do
        if candidate = COPIES & copies[c].state = Parked then
          if copies[c].woken then candidate := c; retry := true; endif;
        endif;
      endfor;
      if candidate = COPIES then
        if queued_count() > 0 & parked_count() < QUEUE_SLOTS
           & (!RETRY_ON_REFUSAL | head_credit(free, oldest, lit_accept)) then
          for c: CopyId do
            if candidate = COPIES & copies[c].state = Queued then candidate := c; endif;
          endfor;
        elsif queued_count() = 0 & end_pushed & !end_popped then
          pop_end := true;
        else
          for c: CopyId do
            if candidate = COPIES & copies[c].state = Parked then candidate := c; retry := true; endif;
          endfor;
        endif;
      endif;
    endif;

    -- Replay decision: source ranges, credits, aged flush
    if candidate < COPIES then
      if copies[candidate].issued = 0 then
        blocked := blocker(candidate);
      else
        blocked := COPIES;
      endif;
      if blocked < COPIES then
        park_tag := blocked;
      else
        next_chunk(candidate, next);
        need := credit_need(candidate, oldest);
        if lit_accept then
          issue := free - 2 >= need & !held_back(next);
        else
          issue := free >= need & !held_back(next);
        endif;
        if !issue then clear_chunk(next); endif;
      endif;
    endif;

    -- Stage 2: merge-buffer lookup and bank read
    for b: Bank do port[b] := false; endfor;
    if pipe[2].valid & pipe[2].reads > 0 then
      for p: Pos do
        if p >= pipe[2].source & p < pipe[2].source + pipe[2].reads then
          assert byte_visible(p) "copy read a byte that is not written yet";
        endif;
      endfor;
      for b: Bank do
        if reads_bank(pipe[2], b) then port[b] := true; endif;
      endfor;
    endif;

    -- Flush one complete entry per free bank, oldest first
    for b: Bank do
      if !port[b] then
        found := false;
        best := 0;
        for w: Word do
          if w % BANKS = b & entries[w].used then
            if complete(w) then
              if !found then
                best := w;
                found := true;
              elsif entries[w].age > entries[best].age then
                best := w;
              endif;
            endif;
          endif;
        endfor;
        if found then
          port[b] := true;
          bank[best] := true;
          undefine entries[best];
          entries[best].used := false;
        endif;
      endif;
    endfor;

    -- Age the complete entries left waiting
    for w: Word do
      if entries[w].used then
        if complete(w) & entries[w].age < FLUSH_AGE then
          entries[w].age := entries[w].age + 1;
        endif;
      endif;
    endfor;

    -- Stage 6: merge write and credit return
    done_copy := COPIES;
    if pipe[LAST_STAGE].valid then
      allocated := 0;
      write_bytes(pipe[LAST_STAGE].dest, pipe[LAST_STAGE].size, port, allocated);
      assert allocated <= CHUNK_WORDS "chunk used more entries than it reserved";
      alias c: copies[pipe[LAST_STAGE].copy] do
        c.inflight := c.inflight - 1;
        if c.state = Issued & c.inflight = 0 then
          done_copy := pipe[LAST_STAGE].copy;
          clear_copy(pipe[LAST_STAGE].copy);
        endif;
      endalias;
    endif;

    -- Wake the copies parked on a copy that completes now
    if done_copy < COPIES then
      for c: CopyId do
        if copies[c].state = Parked then
          if copies[c].tag = done_copy then copies[c].woken := true; endif;
        endif;
      endfor;
    endif;

    -- Apply the decision
    if pop_end then end_popped := true; endif;
    if candidate < COPIES then
      alias c: copies[candidate] do
        if park_tag < COPIES then
          c.state := Parked;
          c.tag := park_tag;
          c.woken := false;
        elsif issue then
          undefine c.tag;
          undefine c.woken;
          c.issued := c.issued + next.size;
          c.inflight := c.inflight + 1;
          if c.issued = c.length then
            c.state := Issued;
            active := COPIES;
          else
            c.state := Active;
            active := candidate;
          endif;
        endif;
      endalias;
    endif;

    -- Advance the pipeline
    pipe[6] := pipe[5];
    pipe[5] := pipe[4];
    pipe[4] := pipe[3];
    pipe[3] := pipe[2];
    if pipe[3].valid then
      undefine pipe[3].source;
      undefine pipe[3].reads;
    endif;
    pipe[2] := next;

    -- Parser: literals, then the sequence's descriptor, then the end marker
    if lit_accept then
      lit_size := literals_left;
      if lit_size > WORD_BYTES then lit_size := WORD_BYTES; endif;
      allocated := 0;
      write_bytes(parse_pos, lit_size, port, allocated);
      parse_pos := parse_pos + lit_size;
      literals_left := literals_left - lit_size;
    elsif input_ready & literals_left = 0 & match_pending & fifo_count() < FIFO_SLOTS then
      alias c: copies[created] do
        c.state := Queued;
        c.dest := parse_pos;
        c.offset := match_offset;
        c.length := match_length;
        c.issued := 0;
        c.inflight := 0;
      endalias;
      created := created + 1;
      parse_pos := parse_pos + match_length;
      match_pending := false;
      undefine match_offset;
      undefine match_length;
    elsif input_ready & literals_left = 0 & end_chosen & !end_pushed & fifo_count() < FIFO_SLOTS then
      end_pushed := true;
      block_length := parse_pos;
    endif;

    -- Block end: every copy visible, the last partial word flushed as it is
    if end_popped & oldest_open() = COPIES & pipe_count() = 0 & !complete_waiting() then
      for w: Word do
        if entries[w].used then
          assert (w + 1) * WORD_BYTES > block_length & w * WORD_BYTES < block_length
            "partial word left in the merge buffer at block end";
          bank[w] := true;
          undefine entries[w];
          entries[w].used := false;
        endif;
      endfor;
      for w: Word do
        assert bank[w] = (w * WORD_BYTES < block_length) "output word missing at block end";
      endfor;
      finished := true;
    endif;
  end;
end;

rule "next block"
  finished
==>
  reset_block();
end;

-- Properties

invariant "merge buffer within its entries"
  free_entries() >= 0;

invariant "replay queue within its slots"
  parked_count() <= QUEUE_SLOTS;

invariant "descriptor FIFO within its slots"
  fifo_count() <= FIFO_SLOTS;

liveness "block completes"
  finished;
