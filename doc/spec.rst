Veranda-LZD specification
=========================

Veranda-LZD is a two-pass LZ4 block decompressor for ASAP7 at 1.0 GHz. It takes independent LZ4
blocks of up to 16,384 decoded bytes on a 128-bit AXI4-Stream and returns each decoded block as
one frame on a 256-bit AXI4-Stream. Sixteen copies sit in the analytics accelerator, each matched
to one DDR5-8000 sub-channel, so the target is 32 GB/s at 32 bytes a cycle, and the sustained
3:1 corpus must give at least 24 output bytes a cycle. The block also carries the accelerator's
result ring from west to east in two register stages.

The block is hardened flat as one level, ``lzd``, with about 50,000 placed instances and 12 SRAM
macros, production scan, memory BIST and an IEEE 1149.1 TAP. Ports, registers and the behaviour
seen at them are given in *Veranda-LZD interface*. This document gives the structure behind them,
the floorplan, the clocking and the sizes and margins that the design rests on.

Data flow
---------

A block is decoded in two passes. The parser walks the compressed stream, writes every literal to
its output position in the history set that belongs to the block, and queues one descriptor
(destination, offset, length) for every match. The copy engine then executes the matches against
the same history set. When the block is complete, the set is handed to the drain, which streams
it out while the next block decodes into the other set.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input buffer
     - ``lzd_in_buf``
     - AXI4-Stream slave, 64 x 128-bit FIFO in two 64x64 macros, byte count and end flag of each
       beat beside it
   * - Parser
     - ``lzd_parser``
     - byte window over the input, up to 16 compressed bytes a cycle, one sequence a cycle in the
       common case, literal writes, descriptor pushes, block checks, history set ownership
   * - Descriptor FIFO
     - ``lzd_desc_fifo``
     - 256 descriptors of 64 bits in two 128x64 macros, even entries in one and odd in the other
   * - Copy engine
     - ``lzd_copy``
     - issue, replay decision, bank reads, source rotate, short-offset replication, destination
       align
   * - Replay queue
     - ``lzd_replay``
     - 16 parked copies whose source is not yet written
   * - Write merge buffer
     - ``lzd_merge``
     - 32 entries of one 16-byte word with a byte mask, credits for the copy pipeline
   * - History
     - ``lzd_history``
     - two sets of four 256x128 single-port banks, set multiplexers, read registers
   * - Drain
     - ``lzd_drain``
     - reads a finished set two words a cycle, 256-bit AXI4-Stream master
   * - Ring
     - ``lzd_ring``
     - two register stages for 512 data and 64 control bits
   * - Registers
     - ``lzd_apb``, ``lzd_regs``
     - APB4 slave on ``apb_clk``, request and acknowledge crossing into the register file on
       ``core_clk``
   * - TAP
     - ``lzd_tap``
     - IEEE 1149.1 controller on ``tck``
   * - Memory BIST
     - ``lzd_bist``
     - March C- on all 12 macros at 1.0 GHz
   * - Wrappers
     - ``lzd_sram_sp256x128``, ``lzd_sram_rf128x64``, ``lzd_sram_rf64x64``, ``lzd_clock_gate``,
       ``lzd_sync``, ``lzd_reset_sync``
     - macros with their BIST collars, the clock gate, two-flop synchronizers

The number of copy byte lanes is the package parameter ``COPY_LANES``, and the throughput target
scales with it from 24 bytes a cycle at 32 lanes. More lanes do not raise the throughput past the
parser bound of one sequence a cycle (section Throughput), so a 32-lane build does not reach 24.

Input buffer and parser
-----------------------

The input buffer stores 64 beats in its two macros (low and high 64 bits) with the byte count and
end flag of each beat in flops beside them, and a three-beat prefetch queue in front of the
parser. A beat reaches the parser four cycles after it is accepted. ``s_axis_tready`` is high
while the buffer has room, unless the core is in reset or BIST runs. The byte count of the last
beat is taken from its highest set ``s_axis_tkeep`` bit.

The parser keeps a 64-byte window of four beats. A token with its extra length bytes, literals
and offset can need 18 bytes, and a beat slot refills only after the read position has left it,
so a 32-byte window could leave too few bytes for one sequence. The parser has four stages:

#. Position. The length of a token at every window position is decoded in parallel, so that the
   loop from one token to the next only selects the next position. In the common case a whole
   sequence is taken in one cycle: the token, up to 14 literals, the offset and one extra
   match-length byte taken as a guess. A literal run of 15 bytes or more takes the token and its
   first literal-length byte in one cycle, unless that byte is 255, and then goes at 16 literals a
   cycle. The offset is taken in the cycle of the last literal piece when both of its bytes are
   already in the window, and otherwise in a cycle of its own. Each further literal-length byte
   (runs of 270 bytes and more) and each match-length byte after a long run takes a cycle.
#. Extract. The literal write is issued, the destination is added up, and the offset and block
   end checks are computed.
#. Check. The first fault of the block is applied: the step behind it is dropped and the position
   stage is sent to discard the rest of the block. A guessed match-length byte that turns out to
   be 255 redirects the position stage at the cost of one cycle.
#. Descriptor. The descriptor is held until its literal write has been accepted, so that a
   descriptor, the end of block included, is always pushed in a cycle after its literals.

A block takes a history set when its first beat is in the window and the set has been released
by the drain. When several faults are possible, the first that the parser meets wins: a literal
run past byte 16,384 before truncation inside that run, and an offset fault before truncation
inside the match-length bytes. An input that ends right after a token whose literal field is 0
ends the block normally. The literal writes of an aborted block up to its fault may reach the
history, always inside the block and never twice to a byte, and the faulting match gets no
descriptor.

The descriptor FIFO holds 256 entries in its two macros, even entries in one and odd in the
other, with a three-entry prefetch on the pop side. A descriptor reaches the copy engine four
cycles after it is pushed.

Block checks
------------

