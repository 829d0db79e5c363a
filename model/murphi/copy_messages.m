-- Copy subsystem messages

const
  WORD_BYTES: 2;
  WORDS: 5;
  BLOCK_BYTES: 10;
  LANES: 4;
  CHUNK_WORDS: 3;
  ENTRIES: 8;
  RESERVE: 4;
  QUEUE_SLOTS: 2;
  COPIES: 2;
  MAX_LITERALS: 2;
  MIN_MATCH: 3;
  MAX_MATCH: 5;
  DEPTH: 1;

type
  Pos: 0..BLOCK_BYTES;
  Offset: 1..BLOCK_BYTES - 1;
  Length: MIN_MATCH..MAX_MATCH;
  Word: 0..WORDS - 1;
  Lane: 0..WORD_BYTES - 1;
  CopyId: 0..COPIES - 1;
  CopyCount: 0..COPIES;
  Credit: -20..20;

  Kind: enum {
    LitWrite, DescCopy, DescEnd, DescAbort,
    Park, Wake, Poll, Drop,
    Retry, Empty,
    Reserve, Grant, Refuse,
    Read,
    MergeWrite, Written,
    Flush,
    EndBlock, AbortBlock, BlockDone
  };

  Msg: record
    kind: Kind;
    copy: CopyId;
    tag: CopyId;
    start: Pos;
    size: 0..LANES;
    source: Pos;
    reads: 0..LANES;
    oldest: boolean;
    word: Word;
  end;

  Channel: record
    count: 0..DEPTH;
    slot: array [0..DEPTH - 1] of Msg;
  end;

  CopyState: enum { Unborn, Queued, Parked, Waiting, CreditWait, Active, Issued, Visible, Dropped };

  Copy: record
    state: CopyState;
    dest: Pos;
    offset: Offset;
    length: Length;
    issued: 0..MAX_MATCH;
    outstanding: 0..MAX_MATCH;
  end;

  EngineMode: enum { Run, Ending, Aborting, Closed };
  EntryState: enum { Open, Flushing };

  Entry: record
    used: boolean;
    state: EntryState;
    valid: array [Lane] of boolean;
  end;

var
  -- Channels, named by sender and receiver
  parser_merge: Channel;
  fifo: Channel;
  engine_replay: Channel;
  replay_engine: Channel;
  engine_merge: Channel;
  merge_engine: Channel;
  engine_bank: Channel;
  merge_bank: Channel;

  -- Parser
  parse_pos: Pos;
  literals_left: 0..MAX_LITERALS;
  match_pending: boolean;
  match_offset: Offset;
  match_length: Length;
  created: CopyCount;
  finish_chosen: boolean;
  abort_chosen: boolean;
  finish_pushed: boolean;

  -- Copy engine
  mode: EngineMode;
  copies: array [CopyId] of Copy;
  current: CopyCount;
  head_pending: boolean;
  refused: boolean;
  refused_young: boolean;
  asked: boolean;
  poll_pending: boolean;
  block_length: Pos;

  -- Replay queue
  parked: array [CopyId] of boolean;
  parked_tag: array [CopyId] of CopyId;
  parked_woken: array [CopyId] of boolean;

  -- Merge buffer and banks
  entries: array [Word] of Entry;
  reserved: 0..ENTRIES;
  literal_credit: 0..2;
  credit_changed: boolean;
  merge_closing: boolean;
  bank: array [Word] of boolean;
  block_done: boolean;
  block_error: boolean;

-- Channels

procedure send(var ch: Channel; m: Msg);
begin
  assert ch.count < DEPTH "channel overflow";
  ch.slot[ch.count] := m;
  ch.count := ch.count + 1;
end;

procedure take(var ch: Channel);
begin
  for i: 0..DEPTH - 1 do
    if i + 1 < ch.count then ch.slot[i] := ch.slot[i + 1]; endif;
  endfor;
  ch.count := ch.count - 1;
  undefine ch.slot[ch.count];
end;

function room(ch: Channel): boolean;
begin
  return ch.count < DEPTH;
end;

procedure message(var m: Msg; k: Kind);
begin
  undefine m;
  m.kind := k;
end;

-- Merge buffer functions

function min2(a: Pos; b: Pos): Pos;
begin
  if a < b then return a; else return b; endif;
end;

function used_entries(): 0..WORDS;
var n: 0..WORDS;
begin
  n := 0;
  for w: Word do
    if entries[w].used then n := n + 1; endif;
  endfor;
  return n;
end;

