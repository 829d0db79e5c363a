Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it. Each row below is a case that failed on the plan as first written, with the change
that was made and the test or run that shows the case handled. Bench runs are named by their
plusargs (see *Veranda-LZD testbench*).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A long match holds the copy engine while the parser fills a 16-entry merge buffer with
       partial words whose other bytes belong to queued copies, so the next copy finds no entry
       and nothing can flush. An offset-1 run also reads bank 0 every cycle, so completed bank-0
       words never flush.
     - 32 entries sized by occupancy. Chunks issue only with reserved credits, the oldest copy
       always gets them, and the parser allocates above that reserve. A flush that has waited
       four cycles holds back the next read of its bank. A period within the lanes is read once.
     - ``test=hazards`` (long blocking match then sixteen short sequences; offset 1, length
       1000); Murphi pipeline model
   * - DR-2
     - serious
     - One sequence a cycle caps output at the mean sequence length, about 21 bytes a cycle for
       4 literals and 17-byte matches, and the plan overstated the bank bound.
     - The cycle model reports the parser, issue and bank bounds and the retry loss on the fixed
       corpus before the RTL, and the binding limit is raised first. Bank bound corrected to 24
       to 28.8 bytes a cycle.
     - Cycle model run record; ``test=workload`` figure ``output_bytes_per_cycle``
   * - DR-3
     - serious
     - An offset beyond the destination reads the previous block's bytes without an error, offset
       0 passes, and a match past byte 16,383 wraps and writes bytes twice.
     - The parser aborts on offset 0, offset above the destination, a run or match past byte
       16,384, and input that ends inside a sequence. The frame is one beat with ``tkeep`` 0 and
       ``tlast`` and ``tuser`` set.
     - ``test=errors``
   * - DR-4
     - serious
     - The ready and valid flops clear a cycle after the synchronized reset, so handshakes pass
       while the logic goes into reset. An APB access in the first cycle after reset reaches a
       slave still in reset.
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are gated with the synchronized
       reset directly. The fate of a frame cut by a core reset is specified.
     - ``test=resets``
   * - DR-5
     - serious
     - Registering the bank address in a channel flop adds a cycle, because the macro samples its
       address itself, so the copy loop takes eight cycles.
     - The macro's input register is the stage-2 register. The decision flops drive the address
       pins through the set and BIST multiplexers only.
     - ``test=hazards`` (a copy that reads the previous copy's output); placed timing of the
       address path
   * - DR-6
     - serious
     - A copy that depends on the one before it fails its retry at every completion for six
       cycles, and a retry only on completion can miss a wake-up at the end of a block.
     - A parked copy carries the tag of the youngest blocker and is retried when that copy's
       bytes are visible. The oldest parked copy was also to be retried in any cycle with no
       new descriptor. DR-13 replaced that rule with a parked copy that watches its blocker's
       slot, and the RTL has no other retry.
     - Murphi pipeline model; ``test=hazards`` (last match depending on the copy before it)
   * - DR-7
     - minor
     - Each chunk of a long match at offset 33 to 191 waits a whole copy loop on the chunk before
       it, so offset 33 and length 1,024 give 4.6 bytes a cycle.
     - Every chunk reads from the match's first period at a running remainder, cut at the
       period's end, so only the first chunk can wait.
     - ``test=hazards`` (offsets 32, 33, 100 and 191 with long lengths)
   * - DR-8
     - minor
     - A synchronized TAP reset leaves Test-Logic-Reset two ``tck`` edges late, so a shift that
       starts on the first edge is misread.
     - ``trst_n`` resets the TAP flops directly, and its release is timed against ``tck``.
     - ``test=resets`` (IDCODE from the first ``tck`` edge after ``trst_n`` rises)
   * - DR-9
     - minor
     - A BIST start during traffic overwrites the input buffer, the descriptor FIFO and the set
       being drained, and a start from the other port can arrive mid-run.
     - A start is accepted only while the decoder is idle and no run is in progress, otherwise
       refused with a status bit, and the streams are held off during BIST.
     - ``test=bist``
   * - DR-10
     - minor
     - With the clocks asynchronous in every mode, the scan hop between ``apb_clk`` and
       ``core_clk`` through a lockup latch gets no hold check.
     - In ``scan_shift`` and ``scan_capture`` both clocks come from one waveform and are timed
       together.
     - Sign-off timing in both scan modes; scan shift simulation
   * - DR-11
     - minor
     - At fixed utilization and aspect ratio, 6,400 um\ :sup:`2` of cells gives end regions of
       13.8 um, whose rows get no taps.
     - End regions at least 19 um, channels of 14 to 18 um take the difference, and the
       floorplan is revisited below about 5,600 um\ :sup:`2`.
     - Floorplan check (``make flow-check``)
   * - DR-12
     - serious
     - With three entries reserved for the oldest copy, a chain of word-aligned matches can
       hang: copy A leaves a partial word at a word boundary and returns two entries, and copy B,
       now oldest, needs three with only two free while every held word waits for B.
     - One entry more than a chunk needs is held back for the oldest copy, from the parser and
       from younger copies. With the merge buffer split by bank this is two entries in each
       partition. The Murphi models did not reproduce the hang with three entries at the sizes
       they could check, so the case rests on the bench.
     - Murphi pipeline model (both reserves pass at the checked sizes); ``test=hazards`` (credit
       case)
   * - DR-13
     - serious
     - Found by the Murphi pipeline model. A copy parks in the cycle in which its blocker writes,
       so it misses the wake-up. If the next descriptor is then refused credits, the descriptor
       FIFO is never empty, and the oldest parked copy is never retried, so the block hangs.
     - Every unfinished copy holds a replay-table slot, and a parked copy watches its blocker's
       slot in every cycle, so no wake-up can be lost. A younger copy refused credits moves
       aside so that the oldest copy can take the decision slot.
     - Murphi pipeline model (``plan_retry`` keeps finding the hang of the old rule);
       ``test=hazards`` (chains of dependent copies, parked blockers, a block ending on a parked
       copy)
   * - DR-14
     - minor
     - Found by the Murphi message model. A credit refusal held as state goes stale: the copy was
       refused as a younger copy, its predecessor then finishes, and no entry frees afterwards,
       although the copy is now the oldest and could take its entries.
     - Credits are decided again in every cycle from the present free counts and the present
       oldest copy. No refusal is stored.
     - Murphi message model. ``test=hazards`` puts the merge buffer under the same credit
       pressure, but the counterexample's exact timing is not reproduced at the ports.
   * - DR-15
     - serious
     - A copy that fails its decision in the cycle in which its blocker becomes visible is parked
       after its wake-up. If it can then be retried only in a cycle with no new descriptor, fifteen
       matches that depend on it fill the replay queue, the next one waits at the head of the
       descriptor queue in every cycle, and the block hangs.
     - None needed. A parked copy watches its blocker's slot in every cycle, so a wake-up in the
       parking cycle is seen in the next one, and retries go ahead of new descriptors whether or
       not the queue is full (DR-13). A copy that passes but gives way to an older ready copy is
       parked as cleared and is ready at once.
     - ``test=hazards`` (the DR-1 dependent block keeps the queue full with a copy parked and a
       match waiting for 176 cycles; copies parked in their blocker's wake-up cycle are retried
       within three cycles while a match waits)
   * - DR-16
     - serious
     - The plan does not say what becomes of queued and parked copies and of partial merge-buffer
       words when a block aborts. Dropped copies leave a partial word that a later block in the
       same set completes with old bytes, and kept copies write into the next block.
     - None needed. The abort descriptor queues behind the block's copies and ends the block as
       a normal end does: every earlier copy runs to completion, every entry of the set is
       flushed as it stands, and only then is the set handed to the drain and released.
     - ``test=abort_reuse`` (offset 0 and offset past the destination behind ten parked copies,
       then two good blocks, the second in the same set with literals in the word left partial)
   * - DR-17
     - serious
     - After a core reset alone, the source sends the rest of the block that was cut, and the
       parser takes its first byte as a token. A last beat of 0x40, '1', '2', '3', '4' decodes
       as a good block "1234".
     - None needed in the RTL. The next beat after a core reset starts a new block, so the tail
       of a cut block is decoded as a block of its own. Whoever resets the core must also make
       the source drop the cut block and resume with the first beat of a block.
     - ``test=cut_block`` (a new block after cuts at the first, middle and last beat; the 1234
       tail gives a good 4-byte frame)
   * - DR-18
     - serious
     - An overdue flush takes a source bank in the cycle after a copy's decision and holds the
       read back, so the copy's bytes become visible in cycle 8 instead of 7. Tests that compare
       only the output data pass.
     - None needed. A read always wins over a flush. The urgent flag of a flush holds the
       decision of a chunk that would read its bank, so the flush goes in before the chunk
       issues, and no stage after issue can stall.
     - Copy loop check in every bench run (every chunk visible by the seventh cycle counting
       its issue); ``test=hazards`` (sequences of 30 to 36 bytes)
   * - DR-19
     - serious
     - A BIST start and the first beat of a block reach the idle core in the same cycle. The
       start is accepted, the beat is taken, and March C- then overwrites it in the input
       buffer, so the block decodes from test data.
     - The input buffer counts a beat accepted in the start's cycle as activity, so the start is
       refused. Before the fix the 30-byte block returned an aborted frame.
     - ``test=bist_beat`` (both runs, first beat swept from four cycles before the start to
       four after)
   * - DR-20
     - serious
     - Packed issue. Each piece of a pair reserves its own entry, but two pieces that share a word
       get one entry and one credit back, so every shared word leaks a credit and the partitions
       run dry within a block. A pair can also have an oldest and a young piece with one young bit
       a cycle.
     - A pair reserves one entry in each partition that either piece writes, checked once together
       with the parser's claim. The entry counts as held for young copies only when every piece
       writing it is young, with one bit a partition.
     - ``test=packing`` (pairs sharing a word and credits)
   * - DR-21
     - serious
     - Packed issue. Both copies of a pair can finish in one cycle, but the replay table releases
       one slot a cycle, so the other slot stays valid, its set never closes and a copy parked on
       it never wakes.
     - The replay table has two finish and two release ports, and the oldest-copy answers leave out
       every copy finishing in that cycle.
     - ``test=packing`` (two copies finish in one cycle)
   * - DR-22
     - serious
     - Packed issue. The second piece is decided and issued in the same cycle, one cycle earlier
       than a first piece, so a copy woken by a slot released in the cycle before looks up the
       merge buffer before its blocker's write.
     - The second piece's check counts the slots released in the cycle before as still held.
     - ``test=packing`` (copies woken by a slot freed in the cycle before)
   * - DR-23
     - serious
     - Packed issue. A source word taken again from the bank's read register misses bytes written
       into the merge buffer since the read, loses them if the entry is flushed between the read
       and the new lookup, and is overwritten if the other piece reads another word of that bank.
     - A kept word gets its own merge-buffer lookup and holds its bank in the keeping piece's read
       cycle. The other piece may use that bank only for the same word, the flush of that word is
       refused in that cycle, and the read register loads only after a copy read.
     - ``test=packing`` (source word completed in the merge buffer; reused bank register and
       flushes)
   * - DR-24
     - serious
     - Packed issue. A woken copy of one block can pair with a piece of the next block in the other
       history set, but a cycle has one read, lookup and write set, so one piece goes to the wrong
       set. Word numbers taken modulo the set also pair word 1,023 with word 0.
     - Both pieces of a cycle belong to one history set, and the four-word window is compared by
       row with no wrap.
     - ``test=packing`` (pair across two blocks and history sets)
   * - DR-25
     - serious
     - Packed issue. A short-period piece (offset up to 16) cut to the lanes that are left ends
       inside a period, so the next piece starts at another phase while the pattern register holds
       phase 0. A long-period piece cut to the room breaks the precomputed length of the next chunk
       in the same way.
     - A short-period piece that does not end its copy covers whole periods, or there is no second
       piece. The pattern register loads from the piece whose copy continues, and the next chunk is
       worked out from the bytes actually sent.
     - ``test=packing`` (short periods cut to the room; period ends cut to the room)
   * - DR-26
     - serious
     - Packed issue. Two block-end descriptors can be taken in one cycle, one in each piece slot,
       and one of them is lost, so a frame never appears and its set is never released.
     - An end or abort descriptor is taken only at the head of the queue, only when no block end is
       pending, and never as a piece.
     - ``test=packing`` (two block ends in one cycle)
   * - DR-27
     - minor
     - Packed issue. The state of a second piece that fails its decision is not defined, so a woken
       copy taken as that piece could be neither parked nor kept.
     - The second piece comes from a candidate register, and a failed one changes no state.
     - ``test=packing`` (copies woken by a slot freed in the cycle before; bank conflicts between
       the two pieces)
   * - DR-28
     - minor
     - Packed issue. The cycle model takes any number of descriptors a cycle, while the FIFO gives
       one, so the predicted rate is not reachable as written.
     - One descriptor a cycle enters a queue of three in front of two candidate registers, so up to
       two leave in a cycle. The model has the same rule in its case of the design as built.
     - ``test=workload`` (figure ``output_bytes_per_cycle``); run record *Cycle model on the
       corpus*
   * - DR-29
     - serious
     - Packed issue. A new copy taken as the second piece while the spare register holds a copy
       that was moved aside for credits becomes the active copy, and the spare copy, now the
       oldest, can never come back.
     - No second piece is issued while the spare register holds a copy.
     - ``test=packing`` (new copy beside a copy moved aside)
   * - DR-30
     - serious
     - The BIST collar registers are gated by BIST mode without a reset, so after power-up, a scan
       load or a core reset in mid-BIST they hold an old operation, which the plan as written let
       reach the macro pins, the macro's gate and the compare in the first cycles of the next run.
     - The plan now names the gated collar flops (the operation's address, data and write flag and
       the compare address and data). The chip enable and the compare-valid flag, which decide
       whether the macro or the compare acts, stay on the free clock with their reset, and the
       gate loads the operation at every edge of BIST mode, a cycle before the collar's mode flag
       lets it reach the macro.
     - ``test=bist+bist_beat,seed=7``, the three ``test=bist_stuck`` runs; ``check-bist-netlist``
       and ``check-x`` on the final netlist
   * - DR-31
     - serious
     - The wait flags of the replay table were listed behind a gate that opens only when a copy is
       parked or a slot allocated, so a blocker's release would not be recorded and a parked copy
       would never be retried.
     - The plan now says that only the blocker tag and the cleared flag are gated on the park,
       and that the parked, woken and released flags stay on the free clock.
     - ``test=random+replay_slots,seed=2`` (wake-up timing blocks), ``test=hazards+packing,seed=8``
   * - DR-32
     - moderate
     - The parser's destination is gated on the extraction of a sequence, and the plan named no
       event that sets it back for a new block, so a block after an abort could start at the
       aborted block's destination.
     - The plan now states that the destination takes, in the same load, the next sequence's
       destination, which is 0 for a block's first sequence.
     - ``test=errors+abort_reuse,seed=4``
   * - DR-33
     - moderate
     - A merge entry keeps its full flag, mask, row and set after it is flushed, so any reader not
       qualified by the entry's valid bit would flush or look up a stale word.
     - The values were kept without gates too. The plan now lists them and states that every
       reader takes them with the entry's valid bit.
     - every bench run, with the merge buffer's assertions that each byte is written once and each
       new word finds an entry
   * - DR-34
     - moderate
     - A gate on the macro clock pin delays the macro clock by its own delay, which costs the macro
       read path into the copy engine's read register setup time at the slow corner and the macro
       inputs hold time at the fast one, and the plan restated no budget.
     - The tree builder balances each gated macro branch, and the flow moves each macro gate two
       buffers up the tree, so the macros are clocked before their registers as without gates.
       The layout report gives the macro pins' offset after each stage.
     - sign-off's slack check in every mode at SS and FF, run record *Release 1.1 sign-off*
   * - DR-35
     - moderate
     - Gated port registers (``m_axis_tdata``, the input beat register) sit beside free ones (the
       ring, the stream controls), and the plan gave no figure for their skew against the 30 ps
       limit on port registers.
     - The layout report gives the port registers' largest offset from the mean at both corners
       after each stage.
     - sign-off's clocks check (port skew), run record *Release 1.1 sign-off*
   * - DR-36
     - minor
     - The idle gain from the macro gates rests on the kit's placeholder macro Liberty, and decode
       power, which takes the requirement's figures, does not move with it.
     - The plan marks the macro figure as an estimate and says that decode power does not move.
     - run record *Release 1.1 sign-off*, power by group
   * - DR-37
     - minor
     - The BIST collar gates drive fewer than the plan's smallest group of 16 flops.
     - None. By the kit's Liberty a closed gate's clock pin costs about one or two flops' clock
       pins, and the collars have 14 to 19 flops (19 for each 256x128 macro), so each gate saves.
     - idle power by group, run record *Release 1.1 sign-off*
   * - DR-38
     - minor
     - ``m_axis_tdata`` now holds the last beat's data while ``m_axis_tvalid`` is low, which the
       rule that bytes outside ``m_axis_tkeep`` are 0 did not cover.
     - The rule now applies to every beat, the empty beat of an empty or aborted block included,
       and the specification and the interface notes state the held data between beats.
     - every bench run (output checks), ``test=errors+abort_reuse,seed=4`` (empty beats)
   * - DR-39
     - serious
     - The crossing table still gave the TAP's BIST start as a toggle with both edges detected,
       where a TAP reset could look like a start, while the test section gave a four-phase
       request.
     - The design has the four-phase request with its acknowledge, and the table now says so
       and lists the acknowledge crossing.
     - ``test=bist+bist_beat,seed=7`` (TAP starts), sign-off's crossings check
   * - DR-40
     - moderate
     - A status change made up to four ``tck`` periods after a toggle edge can change the held
       status while the TAP copies it, so one copy can mix old and new bits.
     - None in the design. Every change is followed by a toggle edge, so the next copy, at most
       48 core cycles and the synchronizer later, holds the final status; the specification says
       so.
     - not covered by a test
   * - DR-41
     - minor
     - The test section repeated a paragraph, the TAP's flop count differed between sections, and
       the Floorplan section still named the RTL freeze of release 1.0.
     - Text corrected, and the Floorplan section records the new freeze.
     - the specification

The review found these parts of the plan sound: 16 KB per history set, a 32-byte source window
spanning three different banks, the drain's 512 cycles fitting inside a block's decode, offsets up
to 31 never waiting on their own bytes, the ring's two-cycle latency with scan flops whose
inversions cancel, the port budgets, the ring's stage-to-stage wire, the replay decision and the
read-register path at the slow corner, ring pin density on the edge band, M6 use over the macros
and port hold buffers. Static IR drop and the SLVT share were not assessed, because strap sizing
and the Vt mix are design choices.

DR-15 to DR-19 come from a second review of the plan. For a case that the design already
handles, the Fix column says what handles it.

DR-20 to DR-29 come from the review of the packed copy engine, before its RTL was written, by
working concrete cases through the change cycle by cycle. It found these cases sound: a literal
run between the two pieces in one word, a block end behind the first piece's last chunk, an abort
with a pair in flight, the chain of 32-byte copies of DR-12 (every piece fills the lanes, so no
pair forms), an overdue flush after a decision, and a second piece that depends on a piece issued
one to six cycles before.

DR-30 to DR-41 come from the review of the clock-gating plan, which worked these cases through it
and found them sound: a gated register in a synchronous reset, an enable glitch at the latch-based
gate, late stream enables at the slow corner, scan shift and capture with a closed functional
enable, BIST through the macro gates, an access in the first cycle after each reset, a drain skid
entry held by back-pressure, a merge entry looked up in the cycle it is written, the ring on the
free clock, equivalence, the crossings and IR drop.
