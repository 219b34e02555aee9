P5 and T4: both levels from an empty build, first SIGNOFF PASS of the partition
================================================================================

Both levels were rebuilt on a new machine from an empty ``build/`` with the
committed sources, four threads for each layout stage. The partition took
10 minutes from synthesis to its filled GDS, views and pictures, and the top
9 minutes. The layouts came out as before: the partition's slack, area and
wire length equal those of P3 to the last digit, the top's those of T3, and
the pictures are pixel for pixel the committed ones.

First whole runs (bench of 1f4b4a0 while the mutant tests were written)
-----------------------------------------------------------------------

The partition passed every check but gate-level simulation, and DRC and
LVS passed on its filled layout. The top's DRC ran 2.6 hours and was then
stopped by the kernel's out-of-memory killer, with four DRC decks of 8 to
14 GB side by side at eight jobs::

   P5a trk_partition
   FAIL  gatesim   0 of 14: BENCH FAIL ... irq 1, epoch 1, spi_miso 0 just after rst_n fell (at 1000 ps, core cycle 0)
   PASS  drc 3 of 4 (the fourth was the stale pending row), lvs 10 of 10, mutants 27 of 30 and 14 of 20
   PASS  power 46.22 mW, window 2.248e+06 to 3.63302e+06 ns (end of the run)

   T4a tiller_trk
   OPEN  drc       error run: klayout exited with -9: no output (extra4.log)
   FAIL  mutants   all: 83.333 % (at least 85), 25 of 30 caught

Three causes were found.

- From the third random start the RTL's reset synchronizers can already
  read 0, so the registers behind them see no reset edge before the first
  clock edge. The bench judged ``irq``, ``epoch`` and ``spi_miso`` 1 ps
  after ``rst_n`` fell, before that reset had acted. The power-on reset is
  now judged after the second core clock edge inside it (fc19336).
- The top's DRC checked the inside of each partition, 24 SRAMs included,
  because no run of the partition had yet passed DRC and LVS on that GDS.
  The kit's SRAM layout has 512 Metal1 pin points off the 5 nm grid, read
  straight from the kit's GDS, which gave 12,288 ``metal1_pin_Offgrid``
  markers. Once a partition run with DRC and LVS passing stood beside it,
  the top took the partition as a black box, and its DRC took 33 minutes on
  three jobs and passed.
- The partition's power fell from 64 to 46 mW because the workload run,
  since the stop checks of 1f4b4a0, reads the stopped channels back for
  the last fifth of the run. The window now ends at the figure
  ``tracking_end_ns``, the epoch that stops the channels (e9cc23b).

The mutant survivors were answered with new bench runs (962f053): every
channel with a secondary length of 0, a two-chip memory code read by the
host in every cycle of a chip, the FIFO drained with the sample clock
stopped after 13 to 16 edges, and the phases of every channel after
``rst_n`` and ``CHANNEL_RESET``.

Final whole runs (sources of e9cc23b)
-------------------------------------

::

   P5 trk_partition, six jobs, 26 minutes
   SIGNOFF PASS trk_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
   slack     func setup +0.493 ns slow, hold +0.059 ns fast; shift +21.113 / +0.059 ns
   gatesim   18 of 18 (9 runs on both netlists, three random starts and all ones)
   mutants   all: 96.667 % (at least 85), 29 of 30 caught; control: 80 % (at least 70), 16 of 20
   coverage  lines and branches pass
   power     64.587 mW, window 2.248e+06 to 3.0361e+06 ns (13 epochs of 9,216 cycles)
   ir        VDD 0.1005 %, VSS 0.14 % (at most 0.4)
   drc, lvs  pass on the filled layout (the partition alone is not held to the density rules)

::

   T4 tiller_trk, six jobs, 45 minutes
   SIGNOFF PASS tiller_trk: 31 passed; not applicable: frozen, rebuilt, record
   slack     func setup +1.344 ns slow, hold +0.137 ns fast; shift +4.721 / +0.112 ns
   gatesim   18 of 18
   mutants   all: 90 % (at least 85), 27 of 30 caught; control: 90 % (at least 70), 18 of 20
   power     288.74 mW, each partition at the 64.59 mW of its own run
   ir        VDD 0.848 %, VSS 1.006 % (at most 1.2)
   drc       pass, partitions as black boxes behind P5; 708 Pad.fR markers where a bond pad
             meets its I/O cell noted and not counted
   lvs       24 of 24; levels 1 of 1; goals 1 of 1; faults 1 of 1

Together the drops are 0.95% on VDD and 1.15% on VSS at the workload's
own power, which is 1.18% and 1.43% at 1.25 times, against 2%. The top's
current density is at most 62.6% of its limit (VSS TopMetal1 at the north
pad), 30 items passed.

The project's checks on these layouts: current density of the partition
30 passed, worst 24.2% (VDD Metal1); flat timing func +0.550 ns slow and
+0.099 ns fast, shift +3.301 / +0.099 ns, boundary skew 0.112 ns (limit
0.2); epoch stages 24 of 24 channels; scan shift through every chain at
both levels; both final netlists equivalent to the RTL; no fill in the
keep-out; floorplan and scan targets; and every deliberate fault target
failed as it must.

Not run as one command: ``make signoff``. Its steps were run one by one on
the build begun empty, with the partition's DRC and LVS also in a run of
their own (``--only drc,lvs``), which the top's first DRC pass used, and the project's checks ran on the same layouts, not
after a rebuild by that target.
