Second full sign-off
====================

This run took the layout of the drain change (RTL commit d4e493f) with three fixes from *First full
sign-off*: hold repair in the scan shift mode, a slew margin that also covers the ``test_mode``
nets, and a new place for ``u_desc_fifo.u_ram1.u_macro``. Sign-off ran on the final DEF and GDS of
commit 476b281, six jobs at a time.

FIFO macro pins
---------------

Every router marker of the first layouts, and the LVS short, lay at the west pins of
``u_desc_fifo.u_ram1.u_macro``. The 128x64 register file puts its M4 supply pins 48 nm from its west
edge, and some signal pins lie in line with them, 24 nm from their ends. An M5 track ran through
those pins, so the router dropped a via onto each one and added an M4 patch for the minimum area,
which reached into the supply pin:

::

   violation type: Short
           srcs: net:_016260_ net:VSS
           bbox = (120.6300, 2.2080) - (120.6490, 2.2320) on Layer M4

   - _016260_ ( u_desc_fifo.u_ram1.u_macro rdata_out[0] ) ...
     + ROUTED M4 ( 120594 2220 ) RECT ( 5 -12 55 12 )

The floorplan now moves the macro east by whole sites until neither an M3 nor an M5 track lies inside
its 24 nm pins, so each pin is reached on its own M4 track from the west. The macro moved from
x = 120.582 um to 120.690 um. The detailed route then ended with no violations, and LVS passed.

Scan-mode hold
--------------

The clock tree stage now reads the ``scan_shift`` constraints after the ``func`` repair and repairs
hold again. These constraints replace ``func`` for the rest of the session, so they are given
``func``'s bound of one core period on the APB crossing. Without that bound, the first try put hold
buffers on ``u_apb.strb[0]``, and a ``--only slack,electrical`` run found four ``func`` paths into
``u_regs.error_count`` up to 11 ps over that bound. The ECO stage checks ``scan_shift`` again on the routed layout:

::

   cts: scan_shift hold WNS -58.1 ps before repair
   cts: scan_shift hold WNS 15.0 ps after repair
   eco: scan_shift hold WNS -54.9 ps
   eco: scan_shift hold WNS 14.4 ps after repair

The repair on global routes, in ``func``, undoes most of the tree stage's work on these endpoints,
so the routed repair is the one that holds. Sign-off met hold in every mode at every corner.

Slew
----

A ``--only slack,electrical`` run on the layout with a 25% slew margin left six pins over the limit,
all on one net:

::

   _075045_/A1                             0.320000    0.356707   -0.036707 (VIOLATED)
   _075041_/Y                              0.320000    0.346105   -0.026105 (VIOLATED)

``_075041_`` is an INVx1 on ``u_tap.test_mode`` with 22 fF of wire. Case analysis holds
``test_mode`` at 0, so the flow saw no transition on that net and its repair passed it by, while
sign-off checks its slew. The flow now lifts the case on ``test_mode`` for each ``repair_design`` and
sets it again before timing repair. The full run found no pin over the limit, with 300 ps the worst
at SS.

Report
------

