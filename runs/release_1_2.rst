Release 1.2 sign-off
====================

Release 1.2 mends three faults of release 1.1 at clock crossings, in the TAP's BIST status copy,
the TAP's BIST start and the APB read data, and makes the layout again from the mended RTL (frozen
at commit c2d7108).

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Verdict
   * - 06b64e7
     - ``make signoff`` with the release bars, the default, from a clean checkout, against the
       ``runs/signoff.csv`` of release 1.1's record run
     - SIGNOFF FAIL, 30 passed; failed: record (``excepted_endpoints`` 10,074 against 10,080);
       not applicable: frozen, antenna, levels; every project check passed
   * - 9d37eca
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, writing every figure into
       ``runs/signoff.csv``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, record; every project
       check passed

The release run ran from 06:12 to 08:09 UTC: the flow and views took about seven minutes,
sign-off 5,714 s before ``faults`` and 878 s for it, and the five constraint audits at SS were the
long pole. It built the final netlist of the development build that closed the layout (SHA-256
``679049bfb88f6316...``), and every check but ``record`` passed. The record check compares each
main figure with ``runs/signoff.csv`` within 2%, but holds the two exception counts to within
0.02, so a changed count needs a run with ``--record``. The mended crossings change the endpoints
under the clock-crossing bounds, and ``excepted_endpoints`` fell from 10,080 to 10,074. The other
17 figures lay within their bounds (setup 13.7 ps against 17.9, wire length 1.0577 against
1.0423 m). Its verdict lines:

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      12 of 12 items passed, 6 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  crossings    18 of 18 items passed, 198 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  lvs          7 of 7 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 1304 s
   PASS  parasitics   3 of 3 items passed, 1586 s
   PASS  electrical   31 of 31 items passed, 1587 s
   PASS  slack        120 of 120 items passed, 1595 s
   PASS  corners      20 of 20 items passed, 1595 s
   PASS  bench        17 of 17 items passed, 1677 s
   PASS  power        5 of 5 items passed, 1910 s
   PASS  coverage     3 of 3 items passed, 1988 s
   PASS  macros       15 of 15 items passed, 1998 s
   PASS  routing      5 of 5 items passed, 2128 s
   PASS  drc          3 of 3 items passed, 2157 s
   PASS  gatesim      24 of 24 items passed, 2172 s
   PASS  ir           2 of 2 items passed, 2213 s
   PASS  mutants      2 of 2 items passed, 2311 s
   PASS  exceptions   3 of 3 items passed, 5706 s
   PASS  clocks       55 of 55 items passed, 5708 s
   PASS  constrained  40 of 40 items passed, 5708 s
   PASS  sdc          49 of 49 items passed, 5714 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 878 s
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL lzd (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The record run, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 9d37eca, ran from
08:28 to 10:16 UTC on the same machine. It built the same final netlist (SHA-256
``679049bfb88f6316...``), judged every check without the release bars, and wrote 17 figures into
``runs/signoff.csv``, among them ``excepted_endpoints=10074``, ``setup_slack_ns=0.013731``,
``hold_slack_ns=0.012645``, ``power_mw=85.3575`` and ``cell_area_um2=13601.4``. Every project check
passed with the figures of the release run. The commits between 06b64e7 and 9d37eca change
documents and add ``make scan-crossing``, which no stage of the build and no check uses. A plain run with the release bars against the renewed record has not been made. Its
verdict lines:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      12 of 12 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  crossings    18 of 18 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 1389 s
   PASS  equiv        6 of 6 items passed, 1426 s
   PASS  bench        17 of 17 items passed, 1668 s
   PASS  parasitics   3 of 3 items passed, 1672 s
   PASS  rtl          6 of 6 items passed, 1672 s
   PASS  electrical   31 of 31 items passed, 1674 s
   PASS  slack        120 of 120 items passed, 1681 s
   PASS  corners      20 of 20 items passed, 1681 s
   PASS  macros       15 of 15 items passed, 1817 s
   PASS  coverage     3 of 3 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 2081 s
   PASS  gatesim      24 of 24 items passed, 2082 s
   PASS  power        5 of 5 items passed, 2311 s
   PASS  routing      5 of 5 items passed, 2331 s
   PASS  mutants      2 of 2 items passed, 2390 s
   PASS  ir           2 of 2 items passed, 2466 s
   PASS  exceptions   3 of 3 items passed, 5261 s
   PASS  constrained  40 of 40 items passed, 5263 s
   PASS  clocks       55 of 55 items passed, 5263 s
   PASS  sdc          49 of 49 items passed, 5271 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 768 s
   SIGNOFF PASS lzd: 30 passed; not applicable: frozen, antenna, levels, record

Cause and fix
-------------

The TAP copied the BIST status on each synchronized edge of a status toggle, which the core flipped
once for every status change, 48 core cycles apart at least. The spacing helps only while ``tck``
runs: two changes made while ``tck`` is stopped flip the toggle twice, and the TAP sees no edge when
``tck`` starts again. After ``trst_n`` the edge detector held 1, and the toggle's synchronizer has
no reset, so a power-up with both stages at 1 showed no edge either and left the copy, which has no
reset, with its power-up contents. The TAP now asks the core for a snapshot in a two-phase
handshake. It flips a request, the core loads the status into a snapshot register and returns the
request level, and once the acknowledge is synchronized the TAP copies the snapshot and flips the
request again. The snapshot and the acknowledge have no reset and change only on a new request,
so the copy is taken from held data and follows the status every three ``tck`` cycles, whatever
happened while ``tck`` was stopped.

The TAP raised its BIST start request on Update-DR only while neither the request nor the
synchronized acknowledge was high, and the core started on a rising edge of the synchronized
request. The least DR sequence from one start to the next takes five ``tck`` edges and the
four-phase handshake six, so a start made while the handshake was closing was dropped: it was
neither run nor refused. The TAP now has two such request channels and gives each start to the
first free one, so every start reaches the core, which accepts or refuses it.

A core reset cleared the register file's acknowledge and request synchronizer but not ``rdata``.
An access that the core had performed and acknowledged just before a short reset was performed
again after it, and the repeat loaded ``rdata`` with the reset value while the APB front end, which
had already synchronized the first acknowledge, could be taking it. The synchronizer and the
acknowledge are no longer reset, an access pending at a core reset is performed once more after it
(so a write still takes effect on the reset values), and ``rdata`` and ``slverr`` are loaded only
while the acknowledge is low. A repeated read therefore returns the value from before the reset.

Tests
-----

Each fault has a test that fails on the RTL of release 1.1 (commit e9bf4cb) and passes on the
mended RTL. The tests are chained into existing sign-off runs, because sign-off takes at most
twelve runs.

.. list-table::
   :header-rows: 1

   * - Test, run
     - On the RTL of e9bf4cb
   * - ``tap_status_stopped``, in ``test=bist+bist_beat+tap_status_stopped+tap_bist_close,seed=7``
     - ``TAP start with tck stopped: TAP BIST_STATUS 0x0000000000000000000000000000, expected
       0x0000000000000000000000000006 as read over APB``, and four more variants (an APB run,
       a core reset and a start at once or 200 cycles later, a refusal set and cleared) read the
       status from before the stop
   * - ``tap_powerup``, first in the last ``test=bist_stuck`` run, which starts every flop at 1
     - ``after power-up with tck idle: TAP BIST_STATUS 0xffffffffffffffffffffffffffff, expected
       0x0000000000000000000000000000 as read over APB``
   * - ``tap_bist_close``, in the seed 7 run
     - ``BIST_STATUS after TAP starts 5 edges apart around the end of an APB run: register 0x024
       reads 0x0000000e, expected 0x00000019`` and, with the decoder idle, 0x00000011 where
       0x00000019 is expected. Six edges apart passes on both
   * - ``regs_reset_read`` with the assertion ``a_read_held``, in
       ``test=resets+cut_block+regs_reset_read,seed=5``
     - the assertion fails at 153 of the 600 points, resets of 1 to 17 cycles starting 7 or more
       cycles after the access is taken; every read value is still 2 or 0 in zero-delay
       simulation

The assertion ``a_read_held`` is part of the mended RTL, so the failure on the old RTL was shown
with the assertion added to it, which is what the planted fault ``read_data_reload`` does: it
brings back the old register file with the assertion, and the seed 5 run fails. The planted fault
``tap_status_toggle`` brings back the old TAP and BIST crossings, and the seed 7 run fails on the
first stopped-``tck`` check. A first version of the hold check in the testbench reached inside the
design, which sign-off's ``design`` check refuses for the bench (``bench/inside``), so it moved into
the register file, where it watches only that module's ports.

Layout
------

The mended RTL gives 74,386 synthesis cells, 272 fewer than release 1.1, because the status
toggle's spacing counter goes. The flow was run again from synthesis with the same settings. The
layouts below were judged by sign-off's timing checks alone (``--only
slack,corners,electrical,parasitics``) in development builds of the mended RTL of commit 675af3e
with the flow changes as they were made, and the first routed layout failed in two ways:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   fail hold/scan_shift/FF: -0.001619 ns (at least 0), u_apb.strb[0]$_DFFE_PP_/QN to u_regs.error_count[6]$_SDFF_PP0_/D