function free_entries(): Credit;
begin
  return ENTRIES - used_entries() - reserved - literal_credit;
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

-- Write bytes into entries; every piece allocates or merges
procedure merge_bytes(start: Pos; size: Pos; var allocated: 0..WORDS);
var w: Word;
begin
  for p: Pos do
    if p >= start & p < start + size then
      w := p / WORD_BYTES;
      assert !bank[w] "byte written twice (bank)";
      if !entries[w].used then
        entries[w].used := true;
        entries[w].state := Open;
        for b: Lane do entries[w].valid[b] := false; endfor;
        allocated := allocated + 1;
      endif;
      assert entries[w].state = Open "write into a word that is being flushed";
      assert !entries[w].valid[p % WORD_BYTES] "byte written twice (merge buffer)";
      entries[w].valid[p % WORD_BYTES] := true;
    endif;
  endfor;
end;

-- Engine functions

function unfinished(c: CopyId): boolean;
begin
  return copies[c].state = Parked | copies[c].state = Waiting | copies[c].state = CreditWait
       | copies[c].state = Active | copies[c].state = Issued;
end;

function oldest_open(): CopyCount;
begin
  for c: CopyId do
    if copies[c].state != Unborn & copies[c].state != Visible & copies[c].state != Dropped then
      return c;
    endif;
  endfor;
  return COPIES;
end;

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

function parked_count(): CopyCount;
var n: CopyCount;
begin
  n := 0;
  for c: CopyId do
    if copies[c].state = Parked then n := n + 1; endif;
  endfor;
  return n;
end;

procedure chunk_message(c: CopyId; var m: Msg);
var p: Pos; r: Pos;
begin
  p := copies[c].issued;
  m.copy := c;
  m.start := copies[c].dest + p;
  if copies[c].offset <= LANES then
    m.size := min2(LANES, copies[c].length - p);
    m.source := copies[c].dest - copies[c].offset;
    if p = 0 then m.reads := min2(copies[c].offset, copies[c].length); else m.reads := 0; endif;
  else
    r := p % copies[c].offset;
    m.size := min2(min2(LANES, copies[c].length - p), copies[c].offset - r);
    m.source := copies[c].dest - copies[c].offset + r;
    m.reads := m.size;
  endif;
end;

procedure park(c: CopyId; tag: CopyId; tagged: boolean);
var m: Msg;
begin
  message(m, Park);
  m.copy := c;
  if tagged then m.tag := tag; endif;
  send(engine_replay, m);
  copies[c].state := Parked;
  if current = c then current := COPIES; endif;
end;

procedure ask_credit(c: CopyId);
var m: Msg;
begin
  message(m, Reserve);
  m.copy := c;
  m.oldest := c = oldest_open();
  send(engine_merge, m);
  copies[c].state := Waiting;
  current := c;
  refused := false;
end;

procedure reset_block();
begin
  for c: CopyId do
    undefine copies[c];
    copies[c].state := Unborn;
    parked[c] := false;
    parked_woken[c] := false;
    undefine parked_tag[c];
  endfor;
  undefine parser_merge; parser_merge.count := 0;
  undefine fifo; fifo.count := 0;
  undefine engine_replay; engine_replay.count := 0;
  undefine replay_engine; replay_engine.count := 0;
  undefine engine_merge; engine_merge.count := 0;
  undefine merge_engine; merge_engine.count := 0;
  undefine engine_bank; engine_bank.count := 0;
  undefine merge_bank; merge_bank.count := 0;
  parse_pos := 0;
  literals_left := 0;
  match_pending := false;
  undefine match_offset;
  undefine match_length;
  created := 0;
  finish_chosen := false;
  abort_chosen := false;
  finish_pushed := false;
  mode := Run;
  current := COPIES;
  head_pending := false;
  refused := false;
  refused_young := false;
  asked := false;
  poll_pending := false;
  undefine block_length;
  for w: Word do
    undefine entries[w];
    entries[w].used := false;
    bank[w] := false;
  endfor;
  reserved := 0;
  literal_credit := 0;
  credit_changed := false;
  merge_closing := false;
  block_done := false;
  block_error := false;
end;

startstate "idle"
  reset_block();
end;

-- Parser

ruleset literals: 0..MAX_LITERALS; offset: Offset; length: Length do
  rule "parse sequence"
    !finish_chosen & literals_left = 0 & !match_pending & created < COPIES
    & parse_pos + literals + length <= BLOCK_BYTES & offset <= parse_pos + literals
  ==>
    literals_left := literals;
    match_pending := true;
    match_offset := offset;
    match_length := length;
  end;
