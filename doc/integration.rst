Veranda-LZD integration notes
=============================

Veranda-LZD (level ``lzd``) is one flat ASAP7 block with a die of 281.772 x 177.930 um, 12 SRAM
macros and 91,313 standard cells without taps in its released layout (*Veranda-LZD release 1.2*,
run record *Release 1.2 sign-off*, build of commit 06b64e7). You place it as a hard macro and connect three clocks, three resets, the two streams, the
result ring, APB, the TAP and the scan ports. Ports and behaviour are given in *Veranda-LZD
interface*, and test use in *Veranda-LZD test notes*. This document gives what your chip must provide
and what it can assume.

The items that are still open in this release are listed at the end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``, ``bist``, ``tap``
     - Period in ``scan_shift``, ``scan_capture``
     - Relation to the other clocks
   * - ``core_clk``
     - 1.0 ns (1.0 GHz)
     - 10 ns (100 MHz)
     - asynchronous in the mission modes, the same waveform as ``apb_clk`` in the scan modes
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous in the mission modes, the same waveform as ``core_clk`` in the scan modes
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - asynchronous in every mode

Every clock is constrained with a 50% duty cycle, 30 ps of setup uncertainty and 10 ps of hold
uncertainty, with 5% on-chip variation on cells and wires. A jitter or duty-cycle tolerance beyond
these figures is not given. The crossings between the mission clocks are made inside the block with
two-flop synchronizers (*Veranda-LZD specification*, section Crossings), so you need not relate the
clocks to each other in mission mode. In the scan modes you must drive ``core_clk`` and ``apb_clk``
from one tester waveform, because a chain passes from one clock to the other through a lockup latch
and the paths between them are timed as synchronous. At the block's ports, ``core_clk`` may then
arrive at most 19.2 ps after ``apb_clk``, and ``apb_clk`` at most 105.7 ps after ``core_clk``. These
are the least hold slacks at FF of the register paths from ``apb_clk`` to ``core_clk`` and back in
the scan modes of the released layout (``make scan-crossing`` on the parasitics of the release run,
``u_apb.write`` to ``u_regs.byte_count[5]`` and ``u_regs.ack`` to the front end's acknowledge
synchronizer).

The clock insertion delay from each clock port to the registers of the released layout is given
below (run record *Release 1.2 sign-off*, section Clocks). The ``core_clk`` figures count the 12
macro clock pins too. The Liberty views hold the same trees in their arcs, which start at the clock
ports, so a chip that times with them must not add these delays again.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at SS (ps)
     - Mean at FF (ps)
     - Spread at SS (ps)
   * - ``core_clk``
     - 284.5
     - 169.5
     - 209.5 to 305.7
   * - ``apb_clk``
     - 138.6
     - 85.7
     - 137.4 to 140.6
   * - ``tck``
     - 173.5
     - 109.4
     - 172.5 to 174.7

The ``core_clk`` tree is gated: 162 clock gates (``lzd_clock_gate``, an ``ICGx1`` cell each, of which
the released layout holds 105 of the SLVT, 48 of the LVT and 9 of the RVT flavour) drive 14,687
registers and the clock pins of the 12 macros (*Veranda-LZD specification*, section Clock gating).
Every gate is open while ``scan_en`` is high. The ports are timed against the tree of their own
registers, which lie within 21.3 ps of the mean at SS and 12.7 ps at FF.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and can change at any time. Each is synchronized by
two flip-flops, so it takes effect on the second rising edge of its clock. ``trst_n`` resets the TAP
at once.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first cycle of the reset. Every block
       inside the core is lost, including accepted beats. An output frame in progress is cut
       without its last beat, so your receiver must drop a partial frame when it sees the core reset.
       Core registers, counters and BIST status return to their reset values and a BIST run stops.
       The APB front end, the TAP and the ring are not affected.
   * - ``apb_rst_n``
     - ``apb_pready`` is low during the reset and an access in progress is abandoned (a write that
       had already reached the core may still take effect). The core is not affected. The first
       access after the reset takes the extra cycles given in *Veranda-LZD interface*, section APB
       registers.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset, the instruction becomes ``IDCODE`` and ``SCAN_CFG``
       (``test_mode``) becomes 0.

APB accesses made while the core is in reset end with ``apb_pslverr`` set. *Veranda-LZD
interface*, section Resets, gives the cycle-exact rules.

Note that ``test_mode`` has no reset other than ``trst_n`` and the TAP's Test-Logic-Reset state.
You must pulse ``trst_n`` low at power-up, or clock ``tck`` at least six times with ``tms`` high,
before the block is used. Otherwise ``test_mode`` can come up set, and then both reset
synchronizers are bypassed.

