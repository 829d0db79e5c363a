Release 1.1 sign-off
====================

Release 1.1 is the layout that ``make signoff`` builds from the clock-gated RTL frozen at commit
87300f9, in the outline of release 1.0. It gates the clocks of 145 register groups and of the 12
macros (*Veranda-LZD specification*, section Clock gating), and holds every target of release 1.0.
Two runs of ``make signoff`` from clean checkouts judged the layout, each with the flow to GDS,
the views, sign-off and the project's own checks on the final netlist:

.. list-table::
   :header-rows: 1

   * - Commit
     - Sign-off
     - Verdict
   * - 05d2d04
     - every check with ``SIGNOFF_ARGS=--record``, writing every figure into ``runs/signoff.csv``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, record; every project check passed
   * - f4e6e54, the commit that renews ``runs/signoff.csv``
     - release bars, the default, with the renewed ``runs/signoff.csv``
     - SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, levels; every project check passed

The record run gave the same layout as the development build that closed it: the final netlist
(SHA-256 ``61cd1bfb9e5d5192...``) is equal byte for byte. The run with ``--record`` ran on a replacement machine from 08:30 to 14:06 UTC, of which
about 2 h 40 min were the three constraint audits (``exceptions``, ``clocks``, ``constrained``,
``sdc``) at SS, each a single thread, against 68 minutes for release 1.0. Its verdict lines:

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      12 of 12 items passed, 10 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  crossings    18 of 18 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  rtl          6 of 6 items passed, 1099 s
   PASS  lvs          7 of 7 items passed, 1613 s
   PASS  coverage     3 of 3 items passed, 1789 s
   PASS  bench        17 of 17 items passed, 2215 s
   PASS  macros       15 of 15 items passed, 2437 s
   PASS  parasitics   3 of 3 items passed, 2458 s
   PASS  electrical   31 of 31 items passed, 2459 s
   PASS  slack        120 of 120 items passed, 2476 s
   PASS  corners      20 of 20 items passed, 2478 s
   PASS  drc          3 of 3 items passed, 3113 s
   PASS  power        5 of 5 items passed, 3170 s
   PASS  routing      5 of 5 items passed, 3271 s
   PASS  gatesim      24 of 24 items passed, 3387 s
   PASS  mutants      2 of 2 items passed, 3534 s
   PASS  ir           2 of 2 items passed, 3591 s
   PASS  exceptions   3 of 3 items passed, 9846 s
   PASS  clocks       55 of 55 items passed, 9852 s
   PASS  constrained  40 of 40 items passed, 9853 s
   PASS  sdc          49 of 49 items passed, 9859 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1294 s
   SIGNOFF PASS lzd: 30 passed; not applicable: frozen, antenna, levels, record

The release run, ``make signoff`` from a clean checkout of f4e6e54 with the release bars, ran on
the same replacement machine from 16:32 to 19:56 UTC: the flow and views took about eleven
minutes, sign-off took 10,332 s before ``faults`` and 1,202 s for it, and of that the five
constraint audits at SS (one per mode, one thread each) ran from about 17:29 to 19:35. It built the same final netlist (SHA-256
``61cd1bfb9e5d5192...``), and its figures equal those of the record run:
``setup_slack_ns=0.017889``, ``hold_slack_ns=0.008684``, ``power_mw=85.553``,
``cell_area_um2=13736``, ``output_bytes_per_cycle_at_32_lanes=24.06``. Every project check passed
with the same figures, among them ``POWER IR PASS: VDD 4.16 mV (0.59%), VSS 4.94 mV (0.71%) at 1.25
x sustained decode power 71.26 mW``. Its verdict lines:

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      12 of 12 items passed, 11 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  crossings    18 of 18 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 932 s
   PASS  bench        17 of 17 items passed, 1235 s
   PASS  rtl          6 of 6 items passed, 1404 s
   PASS  coverage     3 of 3 items passed, 1547 s
   PASS  lvs          7 of 7 items passed, 1640 s
   PASS  parasitics   3 of 3 items passed, 2678 s
   PASS  electrical   31 of 31 items passed, 2678 s
   PASS  slack        120 of 120 items passed, 2693 s
   PASS  corners      20 of 20 items passed, 2695 s
   PASS  macros       15 of 15 items passed, 2722 s
   PASS  drc          3 of 3 items passed, 2769 s
   PASS  gatesim      24 of 24 items passed, 2790 s
   PASS  mutants      2 of 2 items passed, 2985 s
   PASS  routing      5 of 5 items passed, 3066 s
   PASS  power        5 of 5 items passed, 3143 s
   PASS  ir           2 of 2 items passed, 3440 s
   PASS  exceptions   3 of 3 items passed, 10323 s
   PASS  clocks       55 of 55 items passed, 10327 s
   PASS  constrained  40 of 40 items passed, 10327 s
   PASS  sdc          49 of 49 items passed, 10332 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1202 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lzd: 31 passed; not applicable: frozen, antenna, levels

