Complete sign-off of the packed-engine layout
=============================================

This is the first sign-off run with every check in one piece, on the layout of the packed copy
engine (RTL of commit cb246a3). ``make final`` built the layout from synthesis to GDS in 9.5
minutes at eight threads, in the fixed outline, at 54.9% of the core. ``make signoff`` then ran at
commit 083502d in the development checkout, whose flow results were already built from the same
sources, so the flow stages were up to date and were not run again:

::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 NUM_CORES=4

It built the views, ran the sign-off command with ``--record`` and ran the project's own checks
beside it. It started at 06:14 and was still running when this record was written, three hours and a
quarter later.

Sign-off report
---------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 17 s
   N/A   antenna      the kit has no antenna rules
   FAIL  design       12 of 14 items passed, 124 s
           fail bench/runs: 18 runs (at most 12)
           fail bench/inside: 34 places where the bench reaches inside the design: tb/lzd_tb_probes.svh:8 dut.u_copy, tb/lzd_tb_probes.svh:9 dut.u_copy, tb/lzd_tb_probes.svh:10 dut.u_copy, tb/lzd_tb_probes.svh:11 dut.u_copy, tb/lzd_tb_probes.svh:12 dut.u_copy and 29 more
   PASS  size         2 of 2 items passed, 132 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  structure    7 of 7 items passed, 162 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 32
   PASS  grid         7 of 7 items passed, 183 s
   ERROR gatesim      0 of 2 items passed, 444 s
           error synth/build: the bench does not build: %Error: tb/lzd_tb_probes.svh:8:31: Can't find definition of 'u_copy' in dotted scope/variable: 'dut.u_copy'; see /var/cache/lzd-build/signoff/gatesim/synth/build.log
           error final/build: the bench does not build: %Error: tb/lzd_tb_probes.svh:8:31: Can't find definition of 'u_copy' in dotted scope/variable: 'dut.u_copy'; see /var/cache/lzd-build/signoff/gatesim/final/build.log
   PASS  bench        23 of 23 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 487 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 691 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 827 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   OPEN  mutants      0 of 1 items passed, 827 s
           error run: with no mutant on, run test=hazards,seed=8 of lzd_tb does not pass on the RTL as Yosys reads it: BENCH FAIL [586.000 ns, cycle 585] DR-1 dependent block: the replay queue never filled with a match waiting, after: [586.0 ns] hazards: DR-1 long match then 16 short dependent sequences: 3198 bytes in 350 cycles (9.14 bytes a cycle); see /var/cache/lzd-build/signoff/mutants/bench0/test=hazards,seed=8.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]]) [open: tool: signoff 1.6d intermittently stops the mutants check with FileNotFoundError on mutants/proofs/proofN.log (seen in one of three runs, at -j 6); its equivalence prover for a redrawn mutant can run in two threads at once when the mutant sits in both draws. The check is run on every landing and its score stands when it completes; the bench runs stand in when it stops]
   PASS  crossings    18 of 18 items passed, 863 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   ERROR power        0 of 1 items passed, 1205 s
           error run: the bench does not build: %Error: tb/lzd_tb_probes.svh:8:31: Can't find definition of 'u_copy' in dotted scope/variable: 'dut.u_copy'; see /var/cache/lzd-build/signoff/activity/build.log
   ERROR ir           0 of 1 items passed, 1205 s
           error run: the bench does not build: %Error: tb/lzd_tb_probes.svh:8:31: Can't find definition of 'u_copy' in dotted scope/variable: 'dut.u_copy'; see /var/cache/lzd-build/signoff/activity/build.log
   PASS  lvs          7 of 7 items passed, 1893 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       15 of 15 items passed, 2227 s
   PASS  parasitics   3 of 3 items passed, 2353 s
   FAIL  electrical   26 of 31 items passed, 2353 s
           fail slew/func/SS: 18 pins over; worst u_ring.stage2_data[366]$_DFF_P_/SE 0.4071 ns (at most 0.32), u_ring.stage2_data[315]$_DFF_P_/SE 0.4069 ns (at most 0.32)
           fail slew/scan_shift/SS: 18 pins over; worst u_ring.stage2_data[366]$_DFF_P_/SE 0.4071 ns (at most 0.32), u_ring.stage2_data[315]$_DFF_P_/SE 0.4069 ns (at most 0.32)
           fail slew/scan_capture/SS: 18 pins over; worst u_ring.stage2_data[366]$_DFF_P_/SE 0.4071 ns (at most 0.32), u_ring.stage2_data[315]$_DFF_P_/SE 0.4069 ns (at most 0.32)
           fail slew/bist/SS: 18 pins over; worst u_ring.stage2_data[366]$_DFF_P_/SE 0.4071 ns (at most 0.32), u_ring.stage2_data[315]$_DFF_P_/SE 0.4069 ns (at most 0.32)
           fail slew/tap/SS: 18 pins over; worst u_ring.stage2_data[366]$_DFF_P_/SE 0.4071 ns (at most 0.32), u_ring.stage2_data[315]$_DFF_P_/SE 0.4069 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        120 of 120 items passed, 2370 s
           note: paths that touch fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      20 of 20 items passed, 2372 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  drc          3 of 3 items passed, 2558 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 105 of the die's 522 windows; --seed draws others
           note: 101494 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 3026 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