A repair at placement had moved the TAP's ``tdo`` flop from the ``trst_n`` buffer onto the
port's own net, and the flow's scan-shift repair at the ECO stage acts only on a negative slack,
where it read +0.2 ps. The place stage now marks each input's net between port and buffer
dont-touch, and the ECO repairs scan-shift hold up to its 5 ps margin. The next layout then missed
setup at SS:

::

   fail setup/func/SS: -0.004937 ns (at least 0), u_regs.ack$_SDFFE_PP0P_/QN to u_regs.error_count[31]$_SDFF_PP0_/D

The scan sessions clock ``core_clk`` at the tester's 10 ns, so the hold cells that the scan repair
put on the error counter's clear (``hold30707``, ``hold30712`` and ``hold25549``, 0.11 ns) sat on a
``func`` path of one core period. The scan sessions now bound the ``core_clk`` paths at ``func``'s
period less its setup uncertainty (970 ps), and the third layout met every timing item:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Failed items
   * - first
     - +11.3
     - -1.6 (scan modes)
     - ``port_buffers``, hold in ``scan_shift`` and ``scan_capture``
   * - with the port nets kept and the scan repair to its margin
     - -4.9
     - +13.3
     - setup in ``func``, ``bist`` and ``tap``
   * - with ``func``'s period in the scan sessions (released)
     - +13.7
     - +12.6
     - none