end;

ruleset literals: 0..MAX_LITERALS; abort: boolean do
  rule "parse block end"
    !finish_chosen & literals_left = 0 & !match_pending
    & parse_pos + literals <= BLOCK_BYTES & parse_pos + literals > 0
    & (!abort | literals = 0)
  ==>
    literals_left := literals;
    finish_chosen := true;
    abort_chosen := abort;
  end;
end;

rule "parser literal write"
  literals_left > 0 & room(parser_merge) & literal_credit = 0
  & free_entries() >= RESERVE + 2
==>
var m: Msg; n: Pos;
begin
  n := min2(literals_left, WORD_BYTES);
  message(m, LitWrite);
  m.start := parse_pos;
  m.size := n;
  send(parser_merge, m);
  literal_credit := 2;
  parse_pos := parse_pos + n;
  literals_left := literals_left - n;
end;

rule "parser descriptor push"
  literals_left = 0 & match_pending & parser_merge.count = 0 & room(fifo)
==>
var m: Msg;
begin
  alias c: copies[created] do
    c.state := Queued;
    c.dest := parse_pos;
    c.offset := match_offset;
    c.length := match_length;
    c.issued := 0;
    c.outstanding := 0;
  endalias;
  message(m, DescCopy);
  m.copy := created;
  send(fifo, m);
  created := created + 1;
  parse_pos := parse_pos + match_length;
  match_pending := false;
  undefine match_offset;
  undefine match_length;
end;

rule "parser end push"
  literals_left = 0 & finish_chosen & !finish_pushed & parser_merge.count = 0 & room(fifo)
==>
var m: Msg;
begin
  if abort_chosen then message(m, DescAbort); else message(m, DescEnd); endif;
  m.start := parse_pos;
  send(fifo, m);
  finish_pushed := true;
end;

-- Copy engine

-- Take the head descriptor; a copy leaves the FIFO only once parked or granted its credits
rule "engine head"
  mode = Run & current = COPIES & fifo.count > 0 & !poll_pending
  & (!refused | credit_changed | fifo.slot[0].kind != DescCopy
     | (refused_young & fifo.slot[0].copy = oldest_open()))
  & (parked_count() = 0 | asked)
  & (fifo.slot[0].kind != DescCopy | parked_count() < QUEUE_SLOTS)
  & room(engine_replay) & room(engine_merge)
==>
var m: Msg; c: CopyId;
begin
  asked := false;
  m := fifo.slot[0];
  switch m.kind
  case DescCopy:
    c := m.copy;
    assert copies[c].state = Queued "head descriptor is not a queued copy";
    if blocker(c) < COPIES then
      take(fifo);
      park(c, blocker(c), true);
    else
      ask_credit(c);
      head_pending := true;
    endif;
  case DescEnd:
    take(fifo);
    mode := Ending;
    block_length := m.start;
  case DescAbort:
    take(fifo);
    mode := Aborting;
  else
    error "unexpected message in the descriptor FIFO";
  endswitch;
end;

-- Ask the replay queue for a woken copy, or for its oldest one when there is no descriptor to decide
rule "engine poll"
  (mode = Run | mode = Ending) & current = COPIES & !poll_pending & !asked
  & parked_count() > 0 & room(engine_replay)
==>
var m: Msg;
begin
  message(m, Poll);
  m.oldest := fifo.count = 0 | parked_count() = QUEUE_SLOTS | refused | mode = Ending;
  send(engine_replay, m);
  poll_pending := true;
end;

rule "engine issue chunk"
  mode != Closed & current < COPIES & copies[current].state = Active
  & room(engine_bank) & room(engine_merge)
==>
var m: Msg; c: CopyId;
begin
  c := current;
  undefine m;
  chunk_message(c, m);
  if m.reads > 0 then
    m.kind := Read;
    send(engine_bank, m);
  else
    m.kind := MergeWrite;
    send(engine_merge, m);
  endif;
  copies[c].issued := copies[c].issued + m.size;
  copies[c].outstanding := copies[c].outstanding + 1;
  if copies[c].issued = copies[c].length then
    copies[c].state := Issued;
    current := COPIES;
  else
    copies[c].state := CreditWait;
  endif;
end;

-- Ask for the next chunk's credits; a refused copy asks again once credits may have changed
rule "engine ask credit"
  mode != Closed & current < COPIES & copies[current].state = CreditWait
  & (!refused | credit_changed | (refused_young & current = oldest_open()))
  & room(engine_merge)
==>
  ask_credit(current);
