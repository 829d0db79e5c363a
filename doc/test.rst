Veranda-LZD test notes
======================

Veranda-LZD has full scan on ``core_clk`` and ``apb_clk`` in 16 chains, March C- memory BIST on its
12 SRAM macros and an IEEE 1149.1 TAP. The TAP is where chip test starts. It sets ``test_mode`` for
scan, starts BIST and reads its result, and it identifies the block. It has no boundary-scan
register, so ``EXTEST`` and ``SAMPLE/PRELOAD`` are not provided. The TAP flops themselves are not
scanned. Ports and registers are given in *Veranda-LZD interface*, and the chip's side of clocks,
resets and timing in *Veranda-LZD integration notes*.

Test access port
----------------

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling
edge, so you sample ``tdo`` on the next rising edge. Instructions and data shift least significant
bit first. ``tdo`` is driven at all times and has no output enable. It shows the register's low bit
in Shift-IR and Shift-DR and 0 in every other state. The state machine is that of IEEE 1149.1, but a new instruction or a new
``SCAN_CFG`` value is loaded at the rising edge of ``tck`` that leaves Update-IR or Update-DR, half a
cycle after the standard's falling edge.

``trst_n`` low puts the TAP in Test-Logic-Reset, selects ``IDCODE`` and clears ``SCAN_CFG`` at once.
Five rising edges of ``tck`` with ``tms`` high reach Test-Logic-Reset from any state, and the first
rising edge in that state selects ``IDCODE`` and clears ``SCAN_CFG``. Note that a sequence that passes
through Test-Logic-Reset therefore ends scan mode.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Capture
     - Update
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x14C5_A001
     - none
   * - 0x8
     - ``SCAN_CFG``
     - 1
     - ``test_mode``
     - ``test_mode`` takes the shifted bit
   * - 0x9
     - ``BIST_CTRL``
     - 1
     - 0
     - a shifted 1 requests a BIST start
   * - 0xA
     - ``BIST_STATUS``
     - 112
     - the TAP's copy of the BIST status
     - none
   * - 0xF and every other code
     - ``BYPASS``
     - 1
     - 0
     - none

The instruction register has 4 bits and captures 0b0001, which leaves ``tdo`` as 1, 0, 0, 0 during
Shift-IR.

.. list-table:: ``IDCODE`` (0x14C5_A001)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0x4C5A
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed by IEEE 1149.1
     - 1

The interface gives the value as a whole. A manufacturer code assigned to the block is not given in
the repository, and the field is 0.