The parser checks every sequence and aborts the block on an offset of zero, an offset larger
than the destination, a literal run or match that would end past byte 16,384, and an input that
ends inside a sequence. These checks also protect the history: an offset beyond the destination
would read the previous block's bytes, and a run past the end would wrap and write bytes twice.
An aborted block discards its input up to ``s_axis_tlast``, sends no decoded bytes and ends its
frame with a single beat whose ``m_axis_tkeep`` is zero and whose ``m_axis_tlast`` and
``m_axis_tuser`` are set. The code is kept in the ``ERROR`` register. *Veranda-LZD interface*,
section Compressed input stream, lists the codes and the two normal ends of a block.

History and the merge buffer
----------------------------

Each history set holds 16,384 bytes as 1,024 words of 16 bytes. A byte at address ``A`` lies in
word ``A[13:4]``, in bank ``A[5:4]`` at row ``A[13:6]``. Consecutive words therefore rotate through
the four banks, so a 32-byte source window, which spans at most three words, always falls in
three different banks.

The 256x128 macro writes all 128 bits of a word, and literal runs and matches end at arbitrary
bytes, so most words are written in two or more pieces. Every write goes through the merge
buffer. A partial write allocates an entry or merges into the entry of its word, and an entry is
flushed as one full-word write once all 16 bytes are valid. Every output byte of a well-formed
block is written exactly once, so every entry completes. At the end of a block the entry that
holds the last partial word is flushed as it is. Copy reads look up the buffer as well as the
bank and take the buffer's valid bytes, so a source byte is visible as soon as it is written.

The buffer is split into four partitions of eight entries, one for each bank, so that each
flush port and each lookup selects among eight entries rather than 32. In each cycle a partition
takes at most one copy word and one literal piece, and when both are for the same new word they
share one entry. The copy word can carry bytes of both pieces of a packed cycle (section Copy
engine). A full entry moves to the partition's flush register. A bank read wins over a flush to
the same macro, and a flush that has been refused three times raises an urgent flag, so that the
copy engine's decision avoids that bank for one cycle and no flush waits more than four cycles.
When a block ends, every entry of its set is flushed as it stands.

Each bank has a copy read register in its channel. It is loaded only in the cycle after a copy
read of that bank, so it keeps its word through idle cycles, flush writes and drain reads until
the next copy read. A copy piece can take a source word from this register instead of the macro
(section Kept words). While it does, the flush of that same word is refused for one cycle, as for
a read.

Merge-buffer size
~~~~~~~~~~~~~~~~~

At the target a sequence leaves about 1.5 partial words, each held for about nine cycles until
its other bytes arrive and it is flushed, and sequences arrive at about 0.75 a cycle. The mean
occupancy is therefore about 1.5 x 9 x 0.75 = 10 entries. The parser runs ahead of the copy
engine, and a blocked copy holds its neighbours' partial words longer, so 32 entries are
provided. The cycle model saw a peak of 22 on the corpus, and 48 entries gave no gain.

Credits
~~~~~~~

Entries are handed out by credit, so that the buffer can never fill with words that wait on
copies queued behind a blocked one. A chunk needs one free entry in each partition that it
writes, and it reserves them when it is issued. The two pieces of a packed cycle write at most one
word in each partition, so they reserve one entry in each partition that either of them writes,
checked once against the literal accepted in the same cycle and last cycle's reservation. The
merged write returns the reservation of a partition whose word already has an entry.

The plan held three entries of a shared pool back for the oldest unfinished copy. That can hang.
Take a chain of 32-byte matches at word boundaries, each reading the one before, while the parser
runs ahead until only three entries are free. Copy A writes 12 bytes at a word boundary, keeps
one entry for its partial word and returns two. Copy B follows with no literals between, is now
the oldest copy and needs three entries, but only two are free, and every held word waits for B
or a later copy, so nothing can flush. One more entry is needed for the partial word that the
previous copy leaves at the boundary.

With partitions the same rule is kept per bank. Entries held or reserved by the parser and by
younger copies stay at or below six in each partition, which leaves two in each partition for
the oldest copy that still has chunks to issue: one for its chunk and one for the boundary word
of the previous copy. Once everything in flight has drained, at most one entry of a partition is
held for a former oldest copy, so at least one is always free for the oldest copy, and it cannot
be starved. The parser's ``lit_ready`` is registered and needs two free entries in every
partition with the shared count at most four. A younger copy that is refused credits is moved
aside to a spare register, so that the oldest copy can take the decision slot.

A packed cycle charges an entry to the shared count only when every piece that writes its
partition is young, so an entry that the oldest copy needs anyway is never counted twice. The
class is kept per partition from the reservation to the write (``reserve_young`` and
``wr_young`` are four bits).

Copy engine
-----------

Every chunk of a copy reads its source from the match's first period, the ``offset`` bytes just
before its destination, at the running remainder of the destination's distance from the match
start. A chunk that would cross the end of that period is cut there. An overlapping match
therefore never waits on its own bytes, whatever its offset. A period that fits in the lanes
(offset up to ``COPY_LANES``) is read once and replicated for every chunk.

Replay decision
~~~~~~~~~~~~~~~

A copy is issued when every byte that it reads from its first period (the first period, or its
first ``length`` bytes when the match is shorter than its offset) is either below the written
watermark or outside the destination range of every unfinished copy (parked, or issued and not
yet written), and its merge-buffer credits are free. The decision is made once, for the first chunk, and
covers the whole period, so only the first chunk can wait on an earlier copy. A copy that fails
is parked in the replay queue with the tag of the youngest copy that blocks it, and the engine
goes on with the next descriptor. A parked copy is retried when the copy in its tag becomes
visible, and at no other time. It watches that copy from the cycle in which it is parked, so a
wake-up that coincides with parking is not lost. When the queue is full, no descriptor is popped
until it has room.