At that point the run had reported the checks above. Its constraint audits (``clocks``, ``sdc``,
``constrained`` and ``exceptions``) take one job a mode, four at a time at twelve jobs. The audits of
``func``, ``bist``, ``scan_shift`` and ``scan_capture`` ended after about two hours and a quarter, and
the audit of ``tap`` had then started alone. Sign-off reports the four checks only for all modes
together, so they have no verdict on this layout, and the run gave no verdict line. The ``tap``
mode's effective constraints are equal to ``func``'s. On the placed layout, with the same
constraints, CI's early sign-off passes ``sdc`` (49 of 49), ``constrained`` (40 of 40) and
``exceptions`` (3 of 3). ``goals``, ``faults`` and ``record`` had not reported either.

Misses
------

**design, gatesim, power, ir and mutants.** The testbench had grown to 18 runs, and sign-off
takes twelve at most. Its copy-loop check and the counts for the review cases read 34 signals
inside the copy engine and the merge buffer, which sign-off's bench rules forbid, and which a
gate-level netlist does not have, so the testbench did not build on either netlist, and the power
check's activity run, which the drop check needs, did not build either. On the RTL as the
mutants check reads it the probe count of ``test=hazards`` found no full replay queue, so the
clean run failed. Sign-off listed that failure as open only because the pending row of the
mutants check's own fault has the same key (``lzd:mutants:run``); it is a fault of the testbench,
not of the tool. Commit b729b33 chains tests within a run
(twelve runs), moves the copy-loop check into assertions in the RTL (``a_loop_whole`` in the copy
engine, ``a_read_first`` in the history) and drops the probes. The assertions change no gate:
synthesis of that RTL gave the same netlist, and no later stage ran again. The testbench checks
were then run again on the same layout (below).

**electrical.** 18 ``SE`` pins of the ring's stage-2 flops reach 0.407 ns of slew at SS in every
mode, against 0.32 ns::

   fail slew/func/SS: 18 pins over; worst u_ring.stage2_data[366]$_DFF_P_/SE 0.4071 ns (at most 0.32)

``scan_en`` is held by case analysis in every mode, so the flow's repair never saw the slew of its
buffer tree, which a repair buffer (``rebuffer2612``) drives into those 18 flops. Commit 3f3e9c0
lifts the case analysis in the ECO stage and repairs slew there: 28 buffers on 28 nets, no
routing violation, and the flow's own slew report is met on that layout. That layout has not been
through sign-off, so the miss stays listed in ``signoff/pending``.

Testbench checks after the fix
------------------------------

On the same layout, at commit b729b33, sign-off ran the checks that depend on the testbench:

::

   signoff run signoff/lzd.toml --only design,bench,coverage,mutants,gatesim,power,ir,goals -j 4

Every check of the testbench passed, on the RTL and on both netlists. ``goals`` stopped on the
die-area goal only because that run left out the placement check, which measures the die; the
record run below judged it.

