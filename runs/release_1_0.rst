Release 1.0 sign-off
====================

Release 1.0 is the layout that ``make signoff`` builds from the RTL of commit cb246a3 (frozen at
commit b729b33, which adds assertions only), with the ECO stage's repair of the scan-enable tree.
Since commit ecff455 a plain ``make signoff`` applies the release bars, and since commit a0da459
it gives sign-off every core of the machine. Five runs of ``make signoff`` from clean checkouts
judged the layout, each with the flow to GDS, the views, the sign-off and the project's own checks
on the final netlist:

.. list-table::
   :header-rows: 1

   * - Commit
     - Sign-off
     - Verdict
   * - aaa6d9d
     - release bars (``SIGNOFF_ARGS=--release``)
     - SIGNOFF FAIL, only ``record``, because the recorded figures lacked the four that the
       constraint audits give
   * - b1a052b
     - every check with ``SIGNOFF_ARGS=--record``, after a directed parser test was added to the
       testbench, writing every figure into ``runs/signoff.csv``
     - SIGNOFF PASS, 30 passed
   * - a0da459
     - release bars, the default
     - SIGNOFF PASS, 31 passed
   * - bd508f5
     - release bars, the default, after the first part of the ``replay_slots`` test was added
     - stopped at 21:36 UTC in its constraint audits. The 25 checks that had ended all passed,
       and ``faults`` and ``record`` had not run. Its ``mutants`` check showed that the five
       survivors still lived, because two of its mutations differ from the ones applied by hand
   * - 625f2a8
     - release bars, the default, with the whole ``replay_slots`` test
     - SIGNOFF PASS, 31 passed; mutants 30 of 30 over all modules and 17 of 20 in control logic

The release run is the one at commit 625f2a8. The five builds give the same layout: the final
netlist, both SPEF files and every committed view are equal byte for byte, and the GDS files are
equal record by record apart from their write dates.

Recorded figures
----------------

A release compares its main figures with ``runs/signoff.csv`` and can't write that file itself, and
the file still held the figures of an older layout. They were first renewed by a run of the checks
that give them, on a clean build of commit 0f14980, whose layout equals the release build's (same
netlist and SPEF byte for byte, and the same GDS apart from its write dates):

::

   signoff run signoff/lzd.toml --only size,placement,routing,slack,bench,power,goals --record -j 12

   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  bench        17 of 17 items passed, 297 s
   PASS  slack        120 of 120 items passed, 932 s
   PASS  power        5 of 5 items passed, 1164 s
   PASS  routing      5 of 5 items passed, 1345 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_output_bytes_per_cycle=12.03 bench_copy_lanes=16 bench_cycles=10893 synth_cells=81177
     die_area_um2=50136 core_area_um2=48168 cell_area_um2=13950 wire_length_um=1.0386e+06 power_mw=130.57
     period_ns=1 setup_slack_ns=0.011196 hold_slack_ns=0.013521 output_bytes_per_cycle_at_32_lanes=24.06

Commit aaa6d9d holds that file, and the first run with the release bars was made from it.

The first run with the release bars
-----------------------------------

::

   git clone <repository> && cd <clone>      # build/ a link to an empty cache folder
   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=15

The machine had 15 cores and 48 GB. The run started at 13:19 UTC. The flow reached GDS in six and a
half minutes (synthesis 15 s, placement 35 s, clock tree 80 s, routing 101 s, ECO 33 s), the views
were written by 13:28, and sign-off ended at 15:29 UTC, after 6,149 s in the four constraint audits
(one process a mode). The project's checks ran beside it and all passed.

