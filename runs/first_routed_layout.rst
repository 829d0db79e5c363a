First routed layout
===================

These runs took the placed block through the clock tree, routing and the GDS for the first time. The
floorplan is unchanged (52% utilization, 1.6:1). Timing in the tables is the flow's own, at the SS
and FF corners with the ``func`` constraints, on placement estimates after the tree and on extracted
wires after routing.

Clock tree
----------

The first tree gave a largest slew of 124 ps at an SS register pin. The ring fences kept every tree
buffer out of the end regions, so the leaf buffer of the west ring flops stood 40 um east of them. The
fences are lifted once the tree starts, after which the worst slew was 51 ps and the ring registers
sat within 12 ps of the mean arrival. The SRAM clock pins are taken off the tree before it is built
and hung on a copy of the nearest leaf buffer afterwards. On the leaf buffer's own input net the
macros were clocked about 30 ps after their registers, and one level higher they are clocked within
23 ps of the registers' mean.

Global route
------------

At the platform's reserve of a quarter of each layer, the global route ended with 805 overflowed gcell
edges, 725 of them on M6 over and beside the history row, where the ring's 576 wires pass. With a
tenth held back on M5 to M7 the route has five gcell edges over the reduced capacity, all with free
tracks, and none over the real one.

The ring outputs then missed setup by 280 ps. The inverter between each stage-2 flop's QN and its
output buffer was not fenced, and global placement put it in the bank channel 20 um west of the
flop:

::

   u_ring.stage2_data[412]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   26.9 fF   259.6 ps
   _073100_/Y (INVx1_ASAP7_75t_R)                              24.6 fF   333.3 ps
   ring_out_data[412] (out)                                            -280.5 ps slack

The placement stage now fences these inverters with the stage-2 flops.

Detailed route
--------------

The router found no access to the 2,136 pins of the history macros, because the macros
stood on the row grid, where their M4 pins lie between tracks. The floorplan now starts the row one
M4 track low and lets the macro placer move each macro up onto its pin tracks, and the floorplan
check allows that offset.

The route then ends with 312 markers (metal spacing, corner spacing, end-of-line keep-out and shorts
on M4), every one at the west pin column of ``u_desc_fifo.u_ram1.u_macro``. The router reports that
the count no longer falls. Moving that macro by one site, so that no M3 track falls inside its pins,
took the count from 325 to 312 only, so the cause is still open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - Router markers
   * - tree, first
     - -20.6
     - -20.6
     - +15.0
     - 
     - 
   * - global route, platform reserve
     - -280.5
     - -9,505
     - -7.5
     - 805 edges
     - 
   * - global route, fenced inverters
     - -37.6
     - -397.8
     - -5.6
     - 0 (5 edges over the reserve)
     - 
   * - routed, extracted
     - +17.5
     - 0
     - +13.3
     - 
     - 312

The routed block has 84,237 cells in 12,498 um\ :sup:`2` beside 12,266 um\ :sup:`2` of macros in a
core of 47,478 um\ :sup:`2` (52.6% with taps). SLVT cells are 6.3% of the cells. Hold buffers take
192 um\ :sup:`2`, 1.6% of the cell area, against the target of 8%. The core clock's latency is
252 ps at SS (214 to 269 ps over the registers) and 152 ps at FF, the worst clock slew at a register is
54 ps at SS, and the registers on port paths lie within 12 ps of the mean arrival. No stage needed a
repair on the routed database, so the ECO stage passed it through.

At the routed cell area of 12,498 um\ :sup:`2`, the specification's formula gives a core of
W = sqrt(1.6 x (12,498 + 12,266) / 0.52) = 276.0 um by 172.5 um, against the 275.6 x 172.3 um in use,
so the outline stays.

Not checked here: the router's markers at the FIFO macro, the other modes' timing, and everything that
only sign-off measures. The sign-off run is recorded in *First full sign-off*.