In the RTL every unfinished copy (parked, waiting, active or with chunks in flight) holds one of
the 16 slots of the replay table, and its whole destination range counts as unwritten until its
last chunk reaches stage 3. Each decision compares a candidate's first period with the
registered range of every valid slot of the same set, one comparator level and an OR tree, and
finds the youngest blocker through a 16 x 16 age matrix. A parked copy watches its blocker's slot
in every cycle, and a freed slot is reused only a cycle later, so a wake-up cannot be lost. New
copies take the lowest free slots. A parked copy is ready in the cycle in which the copy in its
tag is released. Retries go ahead of new descriptors, oldest first, and one ready copy enters the
candidate register a cycle, in the cycle after it is ready at the earliest.

The table takes up to two new copies a cycle, the candidate's and the next candidate's, and the
candidate's is the older in the age matrix. When only one slot is free, only the candidate's copy
is taken in. It also takes two finishes (a copy has issued its last chunk) and two releases (a
last chunk has reached stage 3) a cycle, one for each piece, and a parked copy's wake-up sees
both releases. The age answers that decide which copy is the oldest with chunks left leave out
every copy that issues its last chunk in that cycle.

A period that fits in the lanes is read once and replicated, and each chunk then covers the
largest multiple of the offset that fits in the lanes. A longer period is read again for each
chunk and cut at the period's end.

Descriptor intake
~~~~~~~~~~~~~~~~~

The copy engine takes in one descriptor a cycle from the descriptor FIFO into a queue of three.
Two registers behind it hold the copies whose decisions are made: the candidate and the next
candidate. Each is checked against the replay table in every cycle, so two replay decisions are
made a cycle, side by side. A copy enters the candidate from the replay queue (a woken parked
copy, oldest first), else from the next candidate, else from the queue head, and the next
candidate is then filled from the queue. Both can take a new descriptor in the same cycle, so
two descriptors can leave the queue in one cycle.

A candidate that passes moves to the active register, which issues its chunks, in the cycle
after its decision. A candidate that fails is parked, so at most one copy is parked a cycle. The
next candidate is never parked, and moves to the active register only in a cycle in which the
candidate ends as the second piece. An end-of-block or abort descriptor is taken only at the
queue head and only when no block end is pending, so two block ends never meet in one cycle.

Packed issue
~~~~~~~~~~~~

In each cycle the copy engine can issue two pieces that together move at most ``COPY_LANES``
bytes. The first is the active copy's chunk. When that chunk is the copy's last and leaves lanes
free, the candidate's first chunk, cut to the free lanes, can go with it as the second piece. If
the candidate's copy has bytes left, it becomes the active copy in the next cycle. If it ends, the
next candidate becomes the active copy instead. When no copy is active, the candidate's first
chunk goes alone in the same way, with all lanes free. A chunk that ends a long period but not its
copy has no second piece.

The second piece is issued only when all of the following hold:

- The candidate passes its check with the slots released in the last cycle still counted. Its
  first stage is the cycle of its decision, one cycle earlier than through the active register,
  and the held releases keep the dependent lookup after the blocker's write. A candidate that
  passed in an earlier cycle has no such limit.
- It lies in the active copy's history set.
- The two pieces write at most one word in each bank, and read at most one word in each bank
  (the same word may serve both).
- The merge buffer has an entry for every partition that only the second piece writes, charged
  as for the active chunk (section Credits).
- It reads no bank whose urgent flush is being refused, as for the active chunk.
- The spare register is empty, so that a preempted copy is restored before any new copy starts.
- For a period of at most ``COPY_LANES`` bytes, the piece ends the copy or covers a whole number
  of periods, so that the rest of the copy starts at phase 0 of the stored pattern. When no
  period fits in the free lanes there is no second piece.

After a second piece of a long period, the copy's next chunk takes the smallest of the lanes,
the bytes left in the period and the bytes left in the copy, and its source moves on by the
second piece's length. A second piece that fails changes nothing: the candidate stays where it is
and is decided again as usual. Both pieces run down one pipeline. Stage 4 rotates each piece's source out of the same
four-bank window, stage 5 replicates and aligns each to its destination, and stage 6 merges them
byte by byte into one write for each bank. The pattern register is loaded from the second piece
when there is one, because only its copy can continue.

Kept words
~~~~~~~~~~

A source word that a piece of the previous cycle read or kept, in the same set, is taken from
the bank's read register without a new read. The kept word still gets its own merge-buffer
lookup in stage 3, so bytes written after the register was loaded are seen. The bank counts as
used by the keeping piece in its stage 2: the other piece of its cycle may use that bank only for
the same word, so the register is not reloaded before stage 4, and the flush of that word is
refused in that cycle, so its bytes cannot leave the merge buffer before the lookup. A kept word
is subject to the urgent flag like a read.

The parser writes a sequence's literals before it queues the sequence's match, so bytes below the
current descriptor's destination are unwritten only inside unfinished copies' ranges. A copy's
source always lies below its own destination and destinations increase, so a copy never writes a
byte that an earlier copy still has to read. Only read-after-write hazards exist.

Copy loop
~~~~~~~~~

From the decision to the bytes being written takes six cycles, within the limit of seven cycles
from a copy's decision to its bytes being visible to a dependent copy. The RTL releases a copy's slot
when its last chunk reaches stage 3, because the merge-buffer lookup of a later chunk is made in
its own stage 3, after the earlier chunk's write. A dependent copy is therefore issued four
cycles after the last chunk of its source at the earliest, through the active register or as a
second piece. Both pieces of a cycle follow this table.

A copy that is parked on its source meets that earliest cycle when nothing else holds it. It is
ready at the release, two cycles after the source's last chunk, and is the candidate in the next
cycle, where the held releases keep it from going as a second piece (section Packed issue). It
passes there and issues from the active register in the cycle after. A second copy parked on the
same source is the candidate one cycle after the first and has no held release against it, so it
can go as the second piece beside the first copy's chunk when that chunk is the first copy's last.
Two short copies that read the same source are therefore both issued four cycles after its last
chunk.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - replay decision against the watermark, the in-flight and parked ranges, and the credits
   * - 2
     - bank address through the set, flush and BIST multiplexers to the macro pins, sampled by the
       macro itself
   * - 3
     - macro read, read data registered in the channel, merge-buffer lookup
   * - 4
     - source rotate across the three-word window
   * - 5
     - short-offset replication and destination align, byte mask
   * - 6
     - write into the merge buffer
   * - 7
     - the written bytes can be looked up