end;

rule "engine receive from replay queue"
  replay_engine.count > 0 & room(engine_replay) & room(engine_merge)
==>
var m: Msg; c: CopyId;
begin
  m := replay_engine.slot[0];
  take(replay_engine);
  switch m.kind
  case Retry:
    c := m.copy;
    assert copies[c].state = Parked "retry of a copy that is not parked";
    poll_pending := false;
    if mode = Aborting then
      copies[c].state := Dropped;
    elsif blocker(c) < COPIES then
      park(c, blocker(c), true);
    else
      ask_credit(c);
    endif;
  case Empty:
    assert poll_pending "replay queue answered no poll";
    poll_pending := false;
    asked := true;
  else
    error "unexpected message from the replay queue";
  endswitch;
end;

rule "engine receive from merge buffer"
  merge_engine.count > 0 & room(engine_replay)
==>
var m: Msg; c: CopyId; v: Msg;
begin
  m := merge_engine.slot[0];
  take(merge_engine);
  c := m.copy;
  switch m.kind
  case Grant:
    assert current = c & copies[c].state = Waiting "credit grant not expected";
    if head_pending then
      assert fifo.slot[0].kind = DescCopy & fifo.slot[0].copy = c "granted head left the FIFO";
      take(fifo);
      head_pending := false;
    endif;
    copies[c].state := Active;
  case Refuse:
    assert current = c & copies[c].state = Waiting "credit refusal not expected";
    refused := true;
    refused_young := !m.oldest;
    if head_pending then
      head_pending := false;
      copies[c].state := Queued;
      current := COPIES;
    elsif copies[c].issued = 0 then
      park(c, c, false);
    elsif mode = Aborting then
      copies[c].state := Dropped;
      current := COPIES;
    else
      copies[c].state := CreditWait;
    endif;
  case Written:
    assert copies[c].outstanding > 0 "write acknowledge for a copy with nothing in flight";
    copies[c].outstanding := copies[c].outstanding - 1;
    if copies[c].state = Issued & copies[c].outstanding = 0 then
      copies[c].state := Visible;
      message(v, Wake);
      v.tag := c;
      send(engine_replay, v);
      asked := false;
    endif;
  else
    error "unexpected message from the merge buffer";
  endswitch;
end;

rule "engine end of block"
  mode = Ending & current = COPIES & oldest_open() = COPIES & !poll_pending
  & replay_engine.count = 0 & room(engine_merge)
==>
var m: Msg;
begin
  message(m, EndBlock);
  m.start := block_length;
  send(engine_merge, m);
  mode := Closed;
end;

-- Drop the parked copies once nothing of the block is in flight
rule "engine abort"
  mode = Aborting & current = COPIES & !poll_pending
  & engine_replay.count = 0 & replay_engine.count = 0 & engine_bank.count = 0
  & engine_merge.count = 0 & merge_engine.count = 0
  & !exists c: CopyId do copies[c].state = Issued endexists
==>
var m: Msg;
begin
  message(m, Drop);
  send(engine_replay, m);
  message(m, AbortBlock);
  send(engine_merge, m);
  for c: CopyId do
    if copies[c].state = Parked then copies[c].state := Dropped; endif;
  endfor;
  mode := Closed;
end;

-- Replay queue

rule "replay queue receive"
  engine_replay.count > 0
==>
var m: Msg; r: Msg; found: CopyCount;
begin
  m := engine_replay.slot[0];
  switch m.kind
  case Park:
    assert !parked[m.copy] "copy parked twice";
    parked[m.copy] := true;
    parked_woken[m.copy] := false;
    if isundefined(m.tag) then
      undefine parked_tag[m.copy];
    else
      parked_tag[m.copy] := m.tag;
    endif;
    take(engine_replay);
  case Wake:
    for c: CopyId do
      if parked[c] then
        if !isundefined(parked_tag[c]) then
          if parked_tag[c] = m.tag then parked_woken[c] := true; endif;
        endif;
      endif;
    endfor;
    take(engine_replay);
  case Poll:
    if room(replay_engine) then
      found := COPIES;
      for c: CopyId do
        if found = COPIES & parked[c] & parked_woken[c] then found := c; endif;
      endfor;
      if m.oldest then
        for c: CopyId do
          if found = COPIES & parked[c] then found := c; endif;
        endfor;
      endif;
      if found = COPIES then
        message(r, Empty);
      else
        message(r, Retry);
        r.copy := found;
        parked[found] := false;
        parked_woken[found] := false;
        undefine parked_tag[found];
      endif;
      send(replay_engine, r);
      take(engine_replay);
    endif;
  case Drop:
    for c: CopyId do
      if parked[c] then
        parked[c] := false;
        parked_woken[c] := false;
        undefine parked_tag[c];
      endif;
    endfor;
    take(engine_replay);
  else
    error "unexpected message at the replay queue";
  endswitch;