.. list-table:: ``BIST_STATUS`` of the TAP (112 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - running
   * - 1
     - done
   * - 2
     - pass
   * - 3
     - refused
   * - 4 + i
     - fail flag of macro ``i`` (``i`` = 0 to 11)
   * - 16 + 8 i to 23 + 8 i
     - first failing address of macro ``i``

``SCAN_CFG``, ``BIST_CTRL`` and ``BYPASS`` have the single bit 0. The codes, lengths and layouts above
are those of ``lzd_tap`` and of *Veranda-LZD interface*, section Test access port, which agree.

Scan
----

Scan is entered through the TAP. Load ``SCAN_CFG`` (0x8) and shift a 1 through Update-DR, as in the
second worked sequence below. ``test_mode`` then rises at the edge that leaves Update-DR. It bypasses
both reset synchronizers, so ``core_rst_n`` and ``apb_rst_n`` reach their domains directly. Leave the
TAP in Run-Test/Idle with ``trst_n`` high for the whole scan test, because Test-Logic-Reset would clear
``test_mode``.

Drive ``core_clk`` and ``apb_clk`` at 100 MHz from one tester waveform. The constraints time the scan
modes this way, with every ``core_clk`` port driven and sampled at 40% of the 10 ns period.
``scan_en`` at 1 selects shift and at 0 capture. It is a static case in each mode's constraints, so
its change between shift and capture is not timed, and the settling time it needs is not given.
Hold ``core_rst_n`` and ``apb_rst_n`` steady through each capture. Every clock gate takes
``scan_en`` on its test enable, so all gates are open while you shift. In capture each gate
follows its functional enable, so a register whose enable is low keeps its shifted value, as it
would through a feedback multiplexer. While ``scan_en`` is high the collars of the eight 256x128 history macros hold the
macro's chip enable low, so shifting cannot write the history. How the four register-file macros
behave in shift and capture, and the history macros in capture, is not given.

Every flop on ``core_clk`` and ``apb_clk`` is scanned, ring flops included. Scan flops have only a
QN output, so each flop inverts the shifted bit. A chain of odd length therefore delivers its bits
complemented at ``scan_out``. The chains and their order are given in the scan chain description
that ``make views`` traces on the final netlist, in STIL (``lzd.stil``) and in reStructuredText
(``chains.rst``), both committed under ``views/``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in, scan out
     - Flops
     - Output inverted
     - Lockup latches
     - Clocks
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,038
     - no
     - 1 (``scan_lockup_0``)
     - ``apb_clk``, then ``core_clk``
   * - 1 to 6 and 8 to 14
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,038 each
     - no
     - none
     - ``core_clk``
   * - 7 and 15
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,039 each
     - yes
     - none
     - ``core_clk``

Chain 0 passes from ``apb_clk`` to ``core_clk`` after ``u_apb.u_core_rst_sync.stage2_q`` through
``scan_lockup_0``, a ``DLLx1_ASAP7_75t_R`` latch clocked by ``apb_clk`` and open while it is low. The
latch adds no shift cycle, so 1,039 shift cycles load every chain. A synchronizer's first stage
shifts only into its own second stage. On the final netlist of the released layout the
chain trace found 16 chains of 1,038 to 1,039 flops (0.10% spread) with this one lockup latch,
and four patterns shifted at 10 ns gave 49,886 ``scan_out`` bits and 49,830 flop states right
(run record *Release 1.2 sign-off*, ``check-chains`` and ``check-scan-shift``).
Scan-shift power at 10 ns with random data is 14.84 mW in the same record, against 14.26 mW in
release 1.0, because shift opens every clock gate.

Leave scan by taking the TAP through Test-Logic-Reset, by ``trst_n``, or by shifting 0 into
``SCAN_CFG``. Every scanned flop then holds the last shifted state, so assert ``core_rst_n`` and
``apb_rst_n`` before mission use. The ring flops have no reset and pass their state to
``ring_out_*`` within two cycles.

ATPG patterns, the fault models and the fault coverage are not given in this release. Sign-off's
``faults`` check plants faults of the design and of its checks, such as a swapped pair of ring bits
or a BIST collar that reports the wrong address, and asks that a test or check catch each one (15
of 15 in the run record *Release 1.2 sign-off*). It is no measure of manufacturing fault coverage.

Memory BIST
-----------

BIST runs March C- on all 12 macros at once on ``core_clk``, and its paths are timed at 1.0 GHz in
the ``bist`` mode. Each word is written with all zeros or all ones.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

Every element covers addresses 0 to 255, and the 128- and 64-word collars ignore addresses at or
above their depth, so a run is 2,560 operations. ``done`` rises 2,564 core cycles after the cycle
that accepted the start (about 2,600 in the interface).

.. list-table::
   :header-rows: 1

   * - Macros
     - Instances
     - Words
   * - 0 to 3
     - history set 0, banks 0 to 3
     - 256
   * - 4 to 7
     - history set 1, banks 0 to 3
     - 256
   * - 8, 9
     - descriptor FIFO, even and odd entries
     - 128
   * - 10, 11
     - input buffer, low and high 64 bits
     - 64

You start BIST from the TAP by loading ``BIST_CTRL`` (0x9) and shifting a 1 through Update-DR, or
from APB by writing 1 to bit 0 of ``BIST_CTRL`` (0x020) with ``apb_pstrb`` bit 0 set. A start is
accepted only while the decoder is idle (``STATUS`` bit 0) and no run is in progress. Otherwise it
is refused, which sets ``refused`` and changes nothing else. Hold ``scan_en`` at 0 and ``test_mode``
at 0 while BIST runs, since the ``bist`` mode is timed that way. While it runs, ``s_axis_tready``
and ``m_axis_tvalid`` are low and the history contents are lost.

At the end ``running`` falls and ``done`` rises, with ``pass`` set when no macro failed. The fail
flags and first failing addresses are loaded at the end of the run. A macro's first failing address
is the address of its first read that returned a wrong bit, and both stay until the next accepted
start. Over APB you poll ``BIST_STATUS`` until ``done`` is set, then read the fail flags and the
``BIST_FAIL_ADDR`` register of each failing macro.

.. list-table:: Results over APB
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``BIST_STATUS`` (0x024)
     - 0, 1, 2
     - running, done, pass
   * -
     - 3
     - refused (write 1 to clear)
   * -
     - 4
     - source of the last accepted start (0 APB, 1 TAP)
   * -
     - 27:16
     - fail flags of macros 0 to 11
   * - ``BIST_FAIL_ADDR`` i (0x040 + 4 i)
     - 7:0
     - first failing address of macro ``i``, valid when its fail flag is set

Over the TAP you load ``BIST_STATUS`` (0xA) and shift its 112 bits. The TAP reads a copy on ``tck``
that follows the core's status within eight ``tck`` cycles, and the copy has no source bit. After a
start from the TAP, wait in Run-Test/Idle for at least 2,570 core cycles and then eight ``tck``
cycles before you capture the status. At 1.0 GHz and 50 MHz that is under 140 ``tck`` cycles, and
the third worked sequence waits 200.

Worked TAP sequences
--------------------

Each sequence is written as three strings, ``TMS``, ``TDI`` and the expected ``TDO``, one character
to each rising edge of ``tck``. Spaces only separate groups, ``b*N`` stands for ``N`` edges of value
``b``, and a dash in ``TDO`` marks an edge whose sample does not matter. ``TDO`` is the value sampled
at that rising edge. The tables give the state after each group of edges.

The test ``tap_doc`` (bench run ``test=regs+tap_doc,seed=6``, or ``make bench-one TEST=tap_doc``
alone) drives the three sequences in this order, exactly as written here, and judges every
``TDO`` character that is not a dash.

Reading IDCODE
~~~~~~~~~~~~~~

From any state, with ``trst_n`` high:

::

   TMS  11111 0 100 0*31 1 10
   TDI  00000 0 000 0*32 00
   TDO  ----- - --- 1000 0000 0000 0101 1010 0011 0010 1000 --

.. list-table::
   :header-rows: 1

   * - Edges
     - TMS
     - TDI
     - State after the edges
     - TDO
   * - 1 to 5
     - 11111
     - 00000
     - Test-Logic-Reset
     -
   * - 6
     - 0
     - 0
     - Run-Test/Idle (edge 6 selects ``IDCODE``)
     -
   * - 7 to 9
     - 100
     - 000
     - Select-DR-Scan, Capture-DR, Shift-DR (edge 9 captures 0x14C5_A001)
     -
   * - 10 to 41
     - 31 zeros, then 1
     - 32 zeros
     - Shift-DR, then Exit1-DR
     - 0x14C5_A001 from bit 0 to bit 31
   * - 42, 43
     - 10
     - 00
     - Update-DR, Run-Test/Idle
     -

Entering scan through SCAN_CFG
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From Run-Test/Idle:

::

   TMS  1100 0001 10 100 1 10 100 1 10
   TDI  0000 0001 00 000 1 00 000 1 00
   TDO  ---- 1000 -- --- 0 -- --- 1 --

.. list-table::
   :header-rows: 1

   * - Edges
     - TMS
     - TDI
     - State after the edges
     - TDO
   * - 1 to 4
     - 1100
     - 0000
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR
     -
   * - 5 to 8
     - 0001
     - 0001 (0x8)
     - Shift-IR, then Exit1-IR
     - 1000 (the captured 0b0001)
   * - 9, 10
     - 10
     - 00
     - Update-IR, Run-Test/Idle (edge 10 selects ``SCAN_CFG``)
     -
   * - 11 to 13
     - 100
     - 000
     - Select-DR-Scan, Capture-DR, Shift-DR
     -
   * - 14
     - 1
     - 1
     - Exit1-DR
     - 0 (``test_mode`` before)
   * - 15, 16
     - 10
     - 00
     - Update-DR, Run-Test/Idle (``test_mode`` rises at edge 16)
     -
   * - 17 to 19
     - 100
     - 000
     - Select-DR-Scan, Capture-DR, Shift-DR
     -
   * - 20
     - 1
     - 1
     - Exit1-DR
     - 1 (``test_mode`` read back)
   * - 21, 22
     - 10
     - 00
     - Update-DR, Run-Test/Idle
     -

Keep ``tms`` at 0 afterwards. The bench run then pulses ``core_rst_n`` low for one core cycle and
checks that ``s_axis_tready`` falls within a quarter of that cycle, which shows the reset bypass.

Starting BIST and reading its result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From any state, with ``core_clk`` at 1.0 GHz, the core out of reset and the decoder idle. The reset
at the start clears ``SCAN_CFG``.

::

   TMS  11111 0 1100 0001 10 100 1 10 0*200 1100 0001 10 100 0*111 1 10
   TDI  00000 0 0000 1001 00 000 1 00 0*200 0000 0101 00 000 0*112 00
   TDO  ----- - ---- 1000 -- --- 0 -- -*200 ---- 1000 -- --- 0110 0*108 --

.. list-table::
   :header-rows: 1

   * - Edges
     - TMS
     - TDI
     - State after the edges
     - TDO
   * - 1 to 6
     - 11111 0
     - 00000 0
     - Test-Logic-Reset, Run-Test/Idle (edge 6 clears ``SCAN_CFG``)
     -
   * - 7 to 10
     - 1100
     - 0000
     - Shift-IR
     -
   * - 11 to 14
     - 0001
     - 1001 (0x9)
     - Shift-IR, then Exit1-IR
     - 1000
   * - 15, 16
     - 10
     - 00
     - Update-IR, Run-Test/Idle (edge 16 selects ``BIST_CTRL``)
     -
   * - 17 to 19
     - 100
     - 000
     - Shift-DR
     -
   * - 20
     - 1
     - 1
     - Exit1-DR
     - 0
   * - 21, 22
     - 10
     - 00
     - Update-DR, Run-Test/Idle (the start request rises at edge 22)
     -
   * - 23 to 222
     - 200 zeros
     - 200 zeros
     - Run-Test/Idle while BIST runs (4 us at 50 MHz)
     -
   * - 223 to 226
     - 1100
     - 0000
     - Shift-IR
     -
   * - 227 to 230
     - 0001
     - 0101 (0xA)
     - Shift-IR, then Exit1-IR
     - 1000
   * - 231, 232
     - 10
     - 00
     - Update-IR, Run-Test/Idle (edge 232 selects ``BIST_STATUS``)
     -
   * - 233 to 235
     - 100
     - 000
     - Shift-DR (edge 235 captures the status copy)
     -
   * - 236 to 347
     - 111 zeros, then 1
     - 112 zeros
     - Shift-DR, then Exit1-DR
     - status bits 0 to 111
   * - 348, 349
     - 10
     - 00
     - Update-DR, Run-Test/Idle
     -

When every macro passes, the status reads 0110 followed by 108 zeros (running 0, done 1, pass 1,
refused 0, no fail flag). Over APB the same run reads ``BIST_STATUS`` = 0x0000_0016, since the
source bit shows the TAP, and every ``BIST_FAIL_ADDR`` reads 0. The bench run checks both after the
sequence. When macro ``i`` fails, the sample at edge 238 (pass) is 0, the sample at edge 240 + ``i``
is 1, and edges 252 + 8 ``i`` to 259 + 8 ``i`` give its first failing address from bit 0. The
``bist_stuck`` bench runs check this layout with a stuck bit in a history bank and in a descriptor
FIFO macro, and with a coupling fault in an input-buffer macro and in another history bank, which
only the descending elements find.