Before and after
----------------

Release 1.1's figures come from its record run, release 1.2's from the release run. The release
note *Veranda-LZD release 1.2* gives the full table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup, SS (ps)
     - +17.9
     - +13.7
   * - Worst hold, FF (ps)
     - +8.7
     - +12.6
   * - Standard-cell area (um2)
     - 13,735.98
     - 13,601.45
   * - Standard cells without taps
     - 93,115
     - 91,313
   * - Synthesis cells
     - 74,658
     - 74,386
   * - Decode power, standard cells / total (mW)
     - 33.26 / 71.26
     - 33.08 / 71.08
   * - Idle after reset / after a block (mW)
     - 6.86 / 6.99
     - 6.60 / 6.73
   * - Static IR at 1.25 times decode, ``VDD`` / ``VSS``
     - 0.59% / 0.71%
     - 1.03% / 0.92%
   * - Wire length (m)
     - 1.042
     - 1.058
   * - Scan chains (flops)
     - 1,031 to 1,032
     - 1,038 to 1,039
   * - Mutants, control mutants
     - 30 of 30, 17 of 20
     - 29 of 30, 17 of 20

Clocks
------

From the flow's reports of the final layout (``build/flow/eco/eco.rpt`` and ``eco.gates.rpt``):

::

   core_clk slow  latency mean  284.5 ps, min  209.5, max  305.7, 16563 registers
   core_clk fast  latency mean  169.5 ps, min  126.6, max  184.0, 16563 registers
   apb_clk  slow  latency mean  138.6 ps, min  137.4, max  140.6, 59 registers
   apb_clk  fast  latency mean   85.7 ps, min   84.3, max   86.8, 59 registers
   tck      slow  latency mean  173.5 ps, min  172.5, max  174.7, 246 registers
   tck      fast  latency mean  109.4 ps, min  108.2, max  110.2, 246 registers
   core_clk slow  macro clock pins at most -57.4 ps from the registers' mean
   core_clk slow  port registers within 21.3 ps of the mean (worst u_in_buf.write_ptr[4]$_SDFFE_PP0P_/CLK)
   core_clk fast  port registers within 12.7 ps of the mean (worst u_in_buf.write_ptr[4]$_SDFFE_PP0P_/CLK)
   clock slew at registers at most 54.5 ps (u_merge.g_entry_bank[2].g_entry[4].data_q[21]$_DFFE_PP_/CLK)
   clock gates 162: 146 drive 14687 registers (14 to 609 each, mean 100.6), 16 drive macros
   core_clk slow  gated registers  14687, insertion mean  284.9 ps, min  272.8, max  305.7, skew  32.9 ps
   core_clk slow  free  registers   1864, insertion mean  282.0 ps, min  263.1, max  297.1, skew  33.9 ps
   core_clk slow  all   registers  16551, skew  42.6 ps
   core_clk fast  gated registers  14687, insertion mean  169.4 ps, min  159.3, max  184.0, skew  24.8 ps
   core_clk fast  free  registers   1864, insertion mean  170.5 ps, min  156.2, max  180.1, skew  23.9 ps
   core_clk fast  all   registers  16551, skew  27.8 ps

