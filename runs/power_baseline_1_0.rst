Power baseline of release 1.0
=============================

The project's power check, with its idle windows added, was run on the final layout of release 1.0
as ``make signoff`` built it from a clean clone of commit 684147f, whose netlist and SPEF are
byte-equal to those of the release run (run record *Release 1.0 sign-off*, section After the
release). The check ran at commit 2e56f33 with the idle windows as local changes, which were then
committed unchanged. It repeats the release figures for sustained decode and scan shift exactly.

.. list-table:: Release 1.0 power by group (mW)
   :header-rows: 1

   * - Group
     - Sustained decode
     - Idle after reset
     - Idle after a block
     - Scan shift
   * - Clock tree
     - 8.12
     - 8.12
     - 8.12
     - 0.84
   * - Registers
     - 22.66
     - 17.16
     - 19.22
     - 3.71
   * - Other cells
     - 18.43
     - 0.13
     - 0.15
     - 3.85
   * - Standard cells
     - 49.21
     - 25.42
     - 27.49
     - 8.39
   * - Macros
     - 38.00
     - 44.59
     - 44.59
     - 5.87
   * - Total
     - 87.21
     - 70.00
     - 72.08
     - 14.26

In sustained decode the macros take the requirement figures (their Liberty power there is
44.95 mW). In the idle windows and in scan shift they keep their Liberty power, which charges
every edge of the macro clock whether or not the macro is accessed. That is why the idle macros
draw more than the accessed ones of decode.

Nothing switches in either idle window but the clocks: the switching power of the register and
other-cell groups is zero, and what remains is clock-pin power of every flop and macro and the
clock tree. An idle block therefore draws 80% of its decode power. The two idle windows differ by
2 mW of register clock-pin power, which depends on the values that the flops hold.

The idle windows are 2,000 ``core_clk`` cycles each, the first 200 cycles after reset and the
second 200 cycles after the last beat of a 16,384-byte frame decoded from the first corpus block,
with ``apb_clk`` and ``tck`` running. The harness counts valid and accepted beats on both streams
in every cycle of each window, and the check fails if any was seen. With one input beat sent in
cycle 1000 of each window (``make check-power-idle-bad``) it fails, as it must.
