Murphi runs of copy ordering and replay
=======================================

Two Murphi models check the copy subsystem's ordering, replay and credit rules before and alongside
the RTL of ``lzd_copy``, ``lzd_replay`` and ``lzd_merge``. They follow the architecture description
(sections "History banks have no byte write enable" and "Copy loop and replay") and the design review
items DR-1, DR-5, DR-6 and DR-7. You run them with ``make model``, which needs the ``rumur`` package and
a C compiler. It stays outside CI.

Models
------

``model/murphi/copy_pipeline.m`` is cycle by cycle. One rule is one core clock. It holds the stage-2 to
stage-6 chunk registers, the table of copies (queued, parked with tag, active, issued, visible), the
merge-buffer entries with their byte masks and flush ages, and the bank contents. The replay decision,
the merge-buffer lookup with the bank read, the merge write and the flushes all act on the state at the
start of the cycle, so a copy's bytes reach a dependent decision in the seventh cycle, as in the stage
table. Only the plan's stalls and bypasses are modelled:

* a chunk issues only with three credits, and a copy other than the oldest unfinished one needs three
  plus the reserve
* the parser writes literals only while the free entries are at least the reserve plus two, and a chunk
  decided in the same cycle counts those two entries as taken
* a full replay queue stops the pop
* a complete entry that has waited four cycles holds back the next read of its bank
* a period of up to ``LANES`` bytes is read once, and a longer period is read chunk by chunk from the
  match's first period, cut at its end

``model/murphi/copy_messages.m`` has no clock. The parser, descriptor FIFO, copy engine, replay queue,
merge buffer and banks exchange messages through one-slot channels, and any unit can act whenever its
message is at the head of its channel, so every order of arrival is explored. A message that its
receiver does not expect in its present state is an error. The messages are literal write, descriptor
(copy, end, abort), park, wake-up with tag, poll, retry, empty, credit request, grant and refusal, read,
merge write with its acknowledge, flush, end of block and abort of block.