The commits after f4e6e54 change only the CI recipe (see Continuous integration below) and the
documents; nothing that the layout, the views or the checks are built from.

Before and after
----------------

Release 1.0's figures come from its release run (run record *Release 1.0 sign-off*) and, for
power, from the power check run on its final layout (run record *Power baseline of release 1.0*).
Release 1.1's come from the record run above. Power is the project's power check at the typical
corner, on the routed parasitics, with the workload's activity for decode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target of release 1.1
   * - Decode power, clock tree (mW)
     - 8.12
     - 5.58
     - -
   * - Decode power, registers (mW)
     - 22.66
     - 11.22
     - -
   * - Decode power, other cells (mW)
     - 18.43
     - 16.46
     - -
   * - Decode power, standard cells (mW)
     - 49.21
     - 33.26 (32.4% below)
     - at most 39.4
   * - Decode power, macros (mW)
     - 38.00
     - 38.00
     - -
   * - Decode power, total (mW)
     - 87.21
     - 71.26
     - at most 77.4
   * - Idle after reset: clock / registers / other / macros (mW)
     - 8.12 / 17.16 / 0.13 / 44.59
     - 2.44 / 2.75 / 0.13 / 1.55
     - -
   * - Idle after reset, total (mW)
     - 70.00
     - 6.86 (90.2% below)
     - at least 60% below
   * - Idle after a block: clock / registers / other / macros (mW)
     - 8.12 / 19.22 / 0.15 / 44.59
     - 2.44 / 2.86 / 0.15 / 1.55
     - -
   * - Idle after a block, total (mW)
     - 72.08
     - 6.99 (90.3% below)
     - at least 60% below
   * - Scan shift: clock / registers / other / macros (mW)
     - 0.84 / 3.71 / 3.85 / 5.87
     - 1.54 / 3.76 / 3.70 / 5.87
     - -
   * - Scan shift, total (mW)
     - 14.26
     - 14.87
     - -
   * - Standard-cell area (um2)
     - 13,950.4
     - 13,735.98
     - not above 13,950.4
   * - Standard cells without taps
     - 97,060
     - 93,115
     - -
   * - Utilization of the core
     - 54.9%
     - 54.4%
     - not above 54.9%
   * - Synthesis cells
     - 81,177
     - 74,658
     - under 150,000
   * - ``core_clk`` insertion delay, mean (min to max), SS (ps)
     - 261.5 (232.3 to 285.1)
     - 305.2 (238.4 to 331.6)
     - -
   * - ``core_clk`` insertion delay, mean (min to max), FF (ps)
     - 156.0 (139.4 to 177.1)
     - 182.0 (143.1 to 200.3)
     - -
   * - Sign-off clock skew / port skew / slew, SS (ps)
     - 35.2 / 23.4 / 34.9
     - 42.7 / 26.9 / 33.3
     - -
   * - Worst setup, ``func`` and ``tap``, SS (ps)
     - +11.2
     - +17.9
     - met
   * - Worst setup, ``bist``, SS (ps)
     - +13.6
     - +22.9
     - met
   * - Worst setup, ``scan_shift`` and ``scan_capture``, SS (ps)
     - +1795.7
     - +1812.1
     - met
   * - Worst setup, ``func``/``tap``, ``bist``, FF (ps)
     - +178.4, +292.3
     - +187.8, +189.1
     - met
   * - Worst hold, SS, every mode (ps)
     - +34.7
     - +34.6
     - met
   * - Worst hold, FF, every mode (ps)
     - +13.5
     - +8.7
     - met
   * - SLVT share
     - 9.8%
     - 10.2%
     - at most 28%
   * - Hold buffers, share of cell area
     - 1.87%
     - 3.62%
     - under 8%
   * - Static IR at 1.25 times decode, ``VDD`` / ``VSS``
     - 0.93% / 0.89%
     - 0.59% / 0.71%
     - at most 3%
   * - Sign-off decode power (counts each macro twice), worst IR
     - 130.57 mW, 1.74%
     - 85.55 mW, 0.74%
     - -
   * - Throughput at 16 lanes (32 scaled), bytes a cycle
     - 12.03 (24.06)
     - 12.03 (24.06)
     - at least 12.0 (24)

