P3: first whole sign-off run of the partition
=============================================

The routed partition of P2 (database, netlist and GDS unchanged since
commit 6c5385f) was run through every check of the sign-off command, in
``func`` and ``shift``, at commit 0c32c21. The run took 46 minutes on
eight threads, most of it in DRC (2,770 s) and mutants (1,790 s).

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed (862 KLayout rules; density not checked)
   PASS  lvs          10 of 10 items passed (110380 instances, 41252 nets, 122 ports)
   gatesim            14 of 14 runs pass on the synthesized and final netlists
   coverage           lines 100 % (516 of 516), branches 100 % (240 of 240)
   equiv, rtl         7618 of 7618 registers' next states, clocks and resets proved
   power              40.05 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir                 VDD 0.080 %, VSS 0.131 % (at most 0.4), fed over every TopMetal1 pin shape
   OPEN  mutants      20 of 30 (at least 26) and 12 of 20 (at least 14) caught

Every other failure of the run came from rows in signoff/pending under
which nothing failed any more, and those rows are removed. The partition
now fails only its mutants bars and the record (runs/signoff.csv).

The drop was computed with every TopMetal1 pin shape as a supply, which
is the command's default. The feed points of the top's TopMetal2 straps
over the partition are the next input of the IR check, so this figure is
a lower bound.

Mutant survivors lie in single channels (an integrator register without
reset, the CONTROL read-back of channel 4, the LFSR length compare), in
the code fetch queue (fetch pending, host busy, word valid), and in the
BIST sequencer (the second operation of a read-write pair, the wait count
of a refused start). The bench is being extended to compare every
channel's dumps and read-back, and to check the BIST sequence from the
specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (timing runs only)
     - P3 (whole run)
   * - setup WNS, func, slow
     - +0.493 ns
     - +0.493 ns
   * - hold WNS, func, fast
     - +0.059 ns
     - +0.059 ns
   * - setup / hold WNS, shift
     - +19.19 / +0.059 ns
     - +19.186 / +0.059 ns
   * - power, workload, typical
     - not run
     - 40.05 mW
   * - static IR drop, worst rail
     - not run
     - 0.131 % (VSS, ideal supplies)
   * - mutants, all / control
     - not run
     - 20 of 30 / 12 of 20

Not run in P3: the density rules (not locked for the partition), the
project's current-density and flat-timing scripts.