::

   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        17 of 17 items passed, 2232 s
   PASS  coverage     3 of 3 items passed, 2241 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      24 of 24 items passed, 2620 s
   PASS  power        5 of 5 items passed, 2894 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 3195 s
           note: survivor 3 (all): rtl/lzd_replay.sv:163: 'overlap[j] && older[i][j]' stuck at 0, in the logic of u_copy.u_replay.youngest
           note: survivor 19 (all): rtl/lzd_replay.sv:273: u_copy.u_replay.slot_issued[10] inverted in 'slot_issued[i] <= 1'b1;', in the logic of u_copy.u_replay.slot_issued
           note: survivor 94 (control): rtl/lzd_parser.sv:386: 'fill >= PTR_W'(2)' inverted in 'go && (state == ST_OFFSET) && (fill >= PTR_W'(2))', in the logic of u_parser.move_two
           note: survivor 98 (control): rtl/lzd_parser.sv:246: 'view[1] != 8'd255' stuck at 0, in the logic of u_parser.length_in_token
           note: survivor 102 (control): rtl/lzd_replay.sv:195: '!valid_after[slot_wait[i]]' stuck at 0 in 'slot_cleared[i] || slot_woken[i] || !valid_after[slot_wait[i]]', in the logic of u_copy.u_replay.ready
           note: survivor 103 (control): rtl/lzd_replay.sv:124: u_copy.u_replay.slot_valid[12] stuck at 1 in '!slot_valid[i]', in the logic of u_copy.u_replay.free_pair_valid
           note: survivor 107 (control): rtl/lzd_replay.sv:195: 'valid_after[slot_wait[i]]' stuck at 1, in the logic of u_copy.u_replay.ready
           note: nothing fails under the pending row lzd:mutants:run in signoff 1.6d: remove the row if its fault is mended
   PASS  ir           2 of 2 items passed, 3350 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   ERROR goals        1 of 2 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; it has bench_copy_lanes, bench_cycles, bench_max_copy_lanes, bench_max_cycles, bench_max_output_bytes_per_cycle, bench_min_copy_lanes, bench_min_cycles, bench_min_output_bytes_per_cycle, bench_output_bytes_per_cycle, branches_percent, clock_power_mw, combinational_power_mw, control_mutants_percent, internal_power_mw, ir_drop_mv, ir_drop_pct, leakage_power_mw, lines_percent, macro_power_mw, mutants_percent, output_bytes_per_cycle_at_32_lanes, pad_power_mw, power_mw, rtl_simulation_s, sequential_power_mw, switching_power_mw, workload_energy_nj, workload_ns
   figures: bench_output_bytes_per_cycle=12.03 bench_copy_lanes=16 bench_cycles=10893 power_mw=130.57 output_bytes_per_cycle_at_32_lanes=24.06
   SIGNOFF FAIL lzd (not signed off): 7 passed; failed: goals; not run: lock, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

Timing by mode
--------------

Worst paths of the sign-off run, at SS with maximum RC and at FF with minimum RC, with 5% OCV and
the specification's uncertainty. In the scan modes ``core_clk`` has 10 ns, so their worst setup
path is the TAP's ``tdo`` output on ``tck``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps)
     - Setup path
     - Worst hold (ps)
     - Hold path
   * - ``func``
     - SS
     - +11.1
     - ``m_axis_tready`` to ``u_drain.m_axis_tkeep[9]``
     - +34.7
     - ``u_copy.cand_init[105]`` to ``u_copy.u_replay.older_q[205]``
   * - ``func``
     - FF
     - +178.7
     - ``m_axis_tready`` to ``u_drain.m_axis_tkeep[30]``
     - +13.5
     - ``u_copy.lk_row[17]`` to ``u_drain.m_axis_tdata[21]``
   * - ``scan_shift``
     - SS
     - +1795.7
     - ``u_tap.tdo`` to ``tdo``
     - +34.7
     - ``u_copy.cand_init[105]`` to ``u_copy.u_replay.older_q[205]``
   * - ``scan_shift``
     - FF
     - +1890.1
     - ``u_tap.tdo`` to ``tdo``
     - +13.5
     - ``u_copy.lk_row[17]`` to ``u_drain.m_axis_tdata[21]``
   * - ``scan_capture``
     - SS
     - +1795.7
     - ``u_tap.tdo`` to ``tdo``
     - +34.7
     - ``u_copy.cand_init[105]`` to ``u_copy.u_replay.older_q[205]``
   * - ``scan_capture``
     - FF
     - +1890.1
     - ``u_tap.tdo`` to ``tdo``
     - +13.5
     - ``u_copy.lk_row[17]`` to ``u_drain.m_axis_tdata[21]``
   * - ``bist``
     - SS
     - +13.6
     - ``u_copy.r3_slot[4]`` to ``u_copy.cand_init[9]``
     - +34.7
     - ``u_copy.cand_init[105]`` to ``u_copy.u_replay.older_q[205]``
   * - ``bist``
     - FF
     - +291.9
     - ``u_drain.m_axis_tlast`` to ``m_axis_tlast``
     - +13.5
     - ``u_copy.lk_row[17]`` to ``u_drain.m_axis_tdata[21]``
   * - ``tap``
     - SS
     - +11.1
     - ``m_axis_tready`` to ``u_drain.m_axis_tkeep[9]``
     - +34.7
     - ``u_copy.cand_init[105]`` to ``u_copy.u_replay.older_q[205]``
   * - ``tap``
     - FF
     - +178.7
     - ``m_axis_tready`` to ``u_drain.m_axis_tkeep[30]``
     - +13.5
     - ``u_copy.lk_row[17]`` to ``u_drain.m_axis_tdata[21]``

The setup paths that limit the design are ``m_axis_tready`` into the drain's ``m_axis_tkeep``
flops in ``func`` and ``tap``, where the port's input budget of 550 ps leaves 12 gate levels of
skid-buffer selection, and the release of a replay slot in stage 3 of the copy engine
(``u_copy.r3_slot``) into the candidate register (``u_copy.cand_init``) in ``bist``, through the
second piece's range compare. The hold path at FF is a scan-chain neighbour (``u_copy.lk_row``
into the ``SI`` pin of a drain flop), held by the clock tree's skew alone.