Cause and fix
-------------

Release 1.0 clocked every register in every cycle, a load-enabled one through a feedback
multiplexer, and the macros' clocks ran whatever the macros did. Idle, the block still drew 80% of
its decode power: the clock tree, every flop's clock pin and the macros' clock pins. Release 1.1
puts 145 ``lzd_clock_gate`` instances in front of 14,575 flops, by the load enables that already
existed, and 16 in front of the macros' clock pins, by each macro's own enable. The gates take
``scan_en`` on their test enable. The review of the plan (DR-30 to DR-41 in *Design review*)
changed the specification only, and the locked testbench passed the gated RTL unchanged in all 12
runs with the same 12.03 bytes a cycle.

The first gated layout put a separate gate beside each macro's clock pin, off the tree, the way
the macros had been hung on the tree before. ICGx1 drove the macro's 25 fF pin in 170 ps with a
380 ps slew, so the macros were clocked 200 ps after their registers and hold repair took 14,000
cells. The tree builder now builds each macro's gated branch (the gate and a buffer at the pin),
and the flow moves each macro gate two buffers up the tree, which leaves the macro clock pins
47.6 ps before the registers' mean at SS.

Scan chains stitched by location alone hopped between gated branches on almost every scan input,
so hold repair at FF put 4,500 buffer chains on the ``SI`` pins and the cell area rose above
release 1.0's. Stitching the flops of one gate one after another within each placement band
halved the hold cells at the clock-tree stage (6,800 to 3,470) and put the routed cell area
200 um\ :sup:`2` under release 1.0's.

Sign-off's timing of the first routed gated layout then missed setup by 6.6 ps in ``func`` and
``tap``, on 22 endpoints, all of them paths from ``m_axis_tready`` into the drain. The ready
arrives 550 ps into the cycle, and a gate needs its enable before its own clock, which reaches it
about 150 ps before the registers behind it. The drain's skid and output-data gates now open on
registered conditions, with each register's own load select inside (commit 76bf4fe), and its skid
selects are worked out for both values of the ready, which picks one last (commit 87300f9). The
routed layout then met setup with 17.9 ps to spare in sign-off's timing.

Clocks
------

From the flow's reports of the final layout (``build/flow/eco/eco.rpt`` and ``eco.gates.rpt``):

