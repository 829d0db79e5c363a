Cycle model on the corpus
=========================

The cycle model (``model/cycle_model.py``) steps the decoder one cycle at a time through the
parser, the descriptor FIFO, the replay decision and queue, the seven-cycle copy loop, the merge
buffer with its credits and the four banks of each history set. It carries no data, only the
cycle in which each output byte becomes visible. Every run checks that no chunk reads a byte
before that cycle, that every byte is written exactly once and that nothing is left in a queue at
the end. You run it with ``make cycle-model``, which takes about 25 s for the 27 cases, the first 14 in the table below.

The input is the throughput corpus in ``tests/cases/corpus``: eight blocks of 16,384 bytes,
131,072 bytes decoded from 43,350 compressed bytes (3.02:1).

.. list-table:: Corpus sequences
   :header-rows: 1

   * - Figure
     - Value
   * - sequences per block
     - 1,222
   * - mean literal run
     - 1.26 bytes
   * - mean match length
     - 12.16 bytes
   * - mean sequence length (literals and match)
     - 13.41 bytes
   * - offsets 1 to 15, 16 to 31, 32
     - 0.4%, 0.1%, 0%
   * - offsets 33 to 191, 192 and above
     - 10.2%, 89.2%

Model rules
-----------

The model follows the specification's copy engine and merge buffer. The points below are the
ones that the specification leaves to the model.

- The parser takes one sequence a cycle. A literal run of ``n`` bytes takes ``ceil(n / 16)``
  cycles, and every extra length byte adds a cycle. The input fills a 1,024-byte buffer at 16
  bytes a cycle.
- A descriptor can be popped two cycles after its push. The end-of-block descriptor takes one
  decision slot.
- The copy engine spends each cycle on one decision or one chunk. A copy that fails the replay
  decision is parked in that slot. A woken parked copy is tried before the next descriptor.
- A chunk's reads use the banks in cycle 2, its write reaches the merge buffer in cycle 6, and a
  dependent decision sees the bytes in cycle 7.
- A chunk reserves three entries at its decision. One cycle later it returns the entries that its
  destination words do not need, because they already have entries, and it keeps the rest until
  its write.
- Reads win over flushes. A flush that has been ready for four cycles holds back the next read of
  its bank for one cycle.
- The output stream is always ready, and the drain never meets the decoding set.

Results
-------

Bounds are output bytes over the cycles that each unit was busy: parser cycles, cycles in which
the copy engine issued, and bank accesses over four banks. The ``sequence`` column is the mean
sequence length, the parser bound at exactly one sequence a cycle. Lost slots are decisions spent
on parking or on a failed retry. Credit stalls are cycles in which the copy engine had a chunk
ready but no credits.

.. list-table::
   :header-rows: 1

   * - Case
     - Bytes a cycle
     - Parser
     - Issue
     - Bank
     - Lost slots
     - Credit stalls
     - Bank holds
     - Peak merge
     - Peak parked
   * - 16 lanes
     - 10.20
     - 11.27
     - 10.99
     - 19.60
     - 126
     - 662
     - 97
     - 29
     - 3
   * - 16 lanes, parser headroom
     - 10.75
     - 11.27
     - 10.99
     - 19.60
     - 136
     - 1
     - 94
     - 21
     - 3
   * - 24 lanes
     - 11.25
     - 11.27
     - 12.74
     - 20.79
     - 117
     - 0
     - 50
     - 11
     - 2
   * - 32 lanes
     - 11.25
     - 11.27
     - 13.29
     - 21.13
     - 115
     - 0
     - 31
     - 10
     - 2
   * - 32, parser pairs, specified credits
     - 3.27
     - 15.30
     - 13.29
     - 21.13
     - 98
     - 30,050
     - 25
     - 30
     - 3
   * - 32, parser pairs
     - 12.87
     - 16.09
     - 13.29
     - 21.13
     - 186
     - 12
     - 91
     - 22
     - 3
   * - 32, parser pairs, window lengths
     - 12.84
     - 23.98
     - 13.29
     - 21.13
     - 188
     - 49
     - 82
     - 24
     - 3
   * - 32, dual issue
     - 11.25
     - 11.27
     - 13.51
     - 21.13
     - 115
     - 0
     - 33
     - 10
     - 2
   * - 32, bank schedule
     - 11.25
     - 11.27
     - 13.29
     - 21.68
     - 115
     - 0
     - 13
     - 10
     - 2
   * - 32, parser and dual issue
     - 15.20
     - 24.40
     - 16.42
     - 21.13
     - 262
     - 22
     - 330
     - 23
     - 3
   * - 32, all remedies
     - 16.03
     - 24.42
     - 19.08
     - 22.07
     - 301
     - 23
     - 289
     - 22
     - 3
   * - 32, all remedies, 48 entries
     - 16.04
     - 24.46
     - 19.08
     - 22.06
     - 302
     - 17
     - 281
     - 39
     - 3
   * - 24, all remedies
     - 14.85
     - 24.23
     - 16.49
     - 21.96
     - 263
     - 20
     - 147
     - 23
     - 3
   * - 16, all remedies
     - 11.76
     - 23.87
     - 12.16
     - 21.69
     - 174
     - 26
     - 19
     - 24
     - 3