The release of each reset is timed. ``core_rst_n`` and ``apb_rst_n`` are given one period of the
clock they enter, without a hold check. ``trst_n`` is timed against ``tck`` like ``tms``, so release
it no later than 8 ns after a rising edge of ``tck`` (or with ``tck`` stopped).

Port timing
-----------

The budgets below are the external delays that the constraints allow, measured from the clock
edge as it arrives at the block's port registers (the constraints take the mean arrival of the
clock there). An input value is the latest arrival after the edge that the block accepts, and an
output value is the time that the chip may use after the block's output before the next edge. The
earliest external delay is 0 everywhere, so hold is checked with no delay outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input / output in ``func``, ``bist``, ``tap``
     - Input / output in ``scan_shift``, ``scan_capture``
   * - ``ring_in_*`` / ``ring_out_*``
     - ``core_clk``
     - 450 ps / 450 ps
     - 4.0 ns / 4.0 ns
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid`` /
       ``s_axis_tready``
     - ``core_clk``
     - 400 ps / 400 ps
     - 4.0 ns / 4.0 ns
   * - ``m_axis_tready`` / ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tvalid``
     - ``core_clk``
     - 550 ps / 550 ps
     - 4.0 ns / 4.0 ns
   * - ``scan_en``, ``scan_in`` / ``scan_out``
     - ``core_clk``
     - no budget, each path bounded by 1.0 ns without a hold check
     - 4.0 ns / 4.0 ns
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``,
       ``apb_pstrb`` / ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - ``apb_clk``
     - 4.0 ns / 4.0 ns
     - 4.0 ns / 4.0 ns
   * - ``tms``, ``tdi``, ``trst_n`` / ``tdo``
     - ``tck``
     - 8.0 ns / 8.0 ns
     - 8.0 ns / 8.0 ns
   * - ``core_rst_n``
     - ``core_clk``
     - bounded by 1.0 ns, no hold check
     - bounded by 10 ns, no hold check
   * - ``apb_rst_n``
     - ``apb_clk``
     - bounded by 10 ns, no hold check
     - bounded by 10 ns, no hold check

