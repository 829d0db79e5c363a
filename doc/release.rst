Veranda-LZD release 1.0
=======================

Release 1.0 is the layout that ``make signoff`` builds at commit 625f2a8. Its RTL is the one frozen
at commit b729b33, whose logic last changed at commit cb246a3, and its outline is the one fixed at
the first RTL freeze. ``make signoff`` applies the release bars, and from a clean checkout of that
commit it ended with SIGNOFF PASS, with every project check on the final netlist passed. The run
record *Release 1.0 sign-off* gives the lines of that run and of the runs before it, which built
the same layout.

What the block is
-----------------

Veranda-LZD (level ``lzd``) is a two-pass LZ4 block decompressor, hardened as one flat ASAP7 block
at 1.0 GHz. It decodes independent LZ4 blocks of up to 16 KB from a 128-bit AXI4-Stream into 256-bit
output frames, carries the accelerator's result ring through two register stages, and has an APB
register file, production scan with 16 chains, March C- BIST on its 12 SRAM macros, and an IEEE
1149.1 TAP. Its ports and behaviour are in *Veranda-LZD interface*, its structure in *Veranda-LZD
specification*, and what a chip must provide in *Veranda-LZD integration notes* and *Veranda-LZD
test notes*.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock
     - 1.0 GHz; worst setup slack +11.2 ps at SS (``func`` and ``tap``), +13.6 ps in ``bist``
   * - Hold
     - +34.7 ps at SS and +13.5 ps at FF in every mode
   * - Throughput on the 3:1 corpus
     - 12.03 bytes a cycle at 16 copy lanes, 24.06 scaled to 32 lanes (goal 24)
   * - Size
     - 104,355 placed instances without fill, 12 of them SRAM macros; 81,177 cells from synthesis
   * - Outline
     - die 281.772 x 177.930 um (50,136 um\ :sup:`2`), 54.9% of the core in cells and macros
   * - Power
     - decode 87.21 mW and scan shift 14.26 mW in the project's power check; 130.57 mW in
       sign-off's, which counts each macro twice
   * - Static IR drop
     - ``VDD`` 0.93% and ``VSS`` 0.89% at 1.25 times decode power; 1.33% and 1.74% at sign-off's
       power
   * - Test
     - 16 scan chains of 1,030 to 1,031 flops with one lockup latch; March C- BIST on all 12
       macros from APB and the TAP
   * - Testbench
     - 12 runs on the RTL and on both netlists; lines 99.7%, branches 99.1%; 30 of 30 and
       17 of 20 mutants caught; 13 of 13 planted faults caught

What is open
------------

- Three mutants of the replay queue survive the testbench (*Veranda-LZD verification*, section
  Coverage and mutants). They are weaknesses of the bench, not known faults of the design.
- The throughput goal is met with 0.06 to spare, and the size is about twice the first estimate
  of 50,000 placed instances (*Veranda-LZD specification*, sections Throughput and Size).
- The SRAM macros have typical timing and power views only, so their paths are derated and every
  power and IR figure that includes them is an estimate.
- No ATPG patterns or fault coverage are given.

What the release holds
----------------------

The committed views under ``views/`` (block LEF, Liberty of the mission and scan modes at SS and
FF, one self-contained SDC per mode, and the scan chains in STIL and reStructuredText) equal the
ones of the release build: sign-off's ``rebuilt`` check compared them in the release run. The GDS,
the final netlist and the SPEF are not committed. The run record gives the size and SHA-256 of each
as the release build made them.

Rebuilding the views
--------------------

From a clean checkout of commit 625f2a8 or later, with the tools that the README lists:

::

   make views      # the flow to GDS if needed, then every view under build/views/
   make signoff    # the same, then sign-off and the project's netlist checks

``make views`` writes the LEF, Liberty, SPEF, SDC, the final netlist, the GDS and the chain
description under ``build/views/``; ``views/README.rst`` lists them. Each stage is redone when the
content of its inputs changes, so a second call rebuilds nothing. The flow pins its thread counts
and seeds. Three clean builds gave byte-equal netlist and SPEF files, and GDS files that differ
only in their write dates (``python3 check/gds_same.py A.gds B.gds`` compares two builds).
``make signoff`` applies the release bars. They compare the main figures with ``runs/signoff.csv``,
so they need a file that a run with ``SIGNOFF_ARGS=--record`` wrote from the same layout with every
check.
