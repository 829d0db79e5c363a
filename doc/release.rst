Veranda-LZD release 1.1
=======================

Release 1.1 is the layout that ``make signoff`` builds from the clock-gated RTL frozen at commit
87300f9, in the outline fixed at the first RTL freeze. ``make signoff SIGNOFF_ARGS=--record`` from
a clean checkout of commit 05d2d04 ended with SIGNOFF PASS, with every project check on the final
netlist passed, and renewed ``runs/signoff.csv``. The plain ``make signoff`` from a clean checkout
of commit f4e6e54, with that record and the release bars, ended with SIGNOFF PASS and every project
check passed, so release 1.1 is signed off at commit f4e6e54.
The run record *Release 1.1 sign-off* gives the lines of the run, a before-and-after table against
release 1.0, and what went unchecked.

What the block is
-----------------

Veranda-LZD (level ``lzd``) is a two-pass LZ4 block decompressor, hardened as one flat ASAP7 block
at 1.0 GHz. It decodes independent LZ4 blocks of up to 16 KB from a 128-bit AXI4-Stream into 256-bit
output frames, carries the accelerator's result ring through two register stages, and has an APB
register file, production scan with 16 chains, March C- BIST on its 12 SRAM macros, and an IEEE
1149.1 TAP. Its ports and behaviour are in *Veranda-LZD interface*, its structure in *Veranda-LZD
specification*, and what a chip must provide in *Veranda-LZD integration notes* and *Veranda-LZD
test notes*.

What changed from release 1.0
-----------------------------

Release 1.1 gates clocks. 145 clock gates drive 14,575 of the block's flops, by the load enables
of their register groups, and 16 gates drive the macros' clock pins, by each macro's own enable
(*Veranda-LZD specification*, section Clock gating). Every gate takes ``scan_en`` on its test
enable, so scan shift opens them all. Function is unchanged at the ports but for one detail:
``m_axis_tdata`` now holds the last beat's data while ``m_axis_tvalid`` is low (*Veranda-LZD
interface*, section Output stream). The timing views, the constraints and the chain description
are rebuilt, and the chains now hold 1,031 to 1,032 flops.

Figures
-------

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
   * - Throughput at the 16 lanes built, bytes a cycle
     - 12.03
     - 12.03
     - at least 12.0, scaled from 24 at 32 lanes

What is open
------------

- Three mutants of the replay queue survive the testbench, as in release 1.0 (*Veranda-LZD
  verification*, section Coverage and mutants). They are weaknesses of the bench, not known faults
  of the design.
- The throughput goal is met with 0.03 to spare, and the size is about twice the first estimate
  of 50,000 placed instances (*Veranda-LZD specification*, sections Throughput and Size).
- The SRAM macros have typical timing and power views only, so their paths are derated and every
  power and IR figure that includes them is an estimate, the macro gates' idle gain among them.
- No ATPG patterns or fault coverage are given.
- CI leaves out the mutants check, which the release run and ``make mutants`` run, so that it ends
  near its aim of 20 minutes.

What the release holds
----------------------

The committed views under ``views/`` (block LEF, Liberty of the mission and scan modes at SS and
FF, one self-contained SDC per mode, and the scan chains in STIL and reStructuredText) equal the
ones of the release build: sign-off's ``rebuilt`` check compared them in the record run at 05d2d04 and in the release run at f4e6e54. The GDS,
the final netlist and the SPEF are not committed. The run record gives the size and SHA-256 of each
as the release build made them.

Rebuilding the views
--------------------

From a clean checkout of commit 05d2d04 or later, with the tools that the README lists:

::

   make views      # the flow to GDS if needed, then every view under build/views/
   make signoff    # the same, then sign-off and the project's netlist checks

``make views`` writes the LEF, Liberty, SPEF, SDC, the final netlist, the GDS and the chain
description under ``build/views/``; ``views/README.rst`` lists them. Each stage is redone when the
content of its inputs changes, so a second call rebuilds nothing. The flow pins its thread counts
and seeds, and two clean builds gave the same final netlist byte for byte. ``make signoff`` applies
the release bars. They compare the main figures with ``runs/signoff.csv``, so they need a file that
a run with ``SIGNOFF_ARGS=--record`` wrote from the same layout with every check.

Rebuilding release 1.0
----------------------

Release 1.0 is the layout that ``make signoff`` builds at commit 625f2a8, without clock gates
(run record *Release 1.0 sign-off*):

::

   git checkout 625f2a8
   make signoff

Its figures, views and ``runs/signoff.csv`` are those of that commit. Its sign-off compares the
testbench with the locked copy of today, which holds the testbench of commit 684147f (two bench
additions after release 1.0), so the ``lock`` check fails there on ``tb/lzd_tb_tests.svh`` and the
three macro models. Every other check judges the release 1.0 layout as its release run did.
