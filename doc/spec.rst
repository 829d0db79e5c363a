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
     - macros with their BIST collars, clock gates, two-flop synchronizers

The number of copy byte lanes is the package parameter ``COPY_LANES``. The throughput target
scales with it: 24 bytes a cycle at 32 lanes.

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

Bank reads have priority over flushes, but a flush that has waited four cycles holds back the
next read of its bank. The copy engine sees the hold one cycle ahead, at its decision.

Merge-buffer size
~~~~~~~~~~~~~~~~~

At the target a sequence leaves about 1.5 partial words, each held for about nine cycles until
its other bytes arrive and it is flushed, and sequences arrive at about 0.75 a cycle. The mean
occupancy is therefore about 1.5 x 9 x 0.75 = 10 entries. The parser runs ahead of the copy
engine, and a blocked copy holds its neighbours' partial words longer, so 32 entries are
provided.

Credits
~~~~~~~

Entries are handed out by credit, so that the buffer can never fill with words that wait on
copies queued behind a blocked one. A chunk of a copy touches at most three words, so it issues
only when three entries are reserved for it at the replay decision. Unused reservations are
returned when the chunk's writes are known.

Four entries (``MERGE_RESERVE``) are held back for the oldest unfinished copy, from the parser and
from younger copies. Three are not enough. Take a chain of 32-byte matches at word boundaries,
each reading the one before, while the parser runs ahead until only three entries are free.
Copy A writes 12 bytes at a word boundary, keeps one entry for its partial word and returns two.
Copy B follows with no literals between, is now the oldest copy and needs three entries, but only
two are free, and every held word waits for B or a later copy, so nothing can flush. The fourth
entry covers the partial word that the previous copy leaves at the boundary. The parser allocates
only while the free entries exceed the reserve and what the issued chunks hold.

Copy engine
-----------

Every chunk of a copy reads its source from the match's first period, the ``offset`` bytes just
before its destination, at the running remainder of the destination's distance from the match
start. A chunk that would cross the end of that period is cut there. An overlapping match
therefore never waits on its own bytes, whatever its offset. A period that fits in the lanes
(offset up to ``COPY_LANES``) is read once and replicated for every chunk.

Replay decision
~~~~~~~~~~~~~~~

A copy is issued when every byte of its first period is either below the written watermark or
outside the destination range of every unfinished copy (parked, or issued and not yet written),
and its merge-buffer credits are free. The decision is made once, for the first chunk, and
covers the whole period, so only the first chunk can wait on an earlier copy. A copy that fails
is parked in the replay queue with the tag of the youngest copy that blocks it, and the engine
goes on with the next descriptor. A parked copy is retried when the copy in its tag becomes
visible, and the oldest parked copy is also retried in any cycle with no new descriptor, so a
wake-up that coincides with parking is not lost. When the queue is full, no descriptor is popped
until it has room.

The parser writes a sequence's literals before it queues the sequence's match, so bytes below the
current descriptor's destination are unwritten only inside unfinished copies' ranges. A copy's
source always lies below its own destination and destinations increase, so a copy never writes a
byte that an earlier copy still has to read. Only read-after-write hazards exist.

Copy loop
~~~~~~~~~

From the decision to the bytes being visible to a dependent copy takes seven cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - replay decision against the watermark, the in-flight and parked ranges, and the credits
   * - 2
     - bank address through the set and BIST multiplexers to the macro pins, sampled by the macro
       itself; merge-buffer lookup
   * - 3
     - macro read, read data registered in the channel
   * - 4
     - source rotate across the three-word window
   * - 5
     - short-offset replication and destination align, byte mask
   * - 6
     - write into the merge buffer
   * - 7
     - a dependent copy's replay decision sees the bytes

The macro's own input register is the stage-2 register, so the path from the decision flops to
the macro's address pins, about 80 um up the channel, must close in one cycle. With the macro's
setup of 50 ps, the 10% macro derate, 30 ps of uncertainty and a flop's clock-to-output, about
500 ps remain at the slow corner for the multiplexers and the wire.

Throughput
----------

Three limits apply, and the smallest decides:

- The parser takes one sequence a cycle, so output is at most the mean sequence length a cycle.
- The copy engine issues one chunk of up to ``COPY_LANES`` bytes a cycle.
- Each bank does one access a cycle. A sequence writes its output once, word by word, and reads
  two or three source words. A sequence of 30 to 36 output bytes costs about five accesses, so
  four banks bound the rate at 4 / 5 x 30 to 36, that is 24 to 28.8 bytes a cycle.

Against the target of 24 the margin is small, and it is zero for sequences under about 30 bytes.
The cycle model reports each bound on the fixed corpus (see the run record *Cycle model on the
corpus*).

The drain reads two words a cycle from the other set, so it never contends with decoding. A
block of 16 KB drains in 512 cycles.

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
     - BIST start toggle
     - two-flop synchronizer, both edges detected
   * - ``core_clk``
     - ``tck``
     - BIST status
     - status toggle through a two-flop synchronizer, held status copied on its edge
   * - ``tck``
     - ``core_clk``, ``apb_clk``
     - ``test_mode``
     - static, set through the TAP before scan

The APB handshake is four-phase. The front end raises the request, the core performs the access
once and raises the acknowledge, the front end ends the transfer and drops the request, and the
core drops the acknowledge. The front end's acknowledge synchronizer resets to 1, so after an APB
reset it waits for the real acknowledge to be low before it starts an access.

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
latch wherever a chain passes from one clock to another, and no chain ends on a synchronizer's
first stage. Clock gates take ``scan_en`` on their test enable.

BIST runs March C- on all 12 macros at once. Each macro reports pass or fail and its first
failing address, readable over APB and in the TAP's ``BIST_STATUS``. The start rules are given in
*Veranda-LZD interface*, section Memory BIST.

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

The grid has M1 and M2 rails, M5 and M6 straps, and a mesh on M7, M8 and M9 under the package
bumps. The bumps are on a 50 um grid, VDD and VSS alternating in a checkerboard, and they are the
grid's only sources in IR analysis. Macro grids join each macro's M4 pins on M5. Signals use M1
to M7.

The static drop may be 3% per rail at 1.25 times the higher of sustained-decode and scan-shift
power. Drop scales with current, so at the workload's own power the bar is 3% / 1.25 = 2.4%. The
block is flat, so the budget is not shared with another level. For IR analysis each active
256x128 macro draws 4 mW and each 1R1W macro 1.5 mW, 38 mW in all, of which the history row
draws 32 mW in about 11,000 um\ :sup:`2`. Same-rail bumps are 71 um apart on the diagonal.
