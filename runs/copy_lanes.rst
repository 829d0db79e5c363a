Copy lane count
===============

The number of copy byte lanes was set after the first synthesis of the whole design, so that the
placed instance count comes nearest the planned 50,000. Both runs used the same RTL apart from
``COPY_LANES`` in the package, the slow corner with RVT, LVT and SLVT cells, kept register names
and the ``func`` constraints, and ended at timing-driven global placement with scan flops and
their chains in.

.. list-table::
   :header-rows: 1

   * - ``COPY_LANES``
     - Synthesized cells
     - Registers
     - Placed instances
     - Taps
     - Setup WNS at placement (SS)
   * - 32
     - 74,059
     - 16,459
     - 92,731
     - 7,291
     - +26.3 ps
   * - 16
     - 70,443
     - 16,195
     - 89,064
     - 7,231
     - +39.8 ps

Sixteen lanes came nearest to 50,000, so ``COPY_LANES`` is 16. The lanes move the size much less
than the plan expected, because the merge buffer (29,495 cells when synthesized alone) and not
the copy datapath dominates, and because ASAP7's scan flops have an inverted output only, which
adds about one inverter a flop. The placed count stays well above 50,000 at either setting, and
under the sign-off bar of 100,000.

The throughput target scales with the lanes. The testbench's workload gave 11.93 output bytes a
cycle at 32 lanes, and the copy unit's own bench 10.0 at 16 lanes on the corpus against 11.5 at
32. The reasons for the shortfall against 24 bytes a cycle are in the specification, section
Throughput.

Not checked here: clock tree, hold, routing and the other modes' timing, which come later in the
flow.