::

   signoff 1.6d: lzd (block, asap7); logs in build/signoff
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      12 of 12 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    7 of 7 items passed, 82 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 32
   PASS  grid         7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 328 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    18 of 18 items passed, 339 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        17 of 17 items passed, 626 s
   PASS  coverage     3 of 3 items passed, 824 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  lvs          7 of 7 items passed, 1271 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        5 of 5 items passed, 1294 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          6 of 6 items passed, 1332 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  macros       15 of 15 items passed, 1538 s
   PASS  parasitics   3 of 3 items passed, 1555 s
   PASS  electrical   31 of 31 items passed, 1556 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      20 of 20 items passed, 1569 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        120 of 120 items passed, 1571 s
           note: paths that touch fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 1607 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 105 of the die's 522 windows; --seed draws others
           note: 101501 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1635 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 1818 s
           note: survivor 3 (all): rtl/lzd_replay.sv:163: 'overlap[j] && older[i][j]' stuck at 0, in the logic of u_copy.u_replay.youngest
           note: survivor 19 (all): rtl/lzd_replay.sv:273: u_copy.u_replay.slot_issued[10] inverted in 'slot_issued[i] <= 1'b1;', in the logic of u_copy.u_replay.slot_issued
           note: survivor 94 (control): rtl/lzd_parser.sv:386: 'fill >= PTR_W'(2)' inverted in 'go && (state == ST_OFFSET) && (fill >= PTR_W'(2))', in the logic of u_parser.move_two
           note: survivor 98 (control): rtl/lzd_parser.sv:246: 'view[1] != 8'd255' stuck at 0, in the logic of u_parser.length_in_token
           note: survivor 102 (control): rtl/lzd_replay.sv:195: '!valid_after[slot_wait[i]]' stuck at 0 in 'slot_cleared[i] || slot_woken[i] || !valid_after[slot_wait[i]]', in the logic of u_copy.u_replay.ready
           note: survivor 103 (control): rtl/lzd_replay.sv:124: u_copy.u_replay.slot_valid[12] stuck at 1 in '!slot_valid[i]', in the logic of u_copy.u_replay.free_pair_valid
           note: survivor 107 (control): rtl/lzd_replay.sv:195: 'valid_after[slot_wait[i]]' stuck at 1, in the logic of u_copy.u_replay.ready
   PASS  routing      5 of 5 items passed, 1937 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 6136 s
   PASS  clocks       55 of 55 items passed, 6144 s
   PASS  constrained  40 of 40 items passed, 6144 s
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
   PASS  sdc          49 of 49 items passed, 6149 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 588 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   figures: bench_output_bytes_per_cycle=12.03 bench_copy_lanes=16 bench_cycles=10893 synth_cells=81177 die_area_um2=50136 core_area_um2=48168 cell_area_um2=13950 wire_length_um=1.0386e+06 power_mw=130.57 period_ns=1 setup_slack_ns=0.011196 hold_slack_ns=0.013521 timed_endpoints=1.7787e+05 exceptions=19 excepted_endpoints=10722 max_delays_ns=11 output_bytes_per_cycle_at_32_lanes=24.06
   SIGNOFF FAIL lzd (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every check that judges the design passed. The ``record`` check failed because ``runs/signoff.csv``
lacked four figures that only the constraint audits give (``timed_endpoints``, ``exceptions``,
``excepted_endpoints`` and ``max_delays_ns``): the run that renewed the file had left those checks
out. The 13 figures that the file held all agreed with this run. A release can't write the file, so
the fix is a run with ``--record`` that includes the audits, which the next section gives.

The complete run
----------------

The same command with ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=15``, from a clean checkout of commit
b1a052b, started at 15:30 UTC. Its flow and views took eleven minutes, as the CI run of the same
commit shared the machine for the first ten, and sign-off ended at 17:41 UTC. It wrote all 17 figures
into ``runs/signoff.csv``, which the next commit holds. The project's checks gave the
same lines as in the first run with the release bars.

::

   signoff 1.6d: lzd (block, asap7); logs in build/signoff
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 79 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 117 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 32
   PASS  grid         7 of 7 items passed, 136 s
   PASS  crossings    18 of 18 items passed, 372 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 969 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        17 of 17 items passed, 1182 s
   PASS  rtl          6 of 6 items passed, 1241 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 1259 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 1394 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 1541 s
   PASS  gatesim      24 of 24 items passed, 1746 s
   PASS  parasitics   3 of 3 items passed, 1795 s
   PASS  electrical   31 of 31 items passed, 1797 s
           note: neither Liberty nor the SDC limits fanout
   PASS  drc          3 of 3 items passed, 1802 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 105 of the die's 522 windows; --seed draws others
           note: 101501 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  corners      20 of 20 items passed, 1816 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        120 of 120 items passed, 1819 s
           note: paths that touch fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  power        5 of 5 items passed, 1916 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 1985 s
           note: survivor 3 (all): rtl/lzd_replay.sv:163: 'overlap[j] && older[i][j]' stuck at 0, in the logic of u_copy.u_replay.youngest
           note: survivor 19 (all): rtl/lzd_replay.sv:273: u_copy.u_replay.slot_issued[10] inverted in 'slot_issued[i] <= 1'b1;', in the logic of u_copy.u_replay.slot_issued
           note: survivor 102 (control): rtl/lzd_replay.sv:195: '!valid_after[slot_wait[i]]' stuck at 0 in 'slot_cleared[i] || slot_woken[i] || !valid_after[slot_wait[i]]', in the logic of u_copy.u_replay.ready
           note: survivor 103 (control): rtl/lzd_replay.sv:124: u_copy.u_replay.slot_valid[12] stuck at 1 in '!slot_valid[i]', in the logic of u_copy.u_replay.free_pair_valid
           note: survivor 107 (control): rtl/lzd_replay.sv:195: 'valid_after[slot_wait[i]]' stuck at 1, in the logic of u_copy.u_replay.ready
   PASS  ir           2 of 2 items passed, 2159 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  routing      5 of 5 items passed, 2206 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 6480 s
   PASS  clocks       55 of 55 items passed, 6483 s
   PASS  constrained  40 of 40 items passed, 6483 s
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
   PASS  sdc          49 of 49 items passed, 6488 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 478 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_output_bytes_per_cycle=12.03 bench_copy_lanes=16 bench_cycles=10893 synth_cells=81177 die_area_um2=50136 core_area_um2=48168 cell_area_um2=13950 wire_length_um=1.0386e+06 power_mw=130.57 period_ns=1 setup_slack_ns=0.011196 hold_slack_ns=0.013521 timed_endpoints=1.7787e+05 exceptions=19 excepted_endpoints=10722 max_delays_ns=11 output_bytes_per_cycle_at_32_lanes=24.06
   SIGNOFF PASS lzd: 30 passed; not applicable: frozen, antenna, levels, record

The figures equal those of the first run with the release bars, and the worst path of every mode
and corner is the same. The
testbench's differ: ``test=parser_steps`` in the run ``test=stalls+parser_steps,seed=3`` catches the
two parser mutants, so the control draw rose from 15 to 17 of 20, and lines and branches from 99.4%
and 98.6% to 99.7% and 99.1%.

The release runs
----------------

::

   git clone <repository> && cd <clone>      # build/ a link to an empty cache folder
   make signoff

The run of commit a0da459 started at 18:40 UTC on the same machine (15 cores, 48 GB). The flow
reached GDS in under four minutes (synthesis 13 s, placement 32 s, clock tree 69 s, routing 82 s,
ECO 25 s), the views were written by 18:48, and sign-off ended at 20:35 UTC, 6,023 s of it in the
constraint audits. Every check passed and ``record`` compared all 17 recorded figures with this
run's, which are the same. The project's checks gave the same lines as in the earlier runs. The
notes of each check are the ones given above for the complete run, with the same five survivors
of ``mutants``.

::

   signoff 1.6d: lzd (block, asap7); logs in build/signoff
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      12 of 12 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  crossings    18 of 18 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 901 s
   PASS  bench        17 of 17 items passed, 913 s
   PASS  rtl          6 of 6 items passed, 936 s
   PASS  coverage     3 of 3 items passed, 1012 s
   PASS  lvs          7 of 7 items passed, 1210 s
   PASS  gatesim      24 of 24 items passed, 1329 s
   PASS  macros       15 of 15 items passed, 1447 s
   PASS  electrical   31 of 31 items passed, 1505 s
   PASS  parasitics   3 of 3 items passed, 1507 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  slack        120 of 120 items passed, 1521 s
   PASS  corners      20 of 20 items passed, 1522 s
   PASS  power        5 of 5 items passed, 1529 s
   PASS  mutants      2 of 2 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  routing      5 of 5 items passed, 1903 s
   PASS  exceptions   3 of 3 items passed, 6018 s
   PASS  clocks       55 of 55 items passed, 6020 s
   PASS  constrained  40 of 40 items passed, 6020 s
   PASS  sdc          49 of 49 items passed, 6023 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 397 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_output_bytes_per_cycle=12.03 bench_copy_lanes=16 bench_cycles=10893 synth_cells=81177 die_area_um2=50136 core_area_um2=48168 cell_area_um2=13950 wire_length_um=1.0386e+06 power_mw=130.57 period_ns=1 setup_slack_ns=0.011196 hold_slack_ns=0.013521 timed_endpoints=1.7787e+05 exceptions=19 excepted_endpoints=10722 max_delays_ns=11 output_bytes_per_cycle_at_32_lanes=24.06
   SIGNOFF PASS lzd: 31 passed; not applicable: frozen, antenna, levels

The run of commit 625f2a8, the release run, started at 21:36 UTC with the same command. The flow
reached GDS in under three minutes (synthesis 11 s, placement 22 s, clock tree 49 s, routing 65 s,
ECO 24 s), the views were written by 21:42, and sign-off ended at 22:55 UTC, 4,093 s of it in the
constraint audits, while the CI run of the same commit shared the machine from 22:10 to 22:24.
Every check passed, ``record``
found all 17 figures equal to the recorded ones, and the project's checks gave the same lines as
in the earlier runs (next sections). The notes are left out below except for the mutants check's
survivors. Its draw is the same as before: the tag and ``slot_issued`` mutants are now caught, and
lines and branches are unchanged at 99.7% and 99.1%.

::

   signoff 1.6d: lzd (block, asap7); logs in build/signoff
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      12 of 12 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    18 of 18 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  bench        17 of 17 items passed, 694 s
   PASS  rtl          6 of 6 items passed, 737 s
   PASS  lvs          7 of 7 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 886 s
   PASS  macros       15 of 15 items passed, 1022 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  electrical   31 of 31 items passed, 1084 s
   PASS  parasitics   3 of 3 items passed, 1086 s
   PASS  slack        120 of 120 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  corners      20 of 20 items passed, 1096 s
   PASS  power        5 of 5 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1185 s
           note: survivor 102 (control): rtl/lzd_replay.sv:195: '!valid_after[slot_wait[i]]' stuck at 0 in 'slot_cleared[i] || slot_woken[i] || !valid_after[slot_wait[i]]', in the logic of u_copy.u_replay.ready
           note: survivor 103 (control): rtl/lzd_replay.sv:124: u_copy.u_replay.slot_valid[12] stuck at 1 in '!slot_valid[i]', in the logic of u_copy.u_replay.free_pair_valid
           note: survivor 107 (control): rtl/lzd_replay.sv:195: 'valid_after[slot_wait[i]]' stuck at 1, in the logic of u_copy.u_replay.ready
   PASS  routing      5 of 5 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  exceptions   3 of 3 items passed, 4089 s
   PASS  constrained  40 of 40 items passed, 4090 s
   PASS  clocks       55 of 55 items passed, 4090 s
   PASS  sdc          49 of 49 items passed, 4093 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 282 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_output_bytes_per_cycle=12.03 bench_copy_lanes=16 bench_cycles=10893 synth_cells=81177 die_area_um2=50136 core_area_um2=48168 cell_area_um2=13950 wire_length_um=1.0386e+06 power_mw=130.57 period_ns=1 setup_slack_ns=0.011196 hold_slack_ns=0.013521 timed_endpoints=1.7787e+05 exceptions=19 excepted_endpoints=10722 max_delays_ns=11 output_bytes_per_cycle_at_32_lanes=24.06
   SIGNOFF PASS lzd: 31 passed; not applicable: frozen, antenna, levels

Timing by mode
--------------

Worst paths at SS with maximum RC and at FF with minimum RC, with 5% OCV and the specification's
uncertainty (``python3 check/worst_paths.py build/signoff`` on the timing tables of the release run,
which give the same table as those of the complete run). The ``tap`` mode has the
constraints of ``func``. In the scan modes ``core_clk`` has 10 ns, so their worst setup path is the
TAP's ``tdo`` output on ``tck``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps)
     - Setup path (start to end)
     - Worst hold (ps)
     - Hold path (start to end)
   * - ``func``
     - SS
     - +11.2
     - ``m_axis_tready`` to ``u_drain.m_axis_tkeep[9]``
     - +34.7
     - ``u_copy.cand_init[105]`` to ``u_copy.u_replay.older_q[205]``
   * - ``func``
     - FF
     - +178.4
     - ``m_axis_tready`` to ``u_drain.m_axis_tkeep[30]``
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
     - +292.3
     - ``u_drain.m_axis_tlast`` to ``m_axis_tlast``
     - +13.5
     - ``u_copy.lk_row[17]`` to ``u_drain.m_axis_tdata[21]``
   * - ``tap``
     - SS
     - +11.2
     - ``m_axis_tready`` to ``u_drain.m_axis_tkeep[9]``
     - +34.7
     - ``u_copy.cand_init[105]`` to ``u_copy.u_replay.older_q[205]``
   * - ``tap``
     - FF
     - +178.4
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

What limits each path:

- ``func`` and ``tap`` setup at SS: ``m_axis_tready`` arrives 550 ps after the clock of its
  reference register (its input budget), and the drain's frame-advance and keep logic then takes 11
  SLVT cells and 310 ps to ``m_axis_tkeep``. The port budget binds.
- ``bist`` setup at SS: the copy engine's decision path from the replay slot registers to the next
  candidate, 38 SLVT cells. In ``func`` the same path has the same slack and comes second. The
  logic depth of the packed engine binds.
- Hold at SS and FF: short register-to-register paths with the flow's hold margin. The FF figure
  (+13.5 ps, from ``u_copy.lk_row`` to the drain's output register) is the margin that hold repair
  aims at.
- The scan modes: the ``tdo`` output budget on ``tck``, with 1.8 ns to spare. Every ``core_clk``
  path has 10 ns there.

Clocks
------

From the flow's report of the final layout (``build/flow/eco/eco.rpt``), at SS (slow) and FF (fast):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, mean (min to max) (ps)
     - Registers
   * - ``core_clk``
     - SS
     - 261.5 (232.3 to 285.1)
     - 16,445
   * - ``core_clk``
     - FF
     - 156.0 (139.4 to 177.1)
     - 16,445
   * - ``apb_clk``
     - SS
     - 144.9 (144.3 to 145.4)
     - 59
   * - ``apb_clk``
     - FF
     - 90.1 (89.3 to 90.8)
     - 59
   * - ``tck``
     - SS
     - 171.9 (171.2 to 172.5)
     - 243
   * - ``tck``
     - FF
     - 100.9 (100.3 to 101.4)
     - 243

The ``core_clk`` port registers lie within 8.3 ps of the mean insertion delay at SS (worst
``u_in_buf.beat_data[70]``) and 8.2 ps at FF (worst ``u_ring.stage1_data[328]``), the macro clock
pins at most 13.5 ps before it, and the largest clock slew at a register or macro pin is 67.1 ps
(``u_desc_fifo.u_ram0.u_macro/rclk``). Every mode uses the same trees, so these figures hold in each.
Sign-off's own clock figures in the release run, measured its own way, are a ``core_clk`` latency
of 261.7 ps at SS, a clock skew of 35.2 ps, a port skew of 23.4 ps and a clock slew of 34.9 ps
(``clock_latency_ns``, ``clock_skew_ns``, ``port_skew_ns`` and ``clock_slew_ps`` in its
``report.json``), and its ``clocks`` check passed 55 of 55 items.

Project checks on the final netlist
-----------------------------------

From ``build/check-final/checks.log`` of the same run:

::

   CHAINS PASS: 16 chains of 1030 to 1031 flops, spread 0.10%, 1 lockup latches
   SCAN SHIFT PASS: 16 chains of 1030 to 1031 flops, 49492 of 49492 scan_out bits and 49476 of 49476 flop states right
   XCHECK PASS: 0 unknown of 10110 samples on 10 outputs of RTL
   XCHECK PASS: 0 unknown of 10110 samples on 10 outputs of .../build/flow/final/lzd.final.v
   BIST PASS: 4 of 4 runs right on 12 macros, each started from APB and the TAP (clean and 3 with a stuck bit)
   TARGETS PASS: SLVT share 9.8%; hold buffers 1.87%; scan chains 16 chains, spread 0.10%; utilization 54.9%;
     ring latency 576 of 576 bits; ring pin order 576 of 576 bits
   POWER IR PASS: VDD 6.53 mV (0.93%), VSS 6.21 mV (0.89%) at 1.25 x sustained decode power 87.21 mW

Decode power is 87.21 mW and scan-shift power 14.26 mW in the power check.

Views of the release build
--------------------------

The text views under ``views/`` equal the ones of every build of this record (``rebuilt``, 12 of 12
in each run). The files that are not committed, as the release build of commit 625f2a8 wrote them
under ``build/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``lzd.final.gds``
     - 160,033,670
     - ``ca226c40c095b655a0a4f8d2efb48588ec8f0a02343d23f34ca82fd49582743c``
   * - ``lzd.final.v``
     - 13,795,278
     - ``831d100de4b187d599eca03e68e7909015f9730695ef837661b70732020657b5``
   * - ``lzd_SS.spef``
     - 90,749,693
     - ``89cb7ebc8b045148c92cfec1fc4b40973c59447158e2598b886a5072d5d69b62``
   * - ``lzd_FF.spef``
     - 90,749,780
     - ``1c9121376791912653ec8d650571eeea9d2e53d1148efa7fea6ccee70e931045``

The netlist and SPEF files came out byte-equal in all six clean builds of this record (commits
0f14980, aaa6d9d, b1a052b, a0da459, bd508f5 and 625f2a8). The GDS stamps its write time into its
BGNLIB record and each BGNSTR record, so its checksum changes from build to build (the build of
commit b1a052b gave ``74d0fa4a421538aaec16a31ffcf7550fca7834f96d8f8139a1efdabc07584c73``).
``python3 check/gds_same.py`` compared the GDS of the release build with those of commits b1a052b
and a0da459: all 18,068,761 records are equal, 293 of them apart from their dates.

Not run, not applicable and open
--------------------------------

Not applicable in every run: ``frozen`` (the configuration freezes no database, since the layout
is built whole from the RTL), ``antenna`` (the kit has no antenna rules) and ``levels`` (the block is
flat, with no hardened block inside). What the checks left out, from their notes:

- ``drc`` ran the kit's deck on 105 of the die's 522 windows, and does not judge 101,501 markers in
  16 rules that stock blocks break too. ``lvs`` traced the GDS's metal and vias to the cells' pins,
  since the kit has no LVS deck, and took the SRAM macros as their LEF pins.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the 16 ``scan_out`` ports out. The
  project's chain trace and shift check on the final netlist stand in for scan.
- ``crossings`` takes ``core_rst_n`` as listed with a reason, without verifying it, and judges
  structure only. ``power`` and ``ir`` take activity from a run without delays, so glitch power is
  left out, and the macro power from Liberty plus the configured macro power, so both figures are
  upper bounds (*Veranda-LZD specification*, section Power grid and IR drop).
- ``slack`` gives paths through the SRAM macros as estimates, because their timing views are
  typical only.

The pending list is empty in every run. Its last row named the mutants check's stop on a missing
proof log, a fault of the sign-off command that earlier runs met once at six jobs. The check was
tried again without the row (commit 0f14980) and completed in every run of this record and in the
CI runs since.

Open after the release run: the three surviving mutants of the control draw (the wake-up term
of slot 11 and of slot 4, and the free-pair search of slot 12, notes of ``mutants`` above), which
change only the rate, while the specification states no cycle count that they break
(*Veranda-LZD verification*, section Coverage and mutants).

After the release
-----------------

Commit b595b57 adds wake-up blocks to ``test=replay_slots``, held to the wake-up timing that the
specification now states, and changes nothing else that the layout is built from. Its CI run
(``.ci/run`` from a clean clone, 14 minutes) passed. The sign-off part of it reported:

::

   PASS  bench        17 of 17 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  mutants      2 of 2 items passed, 566 s
           note: survivor 102 (control): rtl/lzd_replay.sv:195: '!valid_after[slot_wait[i]]' stuck at 0 ...
           note: survivor 103 (control): rtl/lzd_replay.sv:124: u_copy.u_replay.slot_valid[12] stuck at 1 ...
           note: survivor 107 (control): rtl/lzd_replay.sv:195: 'valid_after[slot_wait[i]]' stuck at 1 ...

Lines reach 99.7% and branches 99.3%, and the mutants check again caught 30 of 30 and 17 of 20.
The new blocks fail when the wake-up term is removed for every slot by hand, but each of the two
wake-up mutants removes it for one slot only, which these blocks don't slow. The release's layout,
views and sign-off figures are unchanged by this commit.

Commit 684147f adds a coupling fault to each of the first two ``bist_stuck`` runs, found only by
the descending March elements. Its CI run passed in 17 minutes with lines 99.9%, branches 99.5%
and the same mutant score. ``make signoff`` then ran from a clean clone of that commit, on the same
machine, from 01:29 to 02:52 UTC (4,084 s in the constraint audits):

::

   PASS  bench        17 of 17 items passed, 953 s
   PASS  coverage     3 of 3 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  faults       13 of 13 items passed, 489 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lzd: 31 passed; not applicable: frozen, antenna, levels

Every project check passed, with the same figures as the release run. The final netlist and both
SPEF files are equal byte for byte to the release build's, and the GDS has the same size.