The macro's own input register is the stage-2 register, so the path from the decision flops to
the macro's address pins, about 80 um up the channel, must close in one cycle. With the macro's
setup of 50 ps, the 10% macro derate, 30 ps of uncertainty and a flop's clock-to-output, about
500 ps remain at the slow corner for the multiplexers and the wire.

Throughput
----------

Three limits apply, and the smallest decides:

- The parser takes one sequence a cycle, so output is at most the mean sequence length a cycle.
- The copy engine issues up to two pieces a cycle that together move at most ``COPY_LANES``
  bytes.
- Each bank does one access a cycle. A sequence writes its output once, word by word, and reads
  two or three source words. A sequence of 30 to 36 output bytes costs about five accesses, so
  four banks bound the rate at 4 / 5 x 30 to 36, that is 24 to 28.8 bytes a cycle.

The fixed 3:1 corpus (eight 16 KB blocks of generated log and table records, made by the standard
LZ4 compressor at its default level) has short sequences: 1.26 literals and a 12.2-byte match on
average, 13.4 bytes in all. A ratio of 3:1 with about one literal per sequence leaves room for
little else, because each sequence also costs a token and a two-byte offset. The parser bound is
then 13.4 bytes a cycle, and at 32 lanes the four single-port banks bound every variant of the
cycle model at 21 to 22 bytes a cycle, below 24.

The target scales with ``COPY_LANES``: 24 bytes a cycle at 32 lanes is 12.0 at 16 lanes, where
the banks are far from their bound. With one chunk a cycle, a 12-byte match leaves four of the 16
lanes idle, and the copy engine bound the first design at 10.13 bytes a cycle. The design as
built fills those lanes with a second piece and takes long literal runs faster, and gives 12.03.

At 16 lanes the copy engine sends a second piece into the lanes that a copy's last chunk leaves
(section Packed issue), and the parser takes long literal runs with fewer cycles (section Input
buffer and parser). The table gives the testbench's workload, measured from the first input beat
to the last output beat, so it includes the 512-cycle drain of the last block, and the cycle
model's case *16, packed issue as built* on the same corpus.

.. list-table:: Workload at 16 lanes
   :header-rows: 1

   * - Design
     - Testbench (bytes a cycle)
     - Cycle model (bytes a cycle)
   * - one chunk a cycle
     - 10.13
     - 10.30
   * - and long literal runs
     - 10.17
     -
   * - and two pieces a cycle
     - 11.81
     -
   * - and kept source words
     - 12.03
     - 12.26

The margin is 28 cycles of 10,893, so the target is met with almost nothing in hand. Most of the
remaining loss is in second pieces that need another word of a bank that the first piece reads
or keeps, which happens in about four of every ten cycles in which a second piece could go. The
parser bound of the model is 13.1 bytes a cycle. The cycle model is 2% optimistic against the
testbench, both for the first design and for the design as built.

The drain reads two words a cycle from the other set, so it never contends with decoding. A
block of 16 KB drains in 512 cycles.

Drain
-----

The drain starts a frame when the copy engine reports a finished set. It reads words ``2k`` and
``2k + 1`` in each cycle from banks ``2k mod 4`` and ``2k + 1 mod 4`` of that set, and holds the
read data in a three-entry skid buffer behind the port register, so that back-pressure never
loses a beat and a full-rate frame has no gaps. The first beat is valid five cycles after the
drain takes the block, and when the next block is already decoded, its frame follows after at most
one idle cycle. Bytes outside ``m_axis_tkeep`` are 0 on every beat, the empty beat of an empty or
aborted block included. What ``m_axis_tdata`` holds while ``m_axis_tvalid`` is low is given in
*Veranda-LZD interface*, section Output stream. When the last beat is taken, the set is released
to the parser. ``m_axis_tready`` arrives 550 ps into the cycle, so the drain works out its skid
selects from its registers for both values of the ready and lets the ready pick one of the two
last.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns (10 ns in the scan modes)
     - everything but the two below
   * - ``apb_clk``
     - 10 ns
     - APB front end
   * - ``tck``
     - 20 ns
     - TAP

The three clocks are asynchronous to each other in ``func``, ``bist`` and ``tap``. In the scan
modes the tester drives ``core_clk`` and ``apb_clk`` from one waveform, so they are timed together
there and the lockup latches between them get hold checks. Uncertainty is 30 ps for setup and
10 ps for hold.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``apb_clk``
     - ``core_clk``
     - request level, then address, write data and strobes
     - two-flop synchronizer, data held and qualified by the synchronized request
   * - ``core_clk``
     - ``apb_clk``
     - acknowledge level, then read data and error
     - two-flop synchronizer, data held and qualified by the synchronized acknowledge
   * - ``core_clk``
     - ``apb_clk``
     - core reset state
     - two-flop synchronizer
   * - ``tck``
     - ``core_clk``
     - two BIST start request levels
     - two-flop synchronizer each, four-phase with the acknowledges below
   * - ``core_clk``
     - ``tck``
     - two BIST start acknowledge levels
     - two-flop synchronizer each
   * - ``tck``
     - ``core_clk``
     - status snapshot request
     - two-flop synchronizer, two-phase with the acknowledge below
   * - ``core_clk``
     - ``tck``
     - status snapshot acknowledge, then the held BIST status
     - two-flop synchronizer, snapshot held and qualified by the synchronized acknowledge
   * - ``tck``
     - ``core_clk``, ``apb_clk``
     - ``test_mode``
     - static, set through the TAP before scan

The APB handshake is four-phase. The front end raises the request, the core performs the access
once and raises the acknowledge, the front end ends the transfer and drops the request, and the
core drops the acknowledge. The front end's acknowledge synchronizer resets to 1, so after an APB
reset it waits for the real acknowledge to be low before it starts an access.