The macros are left out of these groups. Sign-off's own clock figures in the release run are a
latency of 284.9 ps, a skew of 38.8 ps, a port skew of 19.9 ps and a clock slew of 36.5 ps at SS
(release 1.1: 305.0, 42.7, 26.9 and 33.3).

In the scan modes ``core_clk`` and ``apb_clk`` share one waveform, and ``make scan-crossing`` on the
release run's FF parasitics gives the skew that the block tolerates between the two ports:

::

   scan crossing: scan_shift   apb_clk  to core_clk least hold slack  19.23 ps, u_apb.write$_DFFE_PP_/QN to u_regs.byte_count[5]$_SDFF_PP0_/D
   scan crossing: scan_shift   core_clk to apb_clk  least hold slack 105.72 ps, u_regs.ack$_SDFFE_PP0P_/QN to u_apb.u_ack_sync.stage1_q$_SDFF_PP1_/D
   scan crossing: scan_capture apb_clk  to core_clk least hold slack  19.23 ps, u_apb.write$_DFFE_PP_/QN to u_regs.byte_count[5]$_SDFF_PP0_/D
   scan crossing: scan_capture core_clk to apb_clk  least hold slack 105.72 ps, u_regs.ack$_SDFFE_PP0P_/QN to u_apb.u_ack_sync.stage1_q$_SDFF_PP1_/D

Sign-off's timing tables give 19.29 ps for the first path, the figure rounded down to 19.2 ps in
*Veranda-LZD integration notes*, section Clocks.

Worst paths
-----------