::

   core_clk slow  latency mean  305.2 ps, min  238.4, max  331.6, 16453 registers
   core_clk fast  latency mean  182.0 ps, min  143.1, max  200.3, 16453 registers
   apb_clk  slow  latency mean  138.3 ps, min  137.4, max  139.4, 59 registers
   apb_clk  fast  latency mean   90.7 ps, min   89.9, max   91.4, 59 registers
   tck      slow  latency mean  167.9 ps, min  166.6, max  168.9, 243 registers
   tck      fast  latency mean  102.2 ps, min  101.1, max  103.4, 243 registers
   core_clk slow  macro clock pins at most -47.6 ps from the registers' mean
   core_clk slow  port registers within 16.0 ps of the mean (worst u_ring.stage1_data[476]$_DFF_P_/CLK)
   core_clk fast  port registers within 8.5 ps of the mean (worst u_drain.m_axis_tkeep[5]$_SDFFE_PP0P_/CLK)
   clock slew at registers at most 50.5 ps (u_copy.u_replay.released[6]$_SDFF_PP0_/CLK)
   clock gates 161: 145 drive 14575 registers (14 to 609 each, mean 100.5), 16 drive macros
   core_clk slow  gated registers  14575, insertion mean  305.0 ps, min  291.7, max  331.6, skew  40.0 ps
   core_clk slow  free  registers   1866, insertion mean  307.1 ps, min  289.8, max  321.2, skew  31.4 ps
   core_clk slow  all   registers  16441, skew  41.8 ps
   core_clk fast  gated registers  14575, insertion mean  181.9 ps, min  174.1, max  200.3, skew  26.2 ps
   core_clk fast  free  registers   1866, insertion mean  183.4 ps, min  172.5, max  189.9, skew  17.4 ps
   core_clk fast  all   registers  16441, skew  27.8 ps

The macros are left out of these groups. The tree reaches the 145 register gates about 150 ps
before their registers. Sign-off's own clock figures in the record run are a latency of 305.0 ps, a skew of 42.7 ps, a port skew of 26.9 ps and a clock slew of 33.3 ps at SS (release 1.0: 261.7, 35.2, 23.4 and 34.9).

Worst paths
-----------

Worst paths at SS with maximum RC and at FF with minimum RC, with 5% OCV and the specification's
uncertainty (``python3 check/worst_paths.py build/signoff`` on the timing tables of the record
run). The ``tap`` mode has the constraints of ``func``.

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
     - +17.9
     - ``m_axis_tready`` to ``u_drain.used_q[2]``
     - +34.9
     - ``u_copy.cand_init[12]`` to ``u_copy.r2[29]``
   * - ``func``
     - FF
     - +187.8
     - ``m_axis_tready`` to ``u_drain.g_skid[0].data_q[2]``
     - +8.7
     - ``ring_in_data[156]`` to ``u_ring.stage1_data[156]``
   * - ``bist``
     - SS
     - +22.9
     - ``u_copy.r3_valid[0]`` to ``u_copy.cand_init[8]``
     - +34.9
     - ``u_copy.cand_init[12]`` to ``u_copy.r2[29]``
   * - ``bist``
     - FF
     - +189.1
     - ``m_axis_tready`` to ``u_drain.g_skid[0].data_q[2]``
     - +10.0
     - ``ring_in_data[156]`` to ``u_ring.stage1_data[156]``
   * - ``tap``
     - SS
     - +17.9
     - ``m_axis_tready`` to ``u_drain.used_q[2]``
     - +34.9
     - ``u_copy.cand_init[12]`` to ``u_copy.r2[29]``
   * - ``tap``
     - FF
     - +187.8
     - ``m_axis_tready`` to ``u_drain.g_skid[0].data_q[2]``
     - +8.7
     - ``ring_in_data[156]`` to ``u_ring.stage1_data[156]``
   * - ``scan_shift``
     - SS
     - +1812.1
     - ``u_tap.tdo`` to ``tdo``
     - +34.6
     - ``scan_in[8]`` to ``u_drain.g_skid[1].data_q[205]``
   * - ``scan_shift``
     - FF
     - +1903.2
     - ``u_tap.tdo`` to ``tdo``
     - +8.7
     - ``ring_in_data[156]`` to ``u_ring.stage1_data[156]``
   * - ``scan_capture``
     - SS
     - +1812.1
     - ``u_tap.tdo`` to ``tdo``
     - +34.6
     - ``scan_in[8]`` to ``u_drain.g_skid[1].data_q[205]``
   * - ``scan_capture``
     - FF
     - +1903.2
     - ``u_tap.tdo`` to ``tdo``
     - +8.7
     - ``ring_in_data[156]`` to ``u_ring.stage1_data[156]``