The core's request synchronizer and acknowledge have no reset, so a core reset never drops an
acknowledge that the front end may already have seen. An access that is pending when a core reset
starts is performed once more after the reset. Read data and error are loaded only while the
acknowledge is low, so a read repeated with the acknowledge already up keeps the value from before
the reset, and the read data never changes while the front end can take it.

Resets
~~~~~~

``core_rst_n`` and ``apb_rst_n`` are synchronized into their domains and then used as synchronous
resets. A domain is in reset while its synchronized reset is asserted, and ``s_axis_tready``,
``m_axis_tvalid`` and ``apb_pready`` are gated with that signal directly, so that no transfer is
accepted in the cycle in which reset takes effect. ``trst_n`` resets the TAP flops directly, since
they are not scanned, and its release is timed against ``tck`` as recovery and removal. The ring
flops have no reset and keep passing data during a core reset. What each reset alone does at the
ports, including the output frame cut by a core reset, is given in *Veranda-LZD interface*,
section Resets.

In the scan modes ``test_mode`` bypasses each reset synchronizer, so that the tester drives the
synchronous resets directly. The bypass selector is an inverter and an AOI22 cell instantiated in
the synchronizer, because synthesis merged a written selector into the registers' reset gates,
and case analysis on ``test_mode`` then no longer cut the raw resets from the registers in the
mission modes.

Clock gating
~~~~~~~~~~~~