Worst paths at SS with maximum RC and at FF with minimum RC, with 5% OCV and the specification's
uncertainty (``python3 check/worst_paths.py build/signoff`` on the timing tables of the release
run).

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
     - +13.7
     - ``u_copy.r3_valid[1]`` to ``u_copy.cand_init[9]``
     - +35.8
     - ``u_copy.queue_desc[30]`` to ``u_copy.queue_desc[2]``
   * - ``func``
     - FF
     - +189.4
     - ``m_axis_tready`` to ``u_drain.g_skid[0].data_q[176]``
     - +12.6
     - ``u_merge.lq_data[504]`` to ``u_merge.lq_data[508]``
   * - ``bist``
     - SS
     - +13.7
     - ``u_copy.r3_valid[1]`` to ``u_copy.cand_init[9]``
     - +35.8
     - ``u_copy.queue_desc[30]`` to ``u_copy.queue_desc[2]``
   * - ``bist``
     - FF
     - +188.2
     - ``m_axis_tready`` to ``u_drain.g_skid[0].data_q[176]``
     - +12.6
     - ``u_merge.lq_data[504]`` to ``u_merge.lq_data[508]``
   * - ``tap``
     - SS
     - +13.7
     - ``u_copy.r3_valid[1]`` to ``u_copy.cand_init[9]``
     - +35.8
     - ``u_copy.queue_desc[30]`` to ``u_copy.queue_desc[2]``
   * - ``tap``
     - FF
     - +189.4
     - ``m_axis_tready`` to ``u_drain.g_skid[0].data_q[176]``
     - +12.6
     - ``u_merge.lq_data[504]`` to ``u_merge.lq_data[508]``
   * - ``scan_shift``
     - SS
     - +1804.9
     - ``u_tap.tdo`` to ``tdo``
     - +35.8
     - ``u_copy.queue_desc[30]`` to ``u_copy.queue_desc[2]``
   * - ``scan_shift``
     - FF
     - +1896.0
     - ``u_tap.tdo`` to ``tdo``
     - +12.6
     - ``u_merge.lq_data[504]`` to ``u_merge.lq_data[508]``
   * - ``scan_capture``
     - SS
     - +1804.9
     - ``u_tap.tdo`` to ``tdo``
     - +35.8
     - ``u_copy.queue_desc[30]`` to ``u_copy.queue_desc[2]``
   * - ``scan_capture``
     - FF
     - +1896.0
     - ``u_tap.tdo`` to ``tdo``
     - +12.6
     - ``u_merge.lq_data[504]`` to ``u_merge.lq_data[508]``

Project checks on the final netlist
-----------------------------------

From ``build/check-final/checks.log`` of the release run:

::

   CHAINS PASS: 16 chains of 1038 to 1039 flops, spread 0.10%, 1 lockup latches
   SCAN SHIFT PASS: 16 chains of 1038 to 1039 flops, 49886 of 49886 scan_out bits and 49830 of 49830 flop states right
   XCHECK PASS: 0 unknown of 10110 samples on 10 outputs of RTL
   XCHECK PASS: 0 unknown of 10110 samples on 10 outputs of build/flow/final/lzd.final.v
   BIST PASS: 4 of 4 runs right on 12 macros, each started from APB and the TAP (clean and 3 with a stuck bit)
   TARGETS PASS: SLVT share 10.2%; standard-cell area 13601.45 um2; hold buffers 2.91%; scan chains 16 chains, spread 0.10%; utilization 54.1%; ring latency 576 of 576 bits; ring pin order 576 of 576 bits
   POWER IR PASS: VDD 7.22 mV (1.03%), VSS 6.44 mV (0.92%) at 1.25 x sustained decode power 71.08 mW on build/flow/final/lzd.final.odb (818821905788ef4f, commit 06b64e785f19)

Continuous integration
----------------------

``.ci/run`` from a clean clone of 9d37eca, with an empty home, passed ("ci: every step passed") in
791 s, against the aim of 20 minutes, while the release run's constraint audits shared the
machine, from a clean clone of 0c3625d in 692 s, beside the record run's audits, and from a clean
clone of eb3675a, which adds the renewed record and the release documents, in 696 s with the
machine to itself. Its sign-off part gave 17 of 17 bench items, lines 100% (1,715 of 1,715) and branches
99.59% (722 of 725). The three branches left are the parser's ``last_loaded`` else and the TAP's
moves from Capture-DR and Capture-IR straight to Exit1. CI leaves out the mutants check, which the
release run judged.

What went unchecked
-------------------

- The hazard of a read that meets a short core reset shows only in timing. The bench finds it
  through the assertion ``a_read_held`` on the RTL, and no netlist run has the assertion.
- The TAP's power-up case runs from one start state in the RTL bench, every flop at 1.
- Mutant 8 of the TAP's status copy survives (*Veranda-LZD verification*, section Coverage and
  mutants).
- The plain run with the release bars against the renewed ``runs/signoff.csv`` has not been made.
  The release run with the release bars failed only ``record``, and the record run passed every
  other check on the same layout.
- Glitch power, power at the slow and fast corners and the ring's power under traffic, as in
  release 1.1.