In the scan modes the tester drives and samples every ``core_clk`` port at 40% of the 10 ns period.
Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` cell. Outputs are loaded with 4 fF, and
the ``m_axis`` outputs with 10 fF because they run to a distant fabric port. ``tdo`` changes on the
falling edge of ``tck``, drives 0 outside the Shift-IR and Shift-DR states and has no output
enable, so if you join it to other TAPs you must add the enable on the chip.

With these budgets the released layout meets setup by +13.7 ps in ``func``, ``tap`` and ``bist`` at
SS, and hold by +35.8 ps at SS and +12.6 ps at FF in every mode (run record *Release 1.2 sign-off*).

Result ring
-----------

``ring_out_data`` and ``ring_out_ctrl`` equal ``ring_in_data`` and ``ring_in_ctrl`` delayed by
exactly two ``core_clk`` cycles, bit for bit. The ring flops have no reset, so the ring keeps passing
data during a core reset and carries whatever was last shifted into it after scan.

Ring bit ``i`` sits at the same height on the west and east edges, so two copies of the block abut
with their ring pins aligned. The 576 bits run from ``ring_*_data[0]`` at the bottom to
``ring_*_data[511]`` and then ``ring_*_ctrl[0]`` to ``ring_*_ctrl[63]`` at the top, spread over the
height of the history macro row. Even positions in that order are on M4 and odd ones on M6. The
project's check of the final netlist found two ``core_clk`` flops and the same bit order on both
edges for 576 of 576 bits (*Netlist checks on the final netlist*, ``check-targets``).

Pins
----

Every pin lies on the die edge.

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
     - M5
   * - south, centre
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5
   * - south, east half
     - ``m_axis_*``
     - 292
     - M5
   * - north, above the west end region
     - APB and TAP ports
     - 92
     - M5, M7
   * - north, above the east end region
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - M5, M7

Note that the specification's pin table lists M5 and M7 for the south edge. The pin placement of the
flow puts every south pin on M5, and the table above follows the layout. Exact pin shapes are in the
block LEF.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its pins are M9 straps 1.6 um wide
that run the height of the core. The package bumps are on a 50 um grid, with ``VDD`` and ``VSS``
alternating in a checkerboard. Bump columns and rows lie at
25 um plus multiples of 50 um from the die's lower left corner. The M9 straps come in pairs every
25 um across the block and the M8 rows in pairs every 12.5 um up it, each pair with ``VDD`` 3 um
before the line and ``VSS`` 3 um after it, so that every bump of the checkerboard lands on a strap of
its own net. You must place the block so that your bump grid falls on these lines. Which net a given
bump position carries is not given in the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - sustained decode power
     - 71.08 mW (standard cells 33.08 mW, macros 38.00 mW)
     - *Release 1.2 sign-off*, ``make check-power-ir`` on the released layout, typical corner
   * - idle power, clocks running and both streams idle, after reset and after a drained block
     - 6.60 mW and 6.73 mW
     - the same run
   * - scan-shift power at 10 ns
     - 14.84 mW
     - the same run
   * - static drop at 1.25 times decode (88.85 mW)
     - ``VDD`` 7.22 mV (1.03%), ``VSS`` 6.44 mV (0.92%)
     - the same run
   * - sign-off's own decode power and drop
     - 85.36 mW, with worst rail 0.74% (5.21 mV)
     - *Release 1.2 sign-off*, sign-off's ``power`` and ``ir`` checks

Decode power assumes every macro active at 4 mW for each 256x128 macro and 1.5 mW for each 1R1W
macro, 38 mW in all. Idle and shift power take the macros' own Liberty figures. The simulations have
no delays, so glitch power is left out. Release 1.0 gave 87.21 mW in decode, 70.00 mW idle after
reset and 14.26 mW in shift (run record *Power baseline of release 1.0*).

The IR budget of this level is a static drop of 3% per rail at 1.25 times the higher of decode and
scan-shift power, which is 2.4% at the decode power itself. The block is flat, so the whole budget
belongs to this level. Both analyses feed the rails at the block's own M9 pins (the project's check
at every crossing of an M9 strap with an M8 row of its net), so neither includes the package, the
bumps or any chip wiring. The drop there adds to the figures above. The share of the supply that the chip
may take is not given in the repository.

Routing over the block
----------------------

The block owns every routing layer from M1 to M9 over its whole area. Signals use M1 to M7, and M8
and M9 carry the power mesh, which covers the block. The block LEF blocks every layer from M1 to M9
over the block, apart from the openings at the pins and the M9 supply straps, so you cannot route
over the block on any layer. Reach its pins at the die edge only. A halo around the block is not
given in the repository.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/views/`` from the final layout. The text
views are committed under ``views/`` as well, with a README that describes each file. The large
binary and parasitic files stay in the build.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Under ``views/``
   * - GDS
     - ``lzd.final.gds``
     - no
   * - final netlist
     - ``lzd.final.v``
     - no
   * - block LEF
     - ``lzd.lef``
     - yes
   * - Liberty of the mission modes, SS and FF
     - ``lzd_func_SS.lib``, ``lzd_func_FF.lib``
     - yes
   * - Liberty of scan shift and capture, SS and FF
     - ``lzd_scan_SS.lib``, ``lzd_scan_FF.lib``
     - yes
   * - SPEF, SS and FF
     - ``lzd_SS.spef``, ``lzd_FF.spef``
     - no
   * - constraints, one self-contained file a mode
     - ``sdc/lzd_func.sdc``, ``sdc/lzd_scan_shift.sdc``, ``sdc/lzd_scan_capture.sdc``,
       ``sdc/lzd_bist.sdc``, ``sdc/lzd_tap.sdc``
     - yes
   * - scan chain description in STIL
     - ``lzd.stil``
     - yes
   * - scan chain description in reStructuredText
     - ``chains.rst`` (``chains.json`` beside it in the build)
     - yes, ``chains.rst``

Each timing model is written with one corner loaded. The ``func`` model serves the ``bist`` and
``tap`` modes too, and the ``scan`` model is written from the ``scan_capture`` constraints with
``scan_en`` left free, so that it holds both the shift and the capture paths. No run record of this
release gives figures for the views.

The kit gives only typical timing for the three SRAM macros (``fakeram_256x128``,
``fakeregfile_128x64``, ``fakeregfile_64x64``). Their cell delays are derated by 10% early and late
at every corner, against 5% for the standard cells, and every timing, power and IR figure that
includes them is an estimate.

Open in this release
--------------------

- The SRAM macros have typical timing and power views only. Their delays are derated as above, and
  every power and IR figure that includes them is an estimate. Sign-off's power figure
  (85.36 mW) counts each macro twice and is an upper bound.
- The throughput goal is met with almost no margin, 12.03 bytes a cycle at the 16 copy lanes
  built against the scaled target of 12.0 (*Veranda-LZD specification*, section Throughput).
- The size is 91,313 standard cells placed without taps and fill, against a first estimate of 50,000
  (*Veranda-LZD specification*, section Size).
- Three mutants of the replay queue and one of the TAP's status copy survive the testbench
  (*Veranda-LZD verification*).
- Idle power is measured with the ring inputs held at zero. Ring traffic adds to it, since the ring
  is clocked in every cycle and is not gated.
- A halo, the share of the supply drop that the chip may take and the net of each bump position
  are not given.
