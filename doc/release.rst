Veranda-LZD release 1.2
=======================

Release 1.2 is the layout that ``make signoff`` builds from the RTL frozen at commit c2d7108, in
the outline fixed at the first RTL freeze. The plain ``make signoff`` from a clean checkout of
commit 06b64e7, with the release bars, passed every check and every project check but
``record``: the count of endpoints under exceptions moved with the crossings (10,074 against
release 1.1's 10,080), and the record holds that count to within 0.02. ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 9d37eca, on the same layout, then ended
with SIGNOFF PASS, with every project check passed, and renewed ``runs/signoff.csv``. A plain run
with the release bars against that record has not been made.
The run record *Release 1.2 sign-off* gives the lines of the runs, the cause and fix of each
fault, a before-and-after table against release 1.1, and what went unchecked.

What the block is
-----------------

Veranda-LZD (level ``lzd``) is a two-pass LZ4 block decompressor, hardened as one flat ASAP7 block
at 1.0 GHz. It decodes independent LZ4 blocks of up to 16 KB from a 128-bit AXI4-Stream into 256-bit
output frames, carries the accelerator's result ring through two register stages, and has an APB
register file, production scan with 16 chains, March C- BIST on its 12 SRAM macros, and an IEEE
1149.1 TAP. Its ports and behaviour are in *Veranda-LZD interface*, its structure in *Veranda-LZD
specification*, and what a chip must provide in *Veranda-LZD integration notes* and *Veranda-LZD
test notes*.

What changed from release 1.1
-----------------------------

Release 1.2 mends three faults of release 1.1 at clock crossings. Nothing else changes at the
ports or in the registers.

- The TAP's copy of the BIST status comes from a snapshot that the core holds for each request of
  a two-phase handshake on ``tck``. It follows the status once ``tck`` runs, whatever changed
  while ``tck`` was stopped, and from power-up.
- A BIST start from the TAP takes the first free of two request channels, so a start made while
  the handshake of the one before is still open reaches the core and is accepted or refused there.
- The register file's request synchronizer and acknowledge have no reset, and an access
  repeated after a core reset reloads no read data while the acknowledge is up, so ``rdata`` never
  changes while the APB front end can take it.

The crossings are described in *Veranda-LZD specification*, sections Crossings and Test. The
layout was made again from the new RTL, with three changes to the flow: the nets between the input
ports and their buffers are kept from repair, the ECO repairs scan-mode hold up to its margin, and
the scan-mode hold repair keeps ``func``'s period on the ``core_clk`` paths. The views, the
constraints and the chain description are rebuilt, and the chains now hold 1,038 to 1,039 flops.

Figures
-------

Release 1.1's figures come from its record run (run record *Release 1.1 sign-off*), release 1.2's
from the release run (run record *Release 1.2 sign-off*). Power is the project's power check at
the typical corner, on the routed parasitics, with the workload's activity for decode. The targets
are those of release 1.1, which release 1.2 holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - Decode power, clock tree (mW)
     - 5.58
     - 5.18
     - -
   * - Decode power, registers (mW)
     - 11.22
     - 11.25
     - -
   * - Decode power, other cells (mW)
     - 16.46
     - 16.65
     - -
   * - Decode power, standard cells (mW)
     - 33.26
     - 33.08
     - at most 39.4
   * - Decode power, macros (mW)
     - 38.00
     - 38.00
     - -
   * - Decode power, total (mW)
     - 71.26
     - 71.08
     - at most 77.4
   * - Idle after reset: clock / registers / other / macros (mW)
     - 2.44 / 2.75 / 0.13 / 1.55
     - 2.16 / 2.76 / 0.13 / 1.55
     - -
   * - Idle after reset, total (mW)
     - 6.86
     - 6.60 (90.6% below release 1.0)
     - at least 60% below release 1.0's 70.00
   * - Idle after a block: clock / registers / other / macros (mW)
     - 2.44 / 2.86 / 0.15 / 1.55
     - 2.16 / 2.87 / 0.15 / 1.55
     - -
   * - Idle after a block, total (mW)
     - 6.99
     - 6.73 (90.7% below release 1.0)
     - at least 60% below release 1.0's 72.08
   * - Scan shift: clock / registers / other / macros (mW)
     - 1.54 / 3.76 / 3.70 / 5.87
     - 1.50 / 3.80 / 3.67 / 5.87
     - -
   * - Scan shift, total (mW)
     - 14.87
     - 14.84
     - -
   * - Standard-cell area (um2)
     - 13,735.98
     - 13,601.45
     - not above 13,950.4
   * - Standard cells without taps
     - 93,115
     - 91,313
     - -
   * - Utilization of the core
     - 54.4%
     - 54.1%
     - not above 54.9%
   * - Synthesis cells
     - 74,658
     - 74,386
     - under 150,000
   * - ``core_clk`` insertion delay, mean (min to max), SS (ps)
     - 305.2 (238.4 to 331.6)
     - 284.5 (209.5 to 305.7)
     - -
   * - ``core_clk`` insertion delay, mean (min to max), FF (ps)
     - 182.0 (143.1 to 200.3)
     - 169.5 (126.6 to 184.0)
     - -
   * - Sign-off clock skew / port skew / slew, SS (ps)
     - 42.7 / 26.9 / 33.3
     - 38.8 / 19.9 / 36.5
     - -
   * - Worst setup, ``func`` and ``tap``, SS (ps)
     - +17.9
     - +13.7
     - met
   * - Worst setup, ``bist``, SS (ps)
     - +22.9
     - +13.7
     - met
   * - Worst setup, ``scan_shift`` and ``scan_capture``, SS (ps)
     - +1812.1
     - +1804.9
     - met
   * - Worst setup, ``func``/``tap``, ``bist``, FF (ps)
     - +187.8, +189.1
     - +189.4, +188.2
     - met
   * - Worst hold, SS, every mode (ps)
     - +34.6
     - +35.8
     - met
   * - Worst hold, FF, every mode (ps)
     - +8.7
     - +12.6
     - met
   * - SLVT share
     - 10.2%
     - 10.2%
     - at most 28%
   * - Hold buffers, share of cell area
     - 3.62%
     - 2.91%
     - under 8%
   * - Static IR at 1.25 times decode, ``VDD`` / ``VSS``
     - 0.59% / 0.71%
     - 1.03% / 0.92%
     - at most 3%
   * - Sign-off decode power (counts each macro twice), worst IR
     - 85.55 mW, 0.74%
     - 85.36 mW, 0.74%
     - -
   * - Throughput at the 16 lanes built, bytes a cycle
     - 12.03
     - 12.03
     - at least 12.0, scaled from 24 at 32 lanes

What is open
------------

- Three mutants of the replay queue survive the testbench, as in release 1.0, and one of the
  TAP's status copy, which takes the copy while the snapshot handshake waits instead of when it
  completes (*Veranda-LZD verification*, section Coverage and mutants). They are weaknesses of the
  bench, not known faults of the design.
- The hazard of a read that meets a short core reset shows only in timing, so the bench finds it
  through the register file's assertion ``a_read_held`` on the RTL, and not on the netlists.
- The TAP's power-up case is run from one start state in the RTL bench, every flop at 1, which is
  the state that broke release 1.1.
- The plain ``make signoff`` with the release bars has not been run against the renewed
  ``runs/signoff.csv``.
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
ones of the release build: sign-off's ``rebuilt`` check compared them in the release run at 06b64e7. The GDS,
the final netlist and the SPEF are not committed. The run record gives the size and SHA-256 of each
as the release build made them.

Rebuilding the views
--------------------

From a clean checkout of commit 06b64e7 or later, with the tools that the README lists:

::

   make views      # the flow to GDS if needed, then every view under build/views/
   make signoff    # the same, then sign-off and the project's netlist checks

``make views`` writes the LEF, Liberty, SPEF, SDC, the final netlist, the GDS and the chain
description under ``build/views/``; ``views/README.rst`` lists them. Each stage is redone when the
content of its inputs changes, so a second call rebuilds nothing. The flow pins its thread counts
and seeds, and two clean builds gave the same final netlist byte for byte. ``make signoff`` applies
the release bars. They ask that the main figures lie within 2% of ``runs/signoff.csv`` (a slack
within 2% of the period, the two exception counts within 0.02). That file holds the figures of
release 1.2's record run at 9d37eca.

Rebuilding release 1.1 and release 1.0
--------------------------------------

Release 1.1 is the layout that ``make signoff`` builds at commit f4e6e54 (run record *Release 1.1
sign-off*). It has not been rebuilt since the locked copy stopped holding the three testbench
files that release 1.2 extends.

Release 1.0 is the layout that ``make signoff`` builds at commit 625f2a8, without clock gates
(run record *Release 1.0 sign-off*):

::

   git checkout 625f2a8
   make signoff

Its figures, views and ``runs/signoff.csv`` are those of that commit. Its sign-off compares the
project with the locked copy of today, whose three macro models are later than that commit's, so
the ``lock`` check fails there on them. It has not been rebuilt for this release.
