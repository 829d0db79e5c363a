Netlist checks on the placed netlist
====================================

These checks cover what sign-off does not: the scan chains and their shift, unknown control
outputs after reset, memory BIST on the netlist, and the targets that the sign-off command does
not measure. They were run at commit ``3feb26b`` on the placed, scan-stitched netlist of 16 copy
lanes, ``build/flow/place/lzd.place.v`` (SHA-256 ``bf823149``) and its DEF (SHA-256
``c302d228``). Every simulation is four-state and gate level, with the kit's cell models, the
project's macro models and no delays.

You run them all with ``make -k checks``, which took about a minute. Each check is also a target
of its own, and ``NETLIST=`` and ``DEF=`` select another netlist and layout, such as the final
ones. ``make checks-bad`` runs every check on its bad input and passes only when each one fails
for the expected reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Required
     - Measured
     - Result
   * - ``check-chains``
     - scan chains traced from ``scan_in`` to ``scan_out``
     - 16 chains within 2%, no chain ends on a synchronizer's first stage
     - 16 chains of 996 to 997 flops, spread 0.10%, one lockup latch
     - pass
   * - ``check-scan-shift``
     - four patterns shifted through every chain at 10 ns
     - every bit right
     - 47,857 ``scan_out`` bits and 47,853 flop states right, none wrong
     - pass
   * - ``check-x``
     - control outputs after all three resets, RTL and netlist
     - no unknown sample
     - 2,991 unknown of 10,110 samples, in the RTL and in the netlist
     - fail
   * - ``check-bist-netlist``
     - March C- on 12 macros, started from APB and from the TAP
     - every macro passes clean, the stuck macro fails at the predicted address
     - 4 of 4 runs right (clean and three stuck bits)
     - pass
   * - ``check-targets``
     - SLVT share of cells
     - at most 28%
     - 7.3% (5,960 of 81,821)
     - pass
   * - ``check-targets``
     - hold-buffer share of cell area
     - under 8%
     - not yet measured
     - open
   * - ``check-targets``
     - utilization
     - 44% to 53%
     - 51.9%
     - pass
   * - ``check-targets``
     - ring bits through exactly two ``core_clk`` flops, not inverted
     - 576
     - 576
     - pass
   * - ``check-targets``
     - ring bit ``i`` at the same height on the west and east edges
     - 576
     - 576
     - pass

Chain 0 holds the 59 ``apb_clk`` flops first and passes to ``core_clk`` after
``u_apb.u_core_rst_sync.stage1_q`` through ``scan_lockup_0``. Every scan flop drives the chain
from ``QN``, so every flop inverts and a chain of odd length inverts from ``scan_in`` to
``scan_out``. The TAP read back ``IDCODE`` 0x14C5_A001, an instruction capture of 0b0001 and
``test_mode`` 1 before the shift. The chain description for test integration is written to
``build/check/chains.json`` and ``build/check/chains.rst``.

Unknown outputs after reset
---------------------------

``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` are known during the reset and unknown in
every cycle after it, in the RTL, the synthesized netlist and the placed netlist alike::

   xcheck: m_axis_tlast     1395 samples,    997 unknown
   xcheck: m_axis_tuser     1395 samples,    997 unknown
   xcheck: m_axis_tkeep     1395 samples,    997 unknown
   XCHECK FAIL: 2991 unknown of 10110 samples on 10 outputs of RTL

The drain loads its port register in every cycle in which it holds no beat (``load_port``), and
the byte count, last flag and error code of the arriving beat come from pipeline registers that
have no reset. The three outputs therefore take unknown values while ``m_axis_tvalid`` is low. A
scratch copy of the drain that loads them only together with a beat gave no unknown sample in the
same run. The RTL is unchanged, so this check stays failed. Every other output, ``s_axis_tready``,
``m_axis_tvalid``, ``apb_pready``, ``apb_pslverr``, ``tdo`` and both ring buses, had no unknown
sample.

The RTL's immediate assertions in ``lzd_copy``, ``lzd_replay`` and ``lzd_merge`` fail at time 0 in
four states, because their reset qualifier is still unknown then. The check therefore runs
without the design's assertions, which the testbench judges.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Report
   * - ``check-chains-bad``
     - chain 5 cut in front of its flop 400
     - ``chain 5 breaks after u_regs.block_count[8]$_DFF_P_``
   * - ``check-scan-shift-bad``
     - flops 400 and 403 of chain 5 swapped
     - 6 of 47,853 flop states wrong, ``scan_out`` unchanged
   * - ``check-x-bad``
     - RTL copy without the reset of ``u_apb.state``
     - ``apb_pready`` unknown in 98 of 135 samples
   * - ``check-bist-netlist-bad``
     - bit 77 of macro 6 stuck at 1 in row 167, judged as a clean run
     - ``BIST_STATUS`` reads 0x0040_0002, expected 0x0000_0006
   * - ``check-targets-bad``
     - ``ring_out_data[3]`` and ``[4]`` exchanged in the DEF
     - 574 of 576 ring bits in order

The swapped chain keeps its length and its inversions, so the stream at ``scan_out`` cannot show
it. Only the flop states, read after each load, do.

Netlist after the clock tree
----------------------------

The same checks ran at commit ``066235c`` on a netlist written from the clock-tree database of
the same placement (``build/flow/cts/lzd.cts.odb``, netlist SHA-256 ``9758e89d``, DEF SHA-256
``efd110ff``), with ``NETLIST=`` and ``DEF=`` pointing at copies of it. The flops now take their
clocks from the tree, and the chains, the shift and BIST gave the same results as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the clock tree
   * - chains, spread
     - 16, 0.10%
     - 16, 0.10%
   * - ``scan_out`` bits and flop states right
     - 47,857 and 47,853
     - 47,857 and 47,853
   * - unknown samples after reset
     - 2,991 of 10,110
     - 2,991 of 10,110
   * - BIST runs right
     - 4 of 4
     - 4 of 4
   * - SLVT share
     - 7.3%
     - 3.9%
   * - hold buffers
     - not yet measured
     - 1.71% (2,512 cells, 209.1 of 12,255.6 um2)
   * - utilization
     - 51.9%
     - 52.3%
   * - ring bits in order and through two flops
     - 576 and 576
     - 576 and 576

The clock-tree stage reports 2,506 cells added by hold repair, 1.70% of the same cell area, where
the check counts 2,512 buffers by name.

What is not checked
-------------------

On the placed netlist the hold-buffer share is reported as not yet measured, because 16,195 of
16,196 registers take their clock straight from a port and hold repair has not run. ``STRICT=1``
makes that a failure.
Hold buffers are counted by the name that hold repair gives them (``HOLD_BUFFER_PATTERN``,
``hold`` and a number). The simulations have no delays, so shift hold across the lockup latch and
along the chains is left to the timing of the ``scan_shift`` mode. Flop and latch outputs are
delayed by 10 ps in the cell models, so that a deeper branch of a clock tree cannot race a shift.
The clock-tree netlist also shifted without error with that delay taken out. Scan capture is not simulated. None of the checks has yet run on a routed
netlist.
