P2: partition routed
====================

The clock tree is built with the SRAM clock pins taken off the register
tree, leaf clusters of eight and a skew bound of 0.1 ns; the SRAMs get a
branch of their own from the clock port. A first try tapped the SRAM
branch behind the root cell, which was an inverter, and clocked the SRAMs
on the falling edge, so the clock script now stops if that happens. A
root buffer distance of 160 to 200 um made the tree 18 to 24 levels deep
(1.9 ns), so none is set.

The first timing run of the sign-off command failed ``port_buffers`` on
37 ports that went straight to flops; ports are now buffered after the
scan stitch. Global routing reached no overflow in three rounds, detailed
routing went from 242 violations to none, and no antenna fault was left.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (placed)
     - P2 (routed, sign-off extraction)
   * - setup WNS, func, slow
     - +0.65 ns
     - +0.493 ns
   * - hold WNS, func, fast
     - -0.10 ns
     - +0.059 ns
   * - hold at SRAM inputs, slow / fast
     - -0.10 ns
     - +0.58 / +0.14 ns
   * - SRAM clock lead over the register mean, slow
     - none
     - 0.557 ns
   * - clock skew / port skew
     - n/a
     - 0.160 / 0.081 ns
   * - utilization
     - 61.4%
     - 62.0%

The sign-off command passed slack, electrical, clocks and sdc in both
modes, placement, macros, grid, routing and antenna, and drc and lvs with
the extra rules. The worst setup path runs about 22 gate levels from a
channel's ``CONTROL`` bits into the SRAM's ``A_MEN``, with 0.49 ns to
spare. Not run on this database: the function checks on netlists
(gatesim, coverage, mutants), power and IR drop, equivalence and
structure by the sign-off command, and the density rules.
