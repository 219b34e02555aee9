P1: partition trial placement
=============================

The first full-size synthesis of ``trk_partition`` gave 35,485 cells
(33,780 without buffers) on 659,238 um2, with 7,864 registers, against the
plan's 27,000 cells and 0.484 mm2. One channel is 5,499 cells, 1,225 of
them registers: 358 dump, 264 integrator and count and about 270
configuration registers, all required by the register map.

``N_CHANNELS`` stays at 6. Five channels would come nearer 27,000 cells
(about 29,500), but the chip would then track 20 signals, not the 24 of
the specification, and the sustained workload would give 20 samples per
cycle against the goal of 24.

The planned outline of 1310 x 1064 um could not hold the cells at 63%.
Placement grew the cell area by 1.22 times. With 3% more for the clock
tree and hold repair, the outline is (1.26 A + M) / 0.63 = 1.790 mm2 of
core, so 1310.40 x 1379.70 um (365 rows).

Placed timing at the slow corner, scan flops swapped in, ideal clocks:

::

   worst slack max 0.65
   worst slack min -0.10
   tns max 0.00
   tns min -0.34

The hold misses were all on SRAM address and data pins, which the early
SRAM clock branch of the tree is meant to clear (P2). Utilization was
61.4% placed. The three chains held 2,621, 2,621 and 2,622 flops.
