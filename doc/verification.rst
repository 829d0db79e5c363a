Veranda-LZD verification
========================

The design is verified at three levels: the reference models and model checks that came before
the RTL, the self-checking top-level testbench on the RTL and on netlists, and the project's own
netlist checks for what the sign-off command does not judge. ``signoff`` judges the bench,
coverage, mutants, gate-level simulation and equivalence.

Testbench
---------

The testbench (``tb/``) was written from *Veranda-LZD interface*. It carries its own LZ4 encoder
for random well-formed blocks, builders for malformed and hazard blocks, and a reference decoder,
so every output byte, ``tkeep``, ``tlast`` and ``tuser`` is compared. The ring is checked in every
cycle.

Sign-off allows at most twelve runs, so a run can chain tests with ``+`` (for example
``test=errors+abort_reuse``), each starting from reset. ``make bench`` runs the twelve runs in
about 20 s, and ``make bench-one TEST=NAME`` runs one test alone. The testbench reads only the
ports, as sign-off requires, so it runs unchanged on the netlists.

The seven-cycle copy loop (DR-18) is checked by assertions in the RTL, which are on in every run:
each piece reaches the write stage with all of its bytes in its mask (``a_loop_whole`` in the copy
engine), no stage holds a piece, a copy read always wins its bank over a flush (``a_read_first``
in the history), and the merge buffer always has an entry for a copy write (``a_copy_room``). A
piece issued in cycle 1 is therefore written in cycle 6 and can be looked up in cycle 7. While
the cases of the second review were added, a development build of the testbench also probed the
copy engine: it measured every chunk from issue to write in every run (at most seven cycles, with
583 cycles of overdue flushes in the workload), a full replay queue with the oldest parked copy
waiting in ``test=hazards`` (DR-15), and ten parked copies and two partial words at each abort of
``test=abort_reuse`` with none left when the aborted frame was sent (DR-16). Those probes reached
inside the design, which sign-off's bench rules forbid, so they are not part of the committed
testbench, and those counts are not checked in every run.

``test=bist_beat`` failed before the input buffer counted a beat accepted in the start's cycle
(DR-19), and passes since.