Sign-off's ``clocks`` check did not finish in this run (below). The flow's own report of the
same layout gives the clock at the port registers within 8.3 ps of their mean arrival at SS and
8.2 ps at FF in ``func``, and a largest clock slew at a register or macro clock pin of 67.1 ps at
SS (``u_desc_fifo.u_ram0.u_macro/rclk``). The other modes share the clock tree, and only ``tck``
and ``apb_clk`` differ in the scan modes, where ``core_clk`` runs at 10 ns.

Project checks on the final netlist
-----------------------------------

``make signoff`` ran the checks beside sign-off. The targets check then still judged the
utilization against the band around 52%, and the power check's decode run did not build for the
reason above. Both were run again at commit b729b33 on the same netlist, where the targets check
holds the core to the outline fixed at the first freeze and reports the utilization.

.. list-table::
   :header-rows: 1

   * - Check
     - Required
     - Measured
     - Result
   * - ``check-chains``
     - 16 chains within 2%, a lockup latch at each change of clock
     - 16 chains of 1,030 to 1,031 flops, spread 0.10%, one lockup latch
     - pass
   * - ``check-scan-shift``
     - every bit right at 10 ns
     - 49,492 ``scan_out`` bits and 49,476 flop states right
     - pass
   * - ``check-x``
     - no unknown control output after the resets
     - 0 unknown of 10,110 samples on 10 outputs, RTL and netlist
     - pass
   * - ``check-bist-netlist``
     - every macro passes clean, each stuck bit at its first address
     - 4 of 4 runs right on 12 macros, from APB and the TAP
     - pass
   * - ``check-targets``
     - SLVT at most 28%, hold buffers under 8% of cell area, the fixed outline, ring latency and
       pin order
     - SLVT 9.8% (9,497 of 97,032 cells), hold buffers 1.87% (3,016 buffers, 260.2 of
       13,948.5 um\ :sup:`2`), core 277.45 x 173.61 um at 54.9%, 576 of 576 ring bits
     - pass at b729b33 (the band around 52% failed at 083502d)
   * - ``check-power-ir``
     - 3% per rail at 1.25 times the higher of decode and shift
     - decode 87.21 mW, shift 14.26 mW; at 109.01 mW ``VDD`` 6.53 mV (0.93%), ``VSS`` 6.21 mV
       (0.89%)
     - pass at b729b33 (the decode run did not build at 083502d)

The power check's decode power rose from 81.17 mW on the layout of commit 7b04720 to 87.21 mW,
with the copy engine's second piece and a rate 19% higher.

Faults
------

The 13 ``[[fault]]`` entries (``tests/cases/faults/README.rst``) did not run in the complete run.
A separate run of the ``faults`` check on the same layout, at commit ed51f09, caught all of them:

::

   signoff run signoff/lzd.toml --only faults -j 2

   PASS  faults       13 of 13 items passed, 3336 s
           note: the project is over 3 GB, so its copies lack 838 built files of over 1 MB; a fault's needs = [paths] adds some

The history collar's second-address fault is caught by the third ``test=bist_stuck`` run, which
sticks a bit in every row, and the credit-reserve fault only by the merge buffer's assertion
``a_shared_range``.

Not run or not judged
---------------------

- ``frozen`` has nothing to judge, because the flow makes no ECO on a frozen database.
- ``antenna`` is not applicable: the kit has no antenna rules.
- ``levels`` is not applicable: the block is one flat level.
- The run was made in the development checkout and not from a clean clone, with the flow's
  results already built from the same commit's sources.
- ``runs/signoff.csv`` was not renewed, because the run did not reach its record step. A separate
  run of the checks that give its figures, with ``--record``, had not ended either.
- The ECO stage's repair of the scan-enable tree (commit 3f3e9c0) was run in a scratch build only:
  28 buffers on 28 nets, no routing violation and the flow's slew report met. That layout has not
  been through sign-off.