Project checks on the final netlist
-----------------------------------

From ``build/check-final/checks.log`` of the record run:

::

   CHAINS PASS: 16 chains of 1031 to 1032 flops, spread 0.10%, 1 lockup latches
   SCAN SHIFT PASS: 16 chains of 1031 to 1032 flops, 49548 of 49548 scan_out bits and 49500 of 49500 flop states right
   XCHECK PASS: 0 unknown of 10110 samples on 10 outputs of RTL
   XCHECK PASS: 0 unknown of 10110 samples on 10 outputs of build/flow/final/lzd.final.v
   BIST PASS: 4 of 4 runs right on 12 macros, each started from APB and the TAP (clean and 3 with a stuck bit)
   TARGETS PASS: SLVT share 10.2%; standard-cell area 13735.98 um2; hold buffers 3.62%; scan chains 16 chains, spread 0.10%; utilization 54.4%; ring latency 576 of 576 bits; ring pin order 576 of 576 bits
   POWER IR PASS: VDD 4.16 mV (0.59%), VSS 4.94 mV (0.71%) at 1.25 x sustained decode power 71.26 mW on build/flow/final/lzd.final.odb (e2b9505d87c82fe4, commit 05d2d04974e5)

Power by group
--------------

From ``build/power/power_ir.rst`` of the record run (mW). In sustained decode the macros take
the requirement's figures, elsewhere their Liberty power, which rests on the kit's placeholder
macro models and is an estimate.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Sustained decode
     - Idle after reset
     - Idle after a block
     - Scan shift
   * - Clock tree
     - 5.58
     - 2.44
     - 2.44
     - 1.54
   * - Registers
     - 11.22
     - 2.75
     - 2.86
     - 3.76
   * - Other cells
     - 16.46
     - 0.13
     - 0.15
     - 3.70
   * - Standard cells
     - 33.26
     - 5.32
     - 5.45
     - 9.01
   * - Macros
     - 38.00
     - 1.55
     - 1.55
     - 5.87
   * - Total
     - 71.26
     - 6.86
     - 6.99
     - 14.87

Continuous integration
----------------------

``.ci/run`` from a clean clone of f4e6e54, with an empty home, passed ("ci: every step passed") in
2,431 s. Its last step was the mutants check inside ``make ci``'s sign-off part (``bench``,
``coverage`` and ``mutants`` at six jobs), which ended at 2,420 s; the flow's part waited on early
sign-off for about 1,000 s between placement and the clock tree. Commit 92858a0 moves the mutants
check out of ``make ci`` into ``make mutants`` (``make signoff`` still runs it) and runs early
sign-off beside the rest of the flow and the netlist checks. ``.ci/run`` from a clean clone of
92858a0, with an empty home, then passed in 1,343 s, against the aim of 20 minutes, while the five
constraint audits of the release run shared the machine, and ``.ci/run`` from a clean clone of
39535fa, with an empty home and the machine to itself, passed in 1,119 s. ``make mutants`` in that build passed
(``mutants 2 of 2 items passed``) in 1,390 s at six jobs. CI therefore no longer judges the
mutants; the release run does.

What went unchecked
-------------------

- Glitch power: the activity comes from zero-delay simulation of the netlist.
- The idle windows hold the ring inputs at zero. A ring carrying traffic adds the power of its
  1,152 flops and wires, which are on the free clock in both releases.
- Power at the slow and fast corners: the power check reads the typical corner only.
- No gate-enable mutant survived to need a unit bench of its own: the mutants check drew one (a
  replay slot's enable stuck at 1), which ``test=workload`` caught, and proved no mutant
  equivalent that touched a gate.
- The macro gains are estimates from the kit's placeholder macro Liberty.