::

   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 77 s
   OPEN  structure    6 of 7 items passed, 95 s
           fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[10], ...
   PASS  grid         7 of 7 items passed, 126 s
   FAIL  lvs          7 of 8 items passed, 831 s
           fail pending/shorts: nothing fails under the pending row lzd:lvs:shorts: remove the row
   OPEN  crossings    16 of 19 items passed, 1357 s
           fail synchroniser/u_core_reset.stage2_q: ... stage 1 of 2 (u_apb.u_core_rst_sync.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_apb.u_core_rst_sync.stage2_q
           fail static/u_tap.test_mode: u_tap.test_mode: matches no crossing that an earlier entry has not taken
           fail reset/core_rst_n: apb_rst_n to u_apb.apb_prdata[0]: stage 1 of 2 (u_apb.apb_prdata[0]) must feed one flip-flop of its own clock and nothing else ... and 2045 more

Later lines:

::

   ERROR coverage     1 of 2 items passed, 2863 s
           error run: run test=hazards,seed=8 of lzd_tb does not pass: BENCH FAIL [13957.000 ns, cycle 13956] 16384 literals: 1625 cycles, over the budget of 1600
   PASS  bench        16 of 16 items passed, 2863 s
   FAIL  rtl          6 of 7 items passed, 3132 s
           fail pending/*: nothing fails under the pending row lzd:rtl: remove the row
   OPEN  mutants      0 of 1 items passed, 3138 s
           error run: with no mutant on, run test=hazards,seed=8 of lzd_tb does not pass on the RTL as Yosys reads it: BENCH FAIL [16894.000 ns, cycle 16893] last copy parked: 1188 cycles, over the budget of 284
   FAIL  power        5 of 6 items passed, 3213 s
           fail pending/*: nothing fails under the pending row lzd:power: remove the row
   PASS  macros       15 of 15 items passed, 3304 s
   FAIL  parasitics   3 of 4 items passed, 3409 s
           fail pending/*: nothing fails under the pending row lzd:parasitics: remove the row
   FAIL  electrical   31 of 32 items passed, 3410 s
           fail pending/slew/*: nothing fails under the pending row lzd:electrical:slew/*: remove the row
   FAIL  slack        117 of 122 items passed, 3423 s
           fail setup/func/SS: -0.00776 ns (at least 0), core_rst_n to u_regs.u_req_sync.stage1_q$_DFF_P_/D; 1 of 33569 endpoints miss, by 0.00776 ns in all
           fail setup/bist/SS: -0.00776 ns (at least 0), core_rst_n to u_regs.u_req_sync.stage1_q$_DFF_P_/D; 1 of 33557 endpoints miss, by 0.00776 ns in all
           fail setup/tap/SS: -0.00776 ns (at least 0), core_rst_n to u_regs.u_req_sync.stage1_q$_DFF_P_/D; 1 of 33569 endpoints miss, by 0.00776 ns in all
           fail pending/hold/scan_shift/*: nothing fails under the pending row lzd:slack:hold/scan_shift/*: remove the row
           fail pending/hold/scan_capture/*: nothing fails under the pending row lzd:slack:hold/scan_capture/*: remove the row
   PASS  corners      20 of 20 items passed, 3423 s

The timing reports show hold met in every mode (worst +38.2 ps at SS and +13.2 ps at FF), no pin
over the slew limit, and one setup miss:

::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_regs.u_req_sync.stage1_q$_DFF_P_
        2    6.3584    0.0470    0.0479    0.3442 ^ _075045_/Y (OA222x2_ASAP7_75t_SL)
       26   28.7023    0.1583    0.0911    0.6915 ^ rebuffer8014/Y (BUFx3_ASAP7_75t_R)
                                 1.0000    1.0000   max_delay
                                          -0.0078   slack (VIOLATED)

Remaining misses
----------------

The LVS short is gone. The failures of lvs, rtl, power, parasitics and electrical, and the hold items
of slack, are only stale rows in the pending list, now removed. The final netlist is read again, and rtl and power pass every item.

The 32 unread inputs are real. The registers are word aligned, so ``apb_paddr[1:0]`` select nothing,
and the only writable bits are bits 0 and 3 of ``apb_pwdata``. Synthesis removes the front end's
copies of the other bits. They are now listed under ``[[allow]]`` with that reason.

The setup miss and the reset crossing failure have one cause. ``lzd_reset_sync`` selects the raw reset
in test mode with a plain conditional, and synthesis merged that selection into the first gates of
each reset tree (``_075045_`` is an OA222 with ``core_rst_n``, ``test_mode`` and the synchronized
reset among its inputs). Case analysis on ``test_mode`` then no longer blocks ``core_rst_n``, so the
mission modes time the raw reset through the whole synchronous reset tree against the one-period
bound, and the crossing check sees the raw resets reach 2,048 register inputs. The flow's own timing
had this path at +0.2 ps. The bypass must stay a separate, kept multiplexer after synthesis, so that
the constraints and the crossing check see ``test_mode`` cut it.

The scan stitch ends a chain segment on ``u_apb.u_core_rst_sync.stage1_q``, so that flop feeds the
lockup latch ``scan_lockup_0`` as well as its second stage. The stitch must keep each
synchronizer's first stage directly ahead of its second stage in a chain. The cause of the
``static/u_tap.test_mode`` failure was not found.

Under coverage, the hazards test (seed 8) took 1,625 cycles for its 16,384 literals, 25 over the
bench's throughput budget, so line and branch coverage were not measured. The same test passed in the
bench check. The mutants check's run of the same test on the RTL as Yosys reads it, without delays,
failed its parked-copy budget (1,188 cycles against 284). Both belong to the testbench, and the
mutants check stays under its existing pending row. Two testbench files had uncommitted changes in the
working tree during the run, so the bench and coverage results may differ from a clean checkout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First full sign-off
     - Second full sign-off
   * - router markers
     - 312
     - 0
   * - LVS shorts
     - 1
     - 0
   * - hold, scan modes, SS
     - -55.4 ps
     - +38.2 ps
   * - hold, scan modes, FF
     - -45.3 ps
     - +13.2 ps
   * - setup, ``func``, SS
     - met
     - -7.8 ps (one endpoint)
   * - slew over 320 ps at SS
     - 30 pins, worst 439 ps
     - none, worst 300 ps
   * - cells
     - 84,237
     - 83,918
   * - cell area
     - 12,498 um\ :sup:`2`
     - 12,428 um\ :sup:`2`

The flow's own figures on the routed layout after the ECO stage are a setup WNS of +0.2 ps at SS and
a hold WNS of +14.4 ps at FF in ``func``. The tree stage added 2,677 hold cells (224 um\ :sup:`2`,
1.8% of the cell area). SLVT cells are 4.7% of the cells.

Hand-off views
--------------

``make views`` writes the block LEF, the Liberty model and SPEF of each corner from a session of its
own, the final netlist, the GDS and the constraints into ``build/views``. The views are timed without
``set_driving_cell``, and the flow's timing of them reads a setup WNS of +16.8 ps and a hold WNS of
-10.2 ps at SS, and +196.8 ps and +1.5 ps at FF. These figures rest on ideal input transitions and on
the SRAMs' typical-only models, so they are estimates. The views have not been read back by a top.

Not checked
-----------

When this record was written, about 58 minutes into the run, it had not printed the results of
equiv, ir, drc, routing and gate-level simulation. The kit deck had finished 19 of its 101 DRC windows. The routing check's first pass over
the strip west of x = 69.5 um found 46 markers on M1 to M3 (17 metal spacing, 21 end-of-line
keep-out, 5 corner spacing, 3 minimum width), which the check was still examining.
The router itself reported none. The equivalence check and IR drop therefore remain unmeasured on the
final netlist, and the design is not signed off.