The read data of the APB crossing is checked in every run by the register file's assertion
``a_read_held``: once the register file has acknowledged a request, ``rdata`` and ``slverr`` must
keep their value until the request falls, through a core reset too, because the front end may
take them at any ``apb_clk`` edge in that time (*Veranda-LZD specification*, section Crossings).
Zero-delay simulation resolves a read that meets a reload in one way, so ``test=regs_reset_read``
relies on this assertion and not on the read value. The assertion watches only the register
file's ports, because sign-off's bench may not reach inside the design.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - the fixed 3:1 corpus back to back with ``m_axis_tready`` high; prints
       ``FIGURE output_bytes_per_cycle`` and ``FIGURE copy_lanes``; gives the activity for power
   * - ``test=random`` (seeds 1 and 2)
     - literal-only blocks, offsets 1 to 33, 100, 191 and up to the destination, overlapping
       matches, 16 KB blocks, back-to-back and empty blocks
   * - ``test=stalls`` (with ``parser_steps``)
     - random output back-pressure and input gaps
   * - ``test=parser_steps``
     - the parser steps of *Veranda-LZD specification*, section Input buffer and parser: literal
       runs of 29, 30, 45, 46 and 301 bytes, and of 22 bytes behind a short sequence, that end at
       the end of a beat or one byte before it while the source holds the next beat back for 24
       cycles, so that the offset is taken in a cycle of its own, with and without a match-length
       byte; and two blocks of 600 sequences of 15 to 18 literals, each within a budget of the
       parser's stated cycles (two for a run of 15 or 16 literals, three for 17 or 18), the drain
       at 32 bytes a cycle and the bench's 128 fixed cycles
   * - ``test=errors`` (with ``abort_reuse``)
     - every abort code, each TRUNCATED case, each followed by a good block; ``ERROR`` and the
       counters over APB
   * - ``test=resets`` (with ``cut_block`` and ``regs_reset_read``)
     - each reset alone in mid-traffic, and an access in the first cycle after each reset ends
   * - ``test=regs`` (with ``tap_doc``)
     - every APB register and strobe, unmapped addresses, TAP IDCODE, BYPASS and SCAN_CFG
   * - ``test=bist`` (with ``bist_beat``, ``tap_status_stopped`` and ``tap_bist_close``)
     - BIST from APB and from the TAP, a start refused while decoding, starts from both ports in
       the same cycle and a cycle apart
   * - ``test=bist_stuck`` (three runs, the last after ``tap_powerup``)
     - a stuck bit in one row of a history bank and of a descriptor FIFO macro, reported with its
       first failing address, and a stuck bit in every row of another history bank, which fails
       first at address 0 and next at address 1. The first two runs also couple a bit of a lower
       row to a higher one, in an input-buffer macro (set when the higher row's bit rises) and in
       a history bank (cleared when it falls). Only ``down(r0,w1)`` and ``down(r1,w0)`` find these,
       so both runs fail when the BIST runs those elements upwards, which was tried by hand
   * - ``test=hazards`` (with ``packing``)
     - the review cases DR-1, DR-5, DR-6, DR-7, DR-12, DR-15 and DR-18, chains of dependent
       copies, parked blockers, copies parked as their blocker becomes visible, chains that fill
       the replay queue, sequences of 30 to 36 bytes and a block ending on a parked copy, most
       with a cycle budget
   * - ``test=replay_slots`` (with ``random``, seed 2)
     - copies blocked by exactly two unfinished copies whose slots OR to a third slot, which is
       the blocked copy's own or that of a later copy that reads it, in seven blocks of slots i
       and i + 1, in one block of slots 11 and 13 with the blocked copy in slot 15, and in 43
       seeded blocks whose first copies are released in an order set by their depth. Sixteen
       more blocks decide a long copy one or two cycles after the copy in slot 10 has issued its
       last chunk, with 120 short sequences behind it whose literals hold merge-buffer entries in
       every partition. Three blocks of 200 groups, each a short copy and two 8-byte copies
       parked on it, with the next group's copy parked on the last of them, are held to eight
       cycles a group, the wake-up timing that *Veranda-LZD specification*, section Copy loop,
       states
   * - ``test=abort_reuse``
     - DR-16, aborts behind ten parked copies followed by good blocks in the same history set
   * - ``test=cut_block``
     - DR-17, core resets inside an input block followed by a new block or by the cut block's tail
   * - ``test=bist_beat`` (both ports in one run)
     - DR-19, a BIST start against the first beat of a block from four cycles before to four after
   * - ``test=tap_doc``
     - the worked TAP sequences of *Veranda-LZD test notes*, driven exactly as written
   * - ``test=tap_status_stopped``
     - ``tck`` stopped at 0 across BIST status changes: from the edge that leaves Update-DR of a
       TAP start to the end of its run, around an APB run after a core reset, around a core reset
       and an APB start at once or 200 cycles later, and around a refusal set and cleared in a
       run. Eight ``tck`` cycles after ``tck`` starts again, the TAP's ``BIST_STATUS`` must equal
       the copy built from ``BIST_STATUS`` and ``BIST_FAIL_ADDR`` over APB
   * - ``test=tap_powerup`` (first in the last ``bist_stuck`` run, every flop starting at 1)
     - ``tck`` idle from power-up, ``trst_n`` pulsed and both resets released; 500 core cycles
       later, eight ``tck`` cycles after leaving Test-Logic-Reset, ``BIST_STATUS`` must read all
       zeros over the TAP. It must be the first test of its run
   * - ``test=tap_bist_close``
     - two TAP starts five and six ``tck`` edges apart (the least DR sequence that loads a 1
       again), with the first refused about 50 ns before an APB run ends and the second run, and
       with the decoder idle, where the first runs and the second is refused; the start that ran
       is told by the fall of ``s_axis_tready``
   * - ``test=regs_reset_read``
     - 600 reads of ``BLOCKS`` holding 2, each met by a core reset of 1 to 20 cycles starting 0 to
       29 core cycles after the access is taken; every read must return 2 or 0, and the read data
       checker above must stay quiet
   * - ``test=packing``
     - two copy pieces in one cycle: pairs sharing a word, two copies finishing together, copies
       woken by a slot freed in the cycle before, reuse of a word completed in the merge buffer,
       pairs across two blocks and sets, short periods and period ends cut to the room, two block
       ends together, block ends and aborts in the middle of a pair, bank conflicts, and random
       short matches; literal runs of 15 to 300 bytes before a match and at the end of a block.
       Credits and replay slots are seen only through the frames, the counters and ``STATUS``

Coverage and mutants
--------------------

With the twelve runs, lines reach 99.7% and branches 99.1% on the RTL of commit 625f2a8 (run
record *Release 1.0 sign-off*, the release run). The mutants check caught 30 of 30 mutants over all
modules (bar 85%) and 17 of 20 in control logic (bar 70%) in the same run. Earlier runs of the
same draw gave 28 of 30 and 17 of 20 at commit b1a052b, before ``test=replay_slots``, and 28 of 30
and 15 of 20 at commit aaa6d9d, before ``test=parser_steps``. Each of those tests was added for the
survivors of the run before it, and the table gives what failed when each mutation was applied by
hand to the RTL as the mutants check applies it. The wake-up and free-pair mutants still live,
because the specification states no timing that they break. The wake-up blocks of
``test=replay_slots`` came after the release. With them, the CI run of commit b595b57 gave lines
99.7%, branches 99.3%, and the same mutant score with the same three survivors. With the coupling
faults of the ``bist_stuck`` runs as well, the CI run of commit 684147f gave lines 99.9% and
branches 99.5%, again with 30 of 30, 17 of 20 and the same survivors.

On the clock-gated RTL of release 1.1 the locked testbench passes unchanged, and the record run at 05d2d04
(run record *Release 1.1 sign-off*) gives lines 99.88% and branches 99.45%, mutants 30 of 30 and control mutants 17 of 20. The gated RTL changes the draw's
numbering, not its survivors: mutants 102 and 109 each remove the wake-up term of one slot (11 and
4), and mutant 104 keeps slot 12 taken in the free-pair search, the three kinds of the table
below. The draw holds one mutant of a clock gate's enable, the enable of replay slot 1's gate stuck
at 1, which ``test=workload`` catches, because the slot then loads the second allocation's fields
in every cycle. No mutant of a gate enable survived, so none needed a unit bench of its own. A gate
whose enable is stuck at 1 where the gate replaced a multiplexer exactly changes power alone; the
mutants check proves such a mutant equivalent and replaces it, and only the power check's idle
windows would show it.

On the RTL of release 1.2, ``make mutants`` at commit c2d7108 and the release run at 06b64e7
(run record *Release 1.2 sign-off*) give mutants 29 of 30 and control mutants 17 of 20, and the
release run gives lines 100% and branches 99.59%. Mutants 102 and 108 remove the wake-up term of one slot and 104
keeps slot 12 taken, the same three kinds as before. The new survivor, mutant 8, inverts the
condition under which the TAP copies the status snapshot, so the copy is taken in the ``tck``
cycles in which the snapshot handshake waits and not in the one that completes it. Under the
specification's clocks the snapshot is then already held, because the core loads it within three
core cycles of a request and the next ``tck`` edge comes 20 ns later, so every copy is right and
follows the status sooner than without the mutant. No bench run separates the two, because the
specification allows eight ``tck`` cycles of lag. The mutant would break the crossing only with a
``tck`` period near the core's synchronizer time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Bench
   * - ``lzd_parser``: the offset step's fill test inverted
     - the offset step moves the read position while fewer than two bytes are in the window, and
       not when both are
     - killed by ``test=parser_steps`` in the run ``test=stalls+parser_steps,seed=3``: the first
       block whose offset arrives a beat after its last literal piece ends in an aborted frame
       (``block 26 beat 0: tkeep 0x00000000 tlast 1 tuser 1, expected tkeep 0xffffffff tlast 0
       tuser 0``). The random blocks rarely produce this step, because the offset almost always
       arrives with the last literal piece
   * - ``lzd_parser``: the first literal-length byte never decoded with the token
     - every literal run of 15 bytes or more takes one cycle more
     - killed by ``test=parser_steps`` in the run ``test=stalls+parser_steps,seed=3``: the first
       block of 600 sequences of 15 to 18 literals takes 2,536 cycles against a budget of 2,038
       (1,936 without the mutation). The budget rests on the parser's cycles that *Veranda-LZD
       specification*, section Input buffer and parser, states
   * - ``lzd_replay``: youngest-blocker term of slot 11 for slot 13 dropped
     - slot 11 ignores a younger blocker in slot 13. When the copies that block a copy are in
       slots 11 and 13 and in slots older than 11, both count as youngest and the copy is parked
       with the tag 11 OR 13 = 15
     - killed by ``test=replay_slots`` in the run ``test=random+replay_slots,seed=2``. The block in
       which copy C in slot 15 reads the last bytes of the copy in slot 11 and the first of the
       copy in slot 13 hangs (``copy in slot 15 behind slots 11 and 13: no progress for 20000
       cycles, 0 blocks waiting at the input, 1 frames due``). C is parked with its own slot as the
       tag, so it is never woken. In that block, slots 11 and 13 are first taken by copies that
       read their own literals and are freed while the copies in slots 12 and 14 wait on a long
       copy, so the next copies take slots 11, 13 and 15 in that order. No block before it builds
       this order, and every earlier block passes with the mutant
   * - ``lzd_replay``: ``slot_issued`` of slot 10 toggling
     - while the copy in slot 10 is neither taken in nor issuing its last chunk, its flag is
       inverted every cycle. A copy with chunks left counts as issued in every other cycle, and a
       finished copy counts as having chunks left again two cycles after its last chunk, the last
       cycle before its release. A copy that becomes active in such a cycle is taken for a younger
       copy until its last chunk, even when it is the oldest copy with chunks to issue
     - killed by ``test=replay_slots`` in the run ``test=random+replay_slots,seed=2``. The first
       block in which the long copy waits on slot 9 hangs (``copy in slot 10 waking on slot 3, long
       copy on slot 9: no progress for 20000 cycles, 0 blocks waiting at the input, 1 frames
       due``). The long copy is woken a cycle after the copy in slot 10 is retried, is decided two
       cycles after that copy's last chunk and is refused the entries kept for the oldest copy
       (*Veranda-LZD specification*, section Credits), while the words that hold the other entries
       wait on it. The twelve blocks before it decide the long copy a cycle after the last chunk,
       when the toggling flag reads as issued, so they pass with this mutant. They kill the
       variant in which the flag is never set by the last chunk
   * - ``lzd_replay``: the wake-up term of one slot stuck (slot 11 for one mutant, slot 4 for the
       other)
     - a copy parked in that slot is ready one cycle after its blocker's release instead of in the
       same cycle
     - still lives. All twelve runs pass with either mutant. The late copy is the candidate a cycle
       later, when the held releases no longer stop it, so it goes alone as a second piece in the
       cycle in which it would have issued from the active register, and loses nothing. In the
       blocks tried, a cycle was lost only when two copies woken by the same release were both
       late, which one slot can't make. Chains with one or two independent copies after each link
       lost nothing even with every slot late. The wake-up blocks of ``test=replay_slots`` show this. With the term removed for every
       slot by hand, the first of them takes 2,028 cycles against a budget of 1,929 and the run
       fails, while with either mutant it takes 1,828 cycles, as without one. In the rest of the
       run, one tag block takes a cycle less with the slot-11 mutant, and three take a cycle more
       or less with the slot-4 mutant
   * - ``lzd_replay``: slot 12 always taken in the free-pair search
     - when slots 12 and one lower slot are the only free ones, only the candidate's copy is taken
       in
     - still lives. All twelve runs pass with it, and no block of ``test=replay_slots`` changes its
       cycle count. The specification says that the table takes up to two new copies a cycle, and
       only one when one slot is free, and states no intake rate that one lost pair would break

Not checked by the bench: the same-cycle rules of ``ERROR``, the counters and ``BIST_STATUS``
(the core cycle of an APB write is not visible at the ports), an APB access already handed to the
core when its reset starts, counter wrap, and BIST faults other than stuck bits and the two
coupling faults.

Models and model checks
-----------------------

``model/lz4_block.py`` decodes a block with the interface's acceptance and error rules and is
tested against the standard LZ4 compressor (``make model-test``). The cycle model and its results
are in the run record *Cycle model on the corpus*. Two Murphi models of the copy protocol run
under ``make model`` (outside CI), and the run record *Murphi runs of copy ordering and replay*
gives their sizes, results and what they leave out.

Netlist checks
--------------

``make checks`` traces and shifts the 16 scan chains, checks that no control output is unknown
after reset in four-state simulation of the RTL and a netlist, runs BIST on a netlist from APB
and from the TAP with and without a stuck bit, and measures the SLVT share, the hold-buffer share,
utilization, the standard-cell area and the ring's latency and pin order. ``make
check-power-ir`` measures the power of sustained decode, of two idle windows (after reset and after
a decoded block has drained, 2,000 cycles each, checked idle in every cycle) and of scan shift on
the final netlist by group, and solves the static IR drop of both rails at 1.25 times the higher of
decode and shift. ``make checks-bad``, ``make check-power-ir-bad`` and ``make
check-power-idle-bad`` show each check failing on a bad input. CI runs ``make checks`` on the final netlist of its own build, and
``make signoff`` runs every check after sign-off. The run records *Netlist checks on the placed
netlist* and *Netlist checks on the final netlist* give the figures and the netlists they were
measured on.
