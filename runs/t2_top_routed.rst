T2: top routed, first sign-off checks
=====================================

The top of commit 33aac94 was taken through scan, clock trees, routing,
seal ring and fill, and then through the sign-off command's checks in
groups. Its first timing run could not read the layout, because the
configuration did not name the pad and bond-pad LEF. With them named (the
``[platform]`` table), the routed top meets timing in both modes.

::

   PASS  slack        func setup +0.833 ns slow, hold +0.133 ns fast; shift +4.529 / +0.133 ns
   PASS  clocks       2,352 clock pins, worst slew 55.1 ps, port skew 0.109 ns
   PASS  constrained  19 of 19 over 17,049 endpoints
   PASS  lvs          24 of 24 items (partitions and pads as black boxes)
   OPEN  drc          M1Fil.h 1, M2Fil.h 19, M3Fil.h 15, M4Fil.h 6, Slt.c.TM2 4

Two faults of the layout stopped the netlist checks and the routing check.
Each lockup latch and its tie drove a net named after the instance, which
the sign-off netlist reader refuses, so structure, crossings, equivalence
and gate-level simulation could not run. The chip terminals sat on the bond
pads' TopMetal2 shape, above the locked top signal layer, so ``routing``
failed on all 35 signal ports. Commit 62868eb renames the nets and
declares the terminals on the bond pads' TopMetal1 shape. On a top rebuilt
with both fixes, structure, crossings, routing and slack pass, and on a copy
of the T2 layout with the same two changes rtl, equiv and gate-level
simulation pass (14 of 14 runs, from three random starts and all ones).

The density windows that fail lie over the partitions, whose layout had
no metal fill. The four ``Slt.c.TM2`` markers are the 65 um TopMetal2 bars
that join the north and south VDD pads to the ring, which need slits above
30 um of width. The top's static drop on VSS is 1.2255% (limit 1.2%), and
one Metal1 rail under the north VSS pad reaches 100.6% of its
current-density limit, because the north and south VSS pads join the ring
through one 4 um strap each.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1 (placed)
     - T2 (routed, sign-off extraction)
   * - setup WNS, func, slow
     - +0.052 ns
     - +0.833 ns
   * - hold WNS, func, fast
     - +0.164 ns
     - +0.133 ns
   * - setup / hold WNS, shift
     - not run
     - +4.529 / +0.133 ns
   * - flat setup / hold, func (project's check)
     - not run
     - +0.551 ns slow / +0.099 ns fast
   * - boundary skew, largest (R11)
     - not run
     - 0.115 ns (flat, slow)
   * - static drop, VDD / VSS
     - not run
     - 0.815% / 1.2255%
   * - router DRC, antennas
     - n/a
     - 0, 0

The DRC run took 78 minutes on six threads and LVS 24 minutes. Not run in
T2: the mutants, coverage and power checks as part of one whole run.