The remedies are modelled as follows. Parser pairs take two sequences in one cycle when each
would take one cycle alone and both fit in the 32-byte window, with two descriptor pushes (the even
and odd FIFO macros) and two literal writes. Window lengths decode one extra length byte of each
field in the token's cycle. Dual issue adds a second chunk when both chunks fit in half the
lanes, the second passes its own replay decision in the same cycle, and its reads fall on other
banks. The bank schedule takes a source word from the previous chunk's read registers or from a
merge-buffer entry when the needed bytes were already there, and lets a second chunk whose bank
is busy read one cycle later. Parser headroom is described under the credit rule below. Every
case with parser pairs also has parser headroom unless it says otherwise.

Which bound binds
-----------------

As planned (32 lanes), the corpus decodes at 11.25 bytes a cycle, and the parser binds at 11.27.
The issue bound is close behind at 13.29, because almost every match is a single chunk. The
sequence at 13.41 bytes is far shorter than the 30 to 36 bytes that the plan assumed. LZ4 at
3:1 on record data makes many short matches with one or two literals between them, so every
limit that counts sequences or chunks is about half of the planned figure. The parser spends
1,853 cycles beyond one a sequence, 1,708 of them on extra length bytes and 145 on literal runs
longer than 16 bytes, which is the difference between 11.27 and 13.41. At 24 lanes the result
is the same, and at 16 lanes the issue bound (10.99) binds.

A block takes about 1,460 cycles to decode, so the drain (512 cycles) is idle most of the time.

The bank bound is the ceiling for every remedy. A sequence reads 1.7 source words and writes 0.84
words, so 24 bytes a cycle would need about 4.5 bank accesses a cycle, and four single-port banks
give 21.1 bytes a cycle at most (22.1 with the improved schedule).

Credit rule
-----------

With the parser rule as specified (a literal write needs the reserve and two more entries free),
parser pairs cut the rate to 3.27 bytes a cycle. The parser runs 178 descriptors ahead and keeps
the free count at four to six entries. A younger copy needs seven (its three and the reserve of
four), so only the oldest copy issues, and the engine stalls for credits in 30,050 cycles. The
same starvation costs 0.55 bytes a cycle at 16 lanes without any remedy. The fix is parser
headroom: the parser writes only while three more entries (one chunk) are free, that is nine in
all. It changes nothing at 24 and 32 lanes with one sequence a cycle, and it is assumed in every
case with parser pairs.

Recommendation
--------------

The specification should take the parser headroom rule now, since it costs nothing and removes
a collapse of the rate that is not a deadlock.

No combination of the planned remedies reaches 24 bytes a cycle on this corpus. The gains over
11.25 at 32 lanes are:

.. list-table::
   :header-rows: 1

   * - Remedy
     - Bytes a cycle
     - Gain
   * - parser pairs
     - 12.87
     - 1.62
   * - parser pairs and dual issue
     - 15.20
     - 3.95
   * - parser pairs, dual issue and bank schedule
     - 16.03
     - 4.78

Dual issue and the bank schedule give nothing alone, because the parser binds first, and parser
pairs give little alone, because the issue bound binds next. They pay only together. Window
lengths raise the parser bound from 16.1 to 24.0 but not the rate, and 48 merge entries add
nothing, so 32 entries are enough (peak 22 with all remedies). Because the four banks cannot
exceed 21 to 22 bytes a cycle on this corpus, the throughput target and the bank organization
must be decided together before the RTL of the copy engine is frozen. Such a change goes through
the same review as the plan.

Calibration and packed issue at 16 lanes
----------------------------------------

The first cases above take one extra length byte a cycle and stop at the end of the last block's
decode. The design as built takes one guessed match-length byte in the token's cycle, and the
testbench's workload figure runs from the first input beat to the last output beat, so it also
holds the last block's 512-cycle drain. With the rule ``rtl_parser`` and the column ``beat`` (to
the last output beat, with four cycles of input latency and five of drain latency), the model
gives 10.30 bytes a cycle at 16 lanes, against the testbench's 10.13 on the same RTL. The model is
1.7% optimistic there.