end;

-- Merge buffer

rule "merge accept literal write"
  parser_merge.count > 0
==>
var m: Msg; allocated: 0..WORDS;
begin
  m := parser_merge.slot[0];
  take(parser_merge);
  assert m.kind = LitWrite "unexpected message from the parser";
  assert !merge_closing "literal write after the block end";
  allocated := 0;
  merge_bytes(m.start, m.size, allocated);
  assert allocated <= 2 "literal write used more than two entries";
  literal_credit := 0;
  credit_changed := true;
end;

rule "merge receive from engine"
  engine_merge.count > 0 & room(merge_engine)
==>
var m: Msg; r: Msg; allocated: 0..WORDS; need: Credit;
begin
  m := engine_merge.slot[0];
  take(engine_merge);
  switch m.kind
  case Reserve:
    if m.oldest then need := CHUNK_WORDS; else need := CHUNK_WORDS + RESERVE; endif;
    credit_changed := false;
    if free_entries() >= need then
      reserved := reserved + CHUNK_WORDS;
      message(r, Grant);
    else
      message(r, Refuse);
      r.oldest := m.oldest;
    endif;
    r.copy := m.copy;
    send(merge_engine, r);
  case MergeWrite:
    assert reserved >= CHUNK_WORDS "merge write without reserved credits";
    allocated := 0;
    merge_bytes(m.start, m.size, allocated);
    assert allocated <= CHUNK_WORDS "chunk used more entries than it reserved";
    reserved := reserved - CHUNK_WORDS;
    credit_changed := true;
    message(r, Written);
    r.copy := m.copy;
    send(merge_engine, r);
  case EndBlock:
    merge_closing := true;
    block_length := m.start;
  case AbortBlock:
    merge_closing := true;
    block_error := true;
  else
    error "unexpected message at the merge buffer";
  endswitch;
end;

ruleset w: Word do
  rule "merge flush"
    entries[w].used & room(merge_bank) & entries[w].state = Open & (complete(w) | merge_closing)
  ==>
  var m: Msg;
  begin
    message(m, Flush);
    m.word := w;
    send(merge_bank, m);
    entries[w].state := Flushing;
  end;
end;

rule "merge block done"
  merge_closing & !block_done & used_entries() = 0 & merge_bank.count = 0 & reserved = 0
==>
begin
  if !block_error then
    for w: Word do
      assert bank[w] = (w * WORD_BYTES < block_length) "output word missing or extra at block end";
    endfor;
  endif;
  block_done := true;
end;

-- Banks: a copy read and a flush meet here in any order

rule "bank read"
  engine_bank.count > 0 & room(engine_merge)
==>
var m: Msg;
begin
  m := engine_bank.slot[0];
  take(engine_bank);
  assert m.kind = Read "unexpected message at the banks";
  for p: Pos do
    if p >= m.source & p < m.source + m.reads then
      assert byte_visible(p) "copy read a byte that is not written yet";
    endif;
  endfor;
  m.kind := MergeWrite;
  undefine m.source;
  undefine m.reads;
  send(engine_merge, m);
end;

-- The entry is released on the edge that writes the bank, so a lookup always finds the bytes
rule "bank write"
  merge_bank.count > 0
==>
var m: Msg; w: Word;
begin
  m := merge_bank.slot[0];
  take(merge_bank);
  assert m.kind = Flush "unexpected message at the banks";
  w := m.word;
  assert !bank[w] "word written to the bank twice";
  assert entries[w].used & entries[w].state = Flushing "flush of a word that is not flushing";
  if !block_error then bank[w] := true; endif;
  undefine entries[w];
  entries[w].used := false;
  credit_changed := true;
end;

rule "next block"
  block_done
  & parser_merge.count = 0 & fifo.count = 0 & engine_replay.count = 0 & replay_engine.count = 0
  & engine_merge.count = 0 & merge_engine.count = 0 & engine_bank.count = 0
  & merge_bank.count = 0
==>
  reset_block();
end;

invariant "merge buffer within its entries"
  free_entries() >= 0;

invariant "replay queue within its slots"
  parked_count() <= QUEUE_SLOTS;

liveness "block completes"
  block_done;