Both models check the same properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - every byte a copy reads is already written, either in the bank or valid in a merge-buffer entry
   * - Order
     - every byte is written once (merge buffer and bank), and every output word is in the bank at block
       end, with only the last partial word flushed as it is
   * - Credits
     - entries in use plus reserved credits never exceed the merge buffer, and a chunk never uses more
       entries than it reserved
   * - Deadlock
     - no state is stuck (rumur's stuttering check), and from every reachable state the end of the block
       can still be reached (``liveness``)

Bytes are modelled as written or not written. Every position has exactly one correct value, the one
the reference decoder gives it, and a byte is only ever written from a read that was checked, so a
stale value cannot enter the buffer without failing the data check first. The source address of every
chunk byte is the same position modulo the offset as its destination byte, which gives it the same
reference value.

Sizes
-----

The sizes are the smallest at which copies collide and the reserve binds. A word has 2 bytes and a
chunk 4 lanes, so a chunk touches at most three words, as a 32-byte chunk does with 16-byte words.

.. list-table::
   :header-rows: 1

   * - Constant
     - Pipeline model
     - Message model
     - Design
   * - ``WORD_BYTES``
     - 2
     - 2
     - 16
   * - ``LANES``
     - 4
     - 4
     - 32
   * - ``CHUNK_WORDS``
     - 3
     - 3
     - 3
   * - Block (bytes)
     - 16
     - 10
     - 16,384
   * - Banks
     - 4
     - one, reads and flushes in any order
     - 4
   * - ``ENTRIES``
     - 8
     - 8
     - 32
   * - ``RESERVE``
     - 4 (and 3)
     - 4 (and 3)
     - 4
   * - ``QUEUE_SLOTS``
     - 2
     - 2
     - 16
   * - Descriptor FIFO
     - 2
     - 1
     - 256
   * - Copies in a block
     - 3
     - 2
     - any
   * - Literal run
     - 0 to 3
     - 0 to 2
     - any
   * - Match length
     - 4 to 6
     - 3 to 5
     - 4 and more
   * - Offset
     - 1 to destination
     - 1 to destination
     - 1 to destination

The parser chooses every sequence, the offset and length of every match and the end of the block
nondeterministically. In the pipeline model it can also stall in any cycle, which stands for an input
that runs dry, so that descriptors reach the decision at every possible distance from the copies they
depend on.

Results
-------

``make model`` ran on the development machine with 4 threads for each verifier, one verifier at a time,
in 3 min 57 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - States
     - Time
     - Verdict
   * - ``pipeline``
     - as specified, reserve 4
     - 241,186
     - 33 s
     - pass
   * - ``messages``
     - as specified, reserve 4
     - 1,862,428
     - 61 s
     - pass
   * - ``pipeline_reserve3``
     - reserve 3
     - 261,666
     - 38 s
     - pass
   * - ``messages_reserve3``
     - reserve 3
     - 1,941,241
     - 62 s
     - pass
   * - ``plan_retry``
     - oldest parked copy retried only without a new descriptor
     - 24,664
     - 0 s
     - deadlock, as expected

``plan_retry`` is kept in ``make model`` as a run that must keep finding its deadlock, so that a change
to the model that hides it is noticed.

Lost wake-up with a refused head descriptor
-------------------------------------------

With the retry rule as first planned, the oldest parked copy is retried only in a cycle with no new
descriptor. The pipeline model hangs on this block (positions in bytes, words of 2 bytes):

.. list-table::
   :header-rows: 1

   * - Sequence
     - Literals
     - Offset
     - Match length
     - Output bytes
   * - 0
     - 1
     - 1
     - 4
     - literal 0, copy 0 at 1 to 4
   * - 1
     - 0
     - 1
     - 4
     - copy 1 at 5 to 8, reads byte 4 of copy 0
   * - 2
     - 0
     - 8
     - 4
     - copy 2 at 9 to 12, reads bytes 1 to 4 of copy 0
   * - 3
     - 3
     - none
     - none
     - literals 13 to 15, end of block

Copy 0 issues in cycle 3. The input stalls for four cycles, so copy 1's descriptor reaches the replay
decision in cycle 8, the cycle in which copy 0's chunk writes the merge buffer. Copy 1 is parked with
tag 0, and copy 0's wake-up in that cycle finds no copy with its tag, because copy 1 enters the queue
at the end of the cycle. Copy 2 then heads the FIFO. It is younger than the parked copy 1, so it needs
seven free entries. The last literals leave three partial words in the buffer (word 2 waits for copy
1, word 6 for copy 2, word 7 for the last literal), and five entries are free. Copy 2 is refused every
cycle, the parser is refused because it needs six, and copy 1 is never retried because a descriptor is
always there. The same failure follows when a retried copy fails again in the cycle its new blocker
becomes visible, since the re-park clears the wake-up in the same way.

The decided rule retries the oldest parked copy in every cycle in which the head descriptor cannot be
decided, whether the FIFO is empty, the replay queue is full or the head lacks its credits. With it,
``pipeline`` passes. A wake-up that compares each parking copy's tag with the copy that becomes visible
in the same cycle, or a wake-up taken from the level of the tag's table entry instead of a pulse,
removes the lost wake-up itself. Either is allowed, and the retry rule is still needed.

To replay it on the design, you need a copy B that depends on the copy A just before it, with its
descriptor reaching the decision exactly five cycles after A's last chunk issues. After B, the
sequences must hold enough partial words that the head descriptor, independent of B, cannot get
seven entries while the parser cannot get six. With 16-byte words and 32 entries, about thirteen
sequences after B whose two literals straddle a word boundary and whose matches read B's bytes should
park with tag B and leave about 26 partial words, so that the next independent descriptor is refused.
The counts depend on the design's timing and are tuned in the testbench, which checks that the block
completes with the correct data.

Stale credit refusal in the message model
-----------------------------------------

The first version of the message model let a refused copy ask again only after entries were freed.
It hung on a 9-byte block: 1 literal with a match of offset 1 and length 3, then 1 literal with a match
of offset 1 and length 3, then 1 last literal. The second copy asked for credits
while the first was still unfinished, so the merge buffer judged it as a younger copy and refused it.
The first copy's write acknowledge arrived before the refusal. After that no entry was freed, because
the entries left waited for the second copy or for the end of the block, and the second copy was by
then the oldest and could have had its three entries.

A credit decision must therefore be made again in every cycle from the present free count and the
present oldest copy, and a refusal must never be kept as state. In the pipeline model, which decides
every cycle, this holds by construction. On the design, the bench case is two dependent copies whose
second decision falls in the cycle of the first's merge write, with the buffer held at fewer than
seven free entries.

Reserve of three against four
-----------------------------

A reported case hangs with a reserve of three. A chain of word-aligned matches each reads the one
before. The parser runs ahead until all but three entries are held. Copy A writes a partial word at a
word boundary and returns two of its three credits. Copy B follows with no literals between, becomes
the oldest, needs three and finds two, while every held word waits for B or a later copy.

Neither model reaches it. With a reserve of three, both models pass at every size tried:

.. list-table::
   :header-rows: 1

   * - Block
     - Entries
     - Choices
     - Reserve 3
     - Reserve 4
   * - 16 bytes, 3 copies
     - 6
     - as above
     - pass, 310,334 states
     - degenerate (see below)
   * - 16 bytes, 3 copies
     - 7
     - as above
     - pass, 264,153 states
     - pass, 255,021 states
   * - 16 bytes, 3 copies
     - 8
     - as above
     - pass, 261,666 states
     - pass, 241,186 states
   * - 24 bytes, 4 copies
     - 7 and 8
     - literal runs 0 to 1, length 4, offset 1 to 8
     - pass
     - pass
   * - 24 bytes, 4 copies
     - 6, 7, 8
     - literal runs 0 to 2, length 4 to 6, offset 1 to 12
     - no error in the first 17.9 million states, cut at 15 min
     - no error in the first 17.5 million states (7 entries), cut at 15 min

The 24-byte runs were made by hand with one thread each and without the liveness pass, and they are
not part of ``make model``. Because rumur searches breadth first, the cut runs rule out a hang reached
in fewer steps than they explored, but not a longer one.

The hang needs the merge buffer less three entries to be held by partial words that wait for B or a
later copy, and a small block cannot hold that many once the buffer is large enough for a younger copy
to issue at all (at least ``CHUNK_WORDS + RESERVE`` entries). At 6 entries a reserve of four is
degenerate: the parser needs all six entries free, and it deadlocks on its own partial word. That run
says nothing about the design, where 32 entries leave 25 above the younger copies' need.

The design keeps the reserve at four (``MERGE_RESERVE``), one entry more than a chunk takes. The model
shows that this is safe at the sizes checked, and it does not show that three hangs. The bench case
for the reported sequence stays: a long chain of word-aligned matches, each reading the one before,
with the parser run ahead until it stops on credits.

What the models leave out
-------------------------

The pipeline model leaves out block abort, the second history set and the drain, bank contention
between a parser's and a copy's full-word writes beyond the fixed priority (read, flush, copy write,
parser write), and a parser of more than one sequence a cycle. The copy table has three entries, so
the replay queue's tags never wrap. Descriptors carry no set bit.

The message model has no clock, so it checks nothing that depends on the cycle in which a message
arrives: the wake-up in the parking cycle, the seven-cycle visibility and the aged flush are checked
only in the pipeline model. A flush releases its entry in the same step as its bank write, and a
bank read passes its data straight to the merge write, as on the same clock edge in the design. The
block has two copies, because three copies did not finish within the five-minute limit (more than 59
million states), so a full replay queue and the order among several parked copies are checked only
in the pipeline model.

Neither model holds byte values, the rotate and replicate datapath, or the bank's read latency
beyond its place in the stage table.

Rules for the specification
---------------------------

The following rules come out of these runs and are stated in the specification.

A copy's replay decision is made against the unfinished copies as they stand at the start of the
cycle, and a copy whose last chunk writes the merge buffer in that cycle still counts as unfinished.
The oldest parked copy is retried in every cycle in which the head descriptor cannot be decided,
because the FIFO is empty, the replay queue is full or the head lacks its credits, so that a wake-up
missed in the parking cycle cannot hang the block. Credit decisions are made every cycle from the
present free count and the present oldest unfinished copy, and a refusal is never held as state. A
chunk of the oldest unfinished copy needs three free entries, a chunk of any other copy needs three
plus ``MERGE_RESERVE`` (4), and the parser writes only while at least ``MERGE_RESERVE`` plus two entries
are free. A chunk decided in the same cycle as an accepted literal write counts the literal's two
entries as taken. A merge-buffer entry stays visible to lookups
until the edge on which its flush writes the bank.
