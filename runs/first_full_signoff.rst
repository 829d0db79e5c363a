First full sign-off
===================

The first full sign-off ran on the first routed layout (commit 0045040), with the final DEF, the GDS
and the synthesized netlist of that build, six jobs at a time. It was started once the ECO stage had
passed the routed database through unchanged. Its results are below as far as they had come when this
record was written, about 35 minutes into the run.

Report
------

::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to VSS to _016260_ to _016262_
   ERROR rtl, structure, crossings, equiv, power, ir
           yosys exited with 1: ERROR: Cannot add cell `\scan_lockup_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed
           1 of 86514 loaded nets have no or partial parasitics (unrouted or open?): scan_lockup_0
   FAIL  electrical   26 of 31 items passed
           fail slew/func/SS: 30 pins over; worst _075045_/A1 0.4388 ns (at most 0.32)
   FAIL  slack        114 of 120 items passed
           fail hold/scan_shift/SS: -0.055413 ns, u_apb.req$_DFFE_PP_/QN to u_regs.u_req_sync.stage1_q$_DFF_P_/D; 4 of 33554 endpoints miss
           fail hold/scan_capture/FF: -0.045276 ns, same path
   PASS  corners      20 of 20 items passed
   PASS  macros       15 of 15 items passed
   FAIL  coverage     1 of 3 items passed
   PASS  bench        6 of 6 items passed

Diagnosis
---------

The scan stitch named each lockup latch and its output net ``scan_lockup_N``. A Verilog netlist can't
hold a cell and a net of one name, so every check that reads the final netlist stopped, and the
extraction left that net without parasitics. The net is now ``scan_lockup_N_q``.

Setup is met in every mode at every corner. Hold misses only on four endpoints of the APB request and
its neighbours into the core's synchronizers, by 55 ps at SS and 45 ps at FF. In the scan modes the
tester drives ``apb_clk`` and ``core_clk`` from one waveform, so these crossings get a hold check
there. The flow repairs hold with the ``func`` constraints, where the crossing has none, and the APB
tree's latency is about 50 ps under the core tree's. The routed repair must also read a scan-mode
constraint set.

Thirty pins exceed the 0.32 ns slew limit at SS. The flow's own extraction found no slew violation
on the same database, so the routed repair needs a slew margin against sign-off's extraction.

The short of VDD and VSS with two signal nets lies in the same M4 pin column of
``u_desc_fifo.u_ram1.u_macro`` where the router leaves its markers (*First routed layout*).

Coverage belongs to the testbench and is listed as it stands.

Not read when this was written: drc, routing, mutants and gate-level simulation, which were still
running. Power and IR drop did not run. Antennas are N/A, since ASAP7 has no antenna rules.