Register groups on ``core_clk`` that load in only some cycles are clocked through clock gates, and
every idle macro is kept from seeing a clock edge. Each gate is an ``lzd_clock_gate``, the kit's
latch-based integrated clock gate (ICGx1). Its enable is latched while the clock is low, and its
test enable is ``scan_en``, so that shift opens every gate and capture tests the functional
enables. A gated register has no feedback multiplexer where the gate's enable is exactly its load
condition. Where only part of a group loads in a cycle, as with the byte enables of a merge entry,
the inner multiplexer stays and the gate saves the clock of the whole group in every other cycle.
A group with a synchronous reset has ``rst`` in its gate's enable, so reset still acts. The
drain's skid entries and output data load on ``m_axis_tready``, which arrives 550 ps into the
cycle, too late for an enable that the gate needs well before the registers' clock edge. Their
gates therefore open on registered conditions, whenever a beat arrives or the skid holds one, and
the registers keep their own load select.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 16 30 30 8 8

   * - Unit
     - Group
     - Enable
     - Gates
     - Flops each
   * - Merge buffer
     - entry (data, mask, full, set, row, shared)
     - a copy or literal write selects the entry
     - 32
     - 155
   * -
     - literal stage
     - a literal is accepted
     - 1
     - 609
   * -
     - flush register of a bank
     - a full entry is moved to the flush register
     - 4
     - 145
   * -
     - lookup result of a bank
     - a lookup, the cycle after one, or reset
     - 4
     - 144
   * - History
     - copy read data of a bank
     - a copy read of the bank in the cycle before
     - 4
     - 128
   * -
     - drain read data of a bank
     - a drain read of the bank in the cycle before
     - 4
     - 128
   * - Drain
     - skid entry
     - a beat arrives, or the skid holds one
     - 3
     - 267
   * -
     - output data
     - a beat arrives, or the skid holds one
     - 1
     - 256
   * -
     - frame record, row pair
     - a frame is accepted, a row pair is issued
     - 3
     - 16 to 20
   * - Copy engine
     - descriptor queue entry
     - the entry is written or shifted
     - 3
     - 49
   * -
     - candidate, next, active and spare copy
     - each register's load
     - 4
     - 108 to 122
   * -
     - read row, lookup row
     - a read is issued, a lookup is made
     - 2
     - 32
   * -
     - piece stages 2 to 5
     - the piece is issued, or valid in the stage before
     - 8
     - 35 to 157
   * -
     - pattern, write data and row
     - a period is read, a write leaves stage 5
     - 2
     - 128, 544
   * -
     - write mask
     - a write, the cycle after one, or reset
     - 1
     - 64
   * - Replay table
     - slot (set, destination, ends, start)
     - the slot is allocated
     - 16
     - 58
   * -
     - blocker and cleared flag of each parked copy, age matrix
     - a copy is parked, a slot is allocated
     - 2
     - 80, 120
   * - Input buffer
     - beat register
     - a beat is accepted
     - 1
     - 151
   * -
     - side bytes, four entries a gate
     - a beat writes one of the four entries
     - 16
     - 24
   * -
     - read queue entry
     - a read lands in the entry
     - 3
     - 134
   * - Parser
     - window slot
     - a word is loaded into the slot
     - 4
     - 128
   * -
     - step, literal, check and output registers
     - the stage takes a new value
     - 4
     - 55 to 204
   * -
     - destination and match length
     - a sequence is extracted, or reset
     - 1
     - 31
   * - Descriptor queue
     - write register, read queue entry
     - a push, a read landing in the entry
     - 4
     - 64 to 71
   * - BIST engine
     - March state, status
     - BIST runs, starts or ends, or reset
     - 2
     - 16, 112
   * - Register file
     - read data, counters
     - an access, the counter's event or clear, or reset
     - 4
     - 32 to 33
   * - Macro wrappers
     - BIST collar (operation's address, data and write flag, compare address and data)
     - BIST mode, or the cycle after it
     - 12
     - 14 to 19
   * -
     - macro clock (256x128 ``clk``, register files' ``wclk`` and ``rclk``)
     - the macro's chip, write or read enable
     - 16
     - macro

That makes 161 gates, 145 of them in front of 14,575 flops and 16 in front of the 12 macros. By
the kit's Liberty a closed gate's clock pin costs about as much as one or two flops' clock pins, so
a gate pays from a few flops on. Groups of fewer than 16 flops stay ungated to keep the gate count
down, except the BIST collars of 14 to 19 flops, which outside BIST would otherwise be clocked in
every cycle for nothing.

These registers stay on the free clock:

- the ring's 1,152 flops, which keep their exact two-cycle latency and are clocked in every cycle;
- valid bits, counters, state machines, pointers and every other register with a reset that
  forms a group of fewer than 16 flops, and the parser's remaining-literal count, whose load
  condition is the deepest enable of the parser;
- the synchronizers and the reset synchronizer;
- the APB front end's 59 flops on ``apb_clk`` at 10 ns and the TAP's 244 flops on ``tck``, whose
  clock power is below 0.1 mW;
- in the macro wrappers, each collar's mode flag, chip and write enables, compare-valid flag and
  fail flag and address, which have a reset;
- in the replay table, the parked, woken and released flags, so that a blocker's release is
  recorded in its own cycle whatever the gates do.

Most gated registers take the same value in every cycle as without the gate. These may hold an
older value in cycles where nothing reads them: the literal stage and the copy engine's piece
stages, rows and write data while their valid bits are clear, the descriptor queue entries while
empty, the drain read data of the history, the BIST collar registers outside BIST, and a merge
entry's full flag before the entry is first written. One of them shows at a port, in what
``m_axis_tdata`` holds while ``m_axis_tvalid`` is low (*Veranda-LZD interface*, section Output
stream).

A merge entry's set, row, mask and full flag keep their values after the entry is flushed, until
it is next allocated, as they did without the gate, and every reader (the flush selection, the
lookups and the sets' empty flags) takes them together with the entry's valid bit. The parser's
destination loads, in the same enable as every sequence, the destination of the next sequence,
which is 0 for the first sequence of a block, so an aborted block leaves no destination behind.
A BIST collar's gate loads the operation at every edge of BIST mode, one cycle before the
collar's mode flag lets it reach the macro, and the compare registers at the edge after, while
the chip enable and the compare-valid flag that decide whether anything happens stay on the free
clock with their reset. A collar that still holds an old operation from power-up, a scan load or a
reset in mid-BIST therefore never drives its macro or its compare.

An idle macro would otherwise be the block's largest load on the clock. The macro models charge
1.345 pJ for every clock edge whether or not the macro is accessed (44.59 mW of the 70.00 mW that
the block drew idle after reset without gates, run record *Power baseline of release 1.0*), and a
gate on the macro's own enable removes that power in every cycle without an access. That figure
rests on the kit's placeholder macro models, so it is an estimate. Decode power takes the
requirement's figures for the macros and does not move with it. In BIST the enable is the BIST
operation, so the March test reaches every macro as before.

The tree builder builds each macro's gated branch, the gate and a buffer at the macro's clock pin,
and balances it against the registers. The flow then moves each macro gate two buffers up the
tree, so that the macros are clocked a little before their registers, as they were without gates,
because the macro reads reach the copy engine's read register within the cycle. The gated port
registers (``m_axis_tdata`` and the input beat register) and their free companions (the ring, the
stream controls) are balanced by the tree builder alike. The layout report after each stage gives
the gates, the flops behind each, the insertion delay and skew of gated and free registers at both
corners, the macro clock pins' offset from the registers' mean and the port registers' largest
offset from it, which sign-off limits to 30 ps.

Each gate's enable is timed as a clock-gating setup and hold check in every mode. The gate sees
the clock earlier than the flops behind it, by its own delay and that of the tree below it, so an
enable has that much less time than a register's data input. The clock trees are built through
the gates, and the tree builder balances the gated branches against the free ones.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - Case analysis
     - Paths timed
   * - ``func``
     - 1.0 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - mission paths
   * - ``scan_shift``
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - shift paths, lockup latches
   * - ``scan_capture``
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 1
     - capture paths
   * - ``bist``
     - 1.0 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - BIST engine to macros
   * - ``tap``
     - 1.0 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - TAP registers and their crossings

``apb_clk`` runs at 10 ns and ``tck`` at 20 ns in every mode. ``test_mode`` is the ``SCAN_CFG``
register of the TAP, so the tester sets up scan through the TAP and then shifts through the scan
ports.

Test
----

Full scan replaces every flop on ``core_clk`` and ``apb_clk``, ring flops included, with 16
chains whose lengths are within 2% of each other. TAP flops are not scanned, since the TAP sets
up the test. Chains are ordered by placement after the first global placement, with a lockup
latch wherever a chain passes from one clock to another. A synchronizer's first stage shifts only
into its own second stage, so no chain ends on a first stage and no lockup latch follows one.
Every clock gate takes ``scan_en`` on its test enable, so all gates are open in shift, and in
capture each gate follows its functional enable.

BIST runs March C- on all 12 macros at once, 2,560 operations over 256 addresses. Each macro
reports pass or fail and its first failing address, readable over APB and in the TAP's
``BIST_STATUS``. The start rules are given in *Veranda-LZD interface*, section Memory BIST. Each collar
registers the broadcast operation once, the macro clocks in the next cycle, and the read data is
compared in the cycle after that. The 128- and 64-word collars ignore addresses at or above their
depth. ``status_done`` rises 2,564 cycles after the cycle that accepted the start. The fail flags
and addresses are loaded at the end of the run. While ``scan_en`` is high, the 256x128 collars
hold the macro's chip enable low, so that shifting cannot write the history.

The TAP's BIST start is a four-phase request to the core, so that a TAP reset cannot look like a
start. The TAP has two request channels and gives each start to the first free one, because the
least DR sequence from one start to the next (five ``tck`` edges) is shorter than a handshake
(six). Each start therefore reaches the core, which accepts or refuses it. A request that is
pending across a core reset is acknowledged and dropped.

The TAP takes the core's BIST status through a two-phase snapshot handshake. The TAP flips its
request, the core loads the status into a snapshot register and returns the request level as its
acknowledge, and once the acknowledge is synchronized the TAP copies the snapshot and flips the
request again. The snapshot and the acknowledge have no reset, and the core loads a snapshot only
on a new request, so the snapshot is stable while the TAP copies it. While ``tck`` runs a new copy
is taken every three ``tck`` cycles, so the copy follows the status within six ``tck`` cycles,
whatever changed while ``tck`` was stopped, and from power-up. The first copy after ``tck``
starts can hold the contents of the snapshot from before, until the next copy replaces it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``u_history/u_set{0,1}_bank{0..3}``
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - history, bank = word address bits [1:0]
   * - ``u_desc_fifo/u_ram{0,1}``
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - descriptors
   * - ``u_in_buf/u_ram{0,1}``
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.00
     - input data, 64 bits each

Macro area is 8 x 1,404.5 + 2 x 280.9 + 2 x 234.1 = 12,266 um\ :sup:`2`. The kit ships only
typical timing for these macros, so they carry a 10% derate at every corner, and the power and IR
figures that use them are estimates. The project's own behavioural model of each macro has the
LEF's pin names and plain write behaviour, and is used in simulation and for BIST on the final
netlist.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall at 52% utilization, fixed at RTL
freeze. With ``A`` the standard-cell area in um\ :sup:`2`, the core width is

.. math::

   W = \sqrt{1.6 \, (A + 12{,}266) / 0.52}

and the height is ``W / 1.6``. Standard cells of 6,500 to 8,000 um\ :sup:`2` give a core between
237 x 148 and 250 x 156 um.

The outline was fixed from the routed layout of the frozen RTL, with ``A`` the routed cell and tap
area of 12,739.5 um\ :sup:`2`: ``W`` = 277.38 um, rounded up to 277.452 x 173.61 um (whole pairs of
sites and whole rows). With margins of 2.16 um the die is 281.772 x 177.930 um, 0.0501 mm\ :sup:`2`.
The floorplan takes these sizes from the flow settings and prints the estimate from synthesis
beside them.

The RTL was first frozen at commit b94580a, and the outline with it. The throughput goal was then
still missed, so the copy engine and the parser were changed for it (section Throughput). The
logic last changed at commit cb246a3, and the RTL is frozen at commit b729b33, which adds
assertions only and gives the same netlist. The outline was kept: the packed engine adds about
1,400 um\ :sup:`2` of cells, and the released layout is at 54.9% of the core.

For release 1.1 the RTL is frozen again at commit 87300f9, which adds the clock gates (section
Clock gating). The review of the gating plan (DR-30 to DR-41 in *Design review*) changed only the
specification, and the power check on the first gated layout already met the release's power
targets. Sign-off's timing of that layout then missed setup on ``m_axis_tready``'s paths into the
drain by up to 6.6 ps, so the drain's gates took registered enables (commit 76bf4fe) and its skid
selects were split on the ready (commit 87300f9). The outline is kept, and the gates' savings in
feedback multiplexers pay for the gates and the extra hold buffers.

For release 1.2 the RTL is frozen at commit c2d7108. It changes only the TAP's BIST start and
status crossings and the register file's handshake (sections Crossings and Test). Synthesis then
gives 74,386 cells, and the outline is kept.

The eight history macros stand in one row along the north edge of the core, unrotated, as four
facing pairs. Set 0 bank ``i`` is mirrored (MY) so its pins face east, set 1 bank ``i`` stays R0 so
its pins face west, and the channel between them holds the read registers, the BIST collars and
the set multiplexers for bank ``i``. The end regions at the west and east of the row are at least
19 um wide, so that their rows get taps, and the channels take what is left, between 14 and
18 um. With channels of 14 um the row is 8 x 16.72 + 3 x 14 + 2 x 19 = 213.8 um wide at least,
and about 86 um tall with halos. Below about 5,600 um\ :sup:`2` of cells the row no longer fits,
and the floorplan is revisited.

The ring uses that band. Its pins lie within the macro row's height on the west and east edges,
on M4 and M6. Stage-1 flops sit in the west end region and stage-2 flops in the east end region,
and the stage-to-stage wires cross over the macros on M6, which the macros leave free. The logic
band below the macros keeps its M4 to M7 tracks for the bank buses and rotators.

The logic band follows the data from west to east: input buffer macros at the south-west edge
beside the ``s_axis`` pins, the parser, the descriptor FIFO macros, then the copy engine and merge
buffer under the bank channels, and the drain with its output registers at the south-east edge
beside the ``m_axis`` pins. APB and TAP logic sit in the north-west end region, and the BIST
controller in the centre of the logic band.

Size
~~~~

The first estimate was about 50,000 placed instances. The layout of release 1.0 (the RTL of commit
cb246a3, built at commit 625f2a8) has 104,355 without fill, of them 7,283 taps and 12
macros, and the table shows where they come from (``make size-units``). Registers are counted by name, every other cell goes to the unit whose
cells it feeds, or to the unit that feeds it where it feeds only output ports, and the repair,
hold and clock-tree cells of the routed netlist are traced in the same way. The taps are set by
the outline, one every 25 um of each row, and are shared here by standard-cell area. The flow adds
no inverters for the scan flops. Synthesis uses only flops with a scan twin, which have an
inverted output, so those inverters are already in the synthesized count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Registers
     - Added by the flow
     - Of them hold buffers
     - Taps
     - Placed
   * - ``u_merge``
     - 29,272
     - 6,839
     - 4,700
     - 321
     - 2,721
     - 36,693
   * - ``u_copy`` with ``u_replay``
     - 23,895
     - 3,232
     - 2,518
     - 182
     - 1,873
     - 28,286
   * - ``u_parser``
     - 7,327
     - 1,085
     - 472
     - 46
     - 570
     - 8,369
   * - ``u_ring``
     - 2,304
     - 1,152
     - 4,593
     - 1,801
     - 459
     - 7,356
   * - ``u_history`` (8 macros)
     - 5,872
     - 1,278
     - 748
     - 68
     - 507
     - 7,127
   * - ``u_drain``
     - 4,988
     - 1,225
     - 1,368
     - 83
     - 478
     - 6,834
   * - ``u_in_buf`` (2 macros)
     - 3,773
     - 1,026
     - 868
     - 423
     - 356
     - 4,997
   * - ``u_desc_fifo`` (2 macros)
     - 1,340
     - 313
     - 263
     - 29
     - 115
     - 1,718
   * - ``u_tap``
     - 812
     - 244
     - 66
     - 1
     - 69
     - 947
   * - ``u_regs``
     - 706
     - 138
     - 110
     - 50
     - 61
     - 877
   * - ``u_bist``
     - 641
     - 143
     - 70
     - 10
     - 50
     - 761
   * - ``u_apb``
     - 234
     - 59
     - 106
     - 2
     - 23
     - 363
   * - top level and ``u_core_reset``
     - 25
     - 2
     - 1
     - 0
     - 1
     - 27
   * - Total
     - 81,189
     - 16,736
     - 15,883
     - 3,016
     - 7,283
     - 104,355

The merge buffer and the copy engine with its replay queue are placed as 36,693 and
28,286 instances, more than the whole first estimate between them. The merge buffer's 32
entries of 16 bytes with byte masks are 6,839 registers, and its lookups and flush selection add
about 22,000 cells. The copy engine grew by about 10,000 cells with its second piece a cycle
(section Throughput). The ring and the input buffer take most of the hold buffers, because their
inputs may change right at the clock edge while their registers see the clock after the tree's
latency, so the ring is placed at three times its synthesized size.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``ring_in_data``, ``ring_in_ctrl``
     - 576
     - M4, M6
   * - east
     - ``ring_out_data``, ``ring_out_ctrl``
     - 576
     - M4, M6
   * - south, west half
     - ``s_axis_*``
     - 147
     - M5, M7
   * - south, centre
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5, M7
   * - south, east half
     - ``m_axis_*``
     - 292
     - M5, M7
   * - north
     - APB, TAP and scan ports
     - 125
     - M5, M7

Ring bit ``i`` has the same position on the west and east edges. 576 pins at one per track need
576 x 0.048 = 27.6 um of M4 or 576 x 0.064 = 36.9 um of M6, against the 86 um of edge that the
macro row gives.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, straps on M5 (2.7 um pitch), M6 (5.4 um) and M7 (10.8 um), and a
mesh on M8 and M9 under the package bumps. The bumps are on a 50 um grid, VDD and VSS alternating
in a checkerboard, and they are the grid's only sources in IR analysis. Each bump column has its
M9 pair, and M8 carries no signals, so its rows repeat at a quarter of the bump pitch (12.5 um).
With M8 rows only at the bumps, the M7 straps fed the bands along the core's edges from one side,
and the drop at decode power was 3.7%. Macro grids join each macro's M4 pins on M5 at a 1.35 um
pitch. Signals use M1 to M7.

The static drop may be 3% per rail at 1.25 times the higher of sustained-decode and scan-shift
power. Drop scales with current, so at the workload's own power the bar is 3% / 1.25 = 2.4%. The
block is flat, so the budget is not shared with another level. For IR analysis each active
256x128 macro draws 4 mW and each 1R1W macro 1.5 mW, 38 mW in all, of which the history row
draws 32 mW in about 11,000 um\ :sup:`2`. Same-rail bumps are 71 um apart on the diagonal.

The IR target is judged at the decode power of the project's power check. On the layout of commit
7b04720 it read 81.17 mW (run record *Netlist checks on the final netlist*), and sign-off's power
check read 125.45 mW on the same layout and workload (run record *Release sign-off*). Both read
the kit's typical Liberty at 0.7 V and 25 °C, take zero-delay activity of the final netlist from the testbench's workload run, so neither has
glitch power, and take parasitics extracted from the routed layout. Their standard cells agree
within 0.7 mW. The check's own extraction, which keeps no coupling capacitance apart, gives
0.55 mW more switching power than sign-off's SPEF. Its window of 5,000 cycles of steady decode
gives 0.10 mW more than sign-off's average over the whole run of 13,496 ns, with reset and the
drain of the last frame.

The difference is in the macros. The kit's macro Liberty charges 1.345 pJ on every edge of each
macro clock, whether the macro is accessed or not. That is 2.85 mW for each 256x128 macro and
5.53 mW for each register file, which has two clocks, 44.94 mW in all with 1.55 mW of leakage. The
check takes the requirement figures above in place of these placeholder values. Sign-off adds its
configured macro power to the Liberty power, so it counts every macro twice, and its figure is an
upper bound rather than a decode power.

.. list-table:: Decode power by group (mW)
   :header-rows: 1

   * - Group
     - Power check
     - Sign-off
   * - Clock tree
     - 7.92
     - 7.71
   * - Registers
     - 21.28
     - 21.64
   * - Other cells
     - 13.97
     - 13.16
   * - Macros by Liberty
     - not counted (44.98)
     - 44.94
   * - Macros by the requirement figures
     - 38.00
     - 38.00
   * - Total
     - 81.17
     - 125.45

The check's figure is the one the target is judged at, because it counts each macro once, at the
power the grid was sized for. The verdict does not depend on this choice. On the check's grid
model at 1.25 times each power, the worse rail drops 0.94% at the check's figure, 1.95% with the
macros at their Liberty power alone (88.15 mW) and 2.45% at sign-off's 125.45 mW, all under 3%. In
the last two cases the worst point moves to the input-buffer register file ``u_in_buf/u_ram0``
(8.36 x 28.00 um), which then draws 5.5 to 7.0 mW.

On the released layout (the packed copy engine, RTL of commit cb246a3) the power check reads
87.21 mW for decode and 14.26 mW for scan shift, with 0.93% on ``VDD`` and 0.89% on ``VSS`` at 1.25
times decode, and sign-off reads 130.57 mW with 1.33% on ``VDD`` and 1.74% on ``VSS`` (run record
*Release 1.0 sign-off*). Sign-off's figure still counts each macro twice, so the target is judged
at the power check's figure as above. Sign-off's 1.74% is also under the 2.4% that the target
allows at the workload's own power.