At 16 lanes the copy engine moves 9.97 bytes a chunk on average, because a 12-byte match leaves
four lanes idle and a longer one is cut at 16. Packed issue fills the lanes that the first piece
of a cycle leaves with a second piece, either the rest of the same copy or the first piece of the
next copy, which then has its own replay decision in the same cycle. The parser then binds, and
its long literal runs (86 of the corpus's 9,777 sequences, 407 cycles) are taken faster: the first
literal-length byte with the token, and the offset with the last literal piece.

.. list-table:: 16 lanes, measured to the last output beat (decode-only rate in brackets)
   :header-rows: 1

   * - Case
     - Bytes a cycle
     - Parser bound
     - Issue bound
   * - design as built (``16, RTL parser, headroom``)
     - 10.30 (10.74)
     - 12.87
     - 10.99
   * - packed, one decision a cycle
     - 11.01 (11.51)
     - 12.87
     - 11.86
   * - packed, one decision, register reuse and merge-buffer reads
     - 11.78 (12.35)
     - 12.87
     - 12.67
   * - packed, two decisions, register reuse and merge-buffer reads
     - 12.22 (12.84)
     - 12.87
     - 13.50
   * - long runs, packed, two decisions, no reuse
     - 12.06 (12.67)
     - 13.09
     - 13.35
   * - long runs, packed, two decisions, register reuse, one park a cycle
     - 12.42 (13.06)
     - 13.09
     - 13.61
   * - parser pairs, packed, two decisions
     - 13.40 (14.15)
     - 23.11
     - 14.47

The case chosen for the RTL is the long-run parser with packed issue, two decisions a cycle,
register reuse and one park a cycle (12.42). The review of that change (*Veranda-LZD design
review*) found rules that the model had left free, each of which costs rate: one descriptor taken
into the copy engine a cycle (11.83 if nothing is held ahead of it, 12.33 with two held), a reused
word that holds its bank against the other piece and against a flush of that word (12.42 to
12.31), and short-offset pieces in whole periods (no loss). With these rules together the model
gives about 12.3, against the 12.0 that the testbench must show. Parser pairs with packed issue
give 13.40, at the cost of a second sequence decoder and two descriptor pushes a cycle.

Packed issue as built
---------------------

The RTL of the packed copy engine keeps rules that the chosen case left free (*Design review*,
DR-20 to DR-29): one descriptor a cycle into a queue of three in front of two candidate
registers, a second piece only after a copy's last chunk and only from another copy, short
periods in whole periods, a kept word that holds its bank, and no second piece in the same bank
for another word. The case ``16, packed issue as built`` has these rules and gives 12.26 bytes a
cycle to the last output beat (12.88 decode-only). The testbench's workload on the RTL of commit
cb246a3 gives 12.03, so the model is 1.9% optimistic, as it was on the first design (10.30
against 10.13).

.. list-table:: Last output beat of each corpus block, cycles from the first input beat
   :header-rows: 1

   * - Block
     - RTL
     - RTL, this block
     - Model
     - Model, this block
   * - 0
     - 1,833
     - 1,833
     - 1,810
     - 1,810
   * - 1
     - 3,110
     - 1,277
     - 3,049
     - 1,239
   * - 2
     - 4,408
     - 1,298
     - 4,322
     - 1,273
   * - 3
     - 5,715
     - 1,307
     - 5,633
     - 1,311
   * - 4
     - 6,991
     - 1,276
     - 6,875
     - 1,242
   * - 5
     - 8,277
     - 1,286
     - 8,133
     - 1,258
   * - 6
     - 9,555
     - 1,278
     - 9,379
     - 1,246
   * - 7
     - 10,892
     - 1,337
     - 10,693
     - 1,314

The RTL takes about 25 cycles a block more than the model, spread evenly over the blocks, so no
single block or event accounts for the difference. The model decides and issues a copy in the same
cycle, keeps its credits in one pool rather than by partition, and frees a finished copy's slot
after six cycles, and each of these makes it slightly faster than the RTL.

Not checked
-----------

- The first design was compared with the RTL on the whole workload only (10.30 against 10.13),
  and the packed design block by block.
- Merge-buffer write ports are not limited. The remedy cases use up to two literal writes and
  two chunk writes a cycle.
- Output back-pressure and the drain's bank port are not modelled.
- The flush of the last partial word of a block is not exercised, because every corpus block is
  16,384 bytes long.
