P4 and T3: whole runs after the first full pass
===============================================

Both levels were rebuilt from commit 1f4b4a0's sources (the partition with
its metal fill, the top with TopMetal1 terminals, renamed lockup nets and
the joined supply pads) and run through every check of the sign-off command
side by side, six and seven threads. The lines below are what each run had
printed when this record was written, 50 minutes in; DRC, the partition's
mutants and drop, and the top's mutants had not finished.

::

   P4 trk_partition
   PASS  slack        42 of 42     PASS  lvs       10 of 10
   PASS  rtl, equiv, structure, crossings, constrained, exceptions, clocks, sdc
   PASS  coverage     3 of 3       PASS  bench     10 of 10
   PASS  placement, macros, grid, routing, antenna, parasitics, corners, electrical

   T3 tiller_trk
   slack  func setup +1.344 ns slow, hold +0.137 ns fast; shift +4.721 / +0.112 ns
   slack, clocks, electrical, sdc, constrained, exceptions, corners    pass
   rtl, equiv, structure, crossings, size                              pass
   placement, macros, grid, routing, antenna, parasitics               pass
   bench 12 of 12, coverage, gatesim 14 of 14                          pass
   power (partitions at 64.28 mW each)                                 pass
   ir    VDD 0.84 %, VSS 1.00 % (at most 1.2)                          pass
   OPEN  lvs  24 of 25: nothing yet shows the partition clean (P4 not finished)

Every other failure printed came from rows of signoff/pending under which
nothing failed any more; those rows are removed. The power window starts at
the workload's tracking figure, 2,248,002 ns, and runs to the end of the
run at 3,633,020 ns. The partitions' share of the top's power is the fixed
figure of their own run, so the top's power and drop are estimates until
the partition's whole run gives its figure.

The project's checks on the same layouts: flat timing 44 passed, 0 failed;
epoch stages 24 of 24 channels; top scan shift 3 chains of 10,937 flops with
spi_cs_n high; equivalence of both final netlists; current density of the
top 30 passed, 0 failed, worst 62.4% (VSS TopMetal1 at the north pad); and
every deliberate fault target failed as it must.

Not finished at the time of this record: DRC at both levels, the
partition's mutants, power and drop, and the top's mutants, levels, goals,
faults and record. They stay open in signoff/pending.
