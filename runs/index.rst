Runs
====

Each row is one run of a level's flow. The records below give the cause
and fix of each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty, hold at the fast
corner with 0.05 ns. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - partition
     - c6b40ee
     - placed
     - +0.65
     - 0
     - -0.10 (no hold repair)
     - n/a
     - n/a
     - 803,627
   * - P2
     - partition
     - 6c5385f
     - routed, GDS
     - +0.493
     - 0
     - +0.059
     - 0
     - 0
     - 812,942
   * - P3
     - partition
     - 0c32c21
     - whole sign-off run
     - +0.493
     - 0
     - +0.059
     - 0
     - 0
     - 812,942
   * - T1
     - top
     - c2b0c32
     - placed
     - +0.052
     - 0
     - +0.164
     - n/a
     - n/a
     - 268,531
   * - T2
     - top
     - 33aac94
     - routed, GDS, seal ring, fill
     - +0.833
     - 0
     - +0.133
     - 0
     - 0
     - 279,409
   * - P4, T3
     - both
     - 1f4b4a0
     - whole runs, unfinished
     - +0.493 / +1.344
     - 0
     - +0.059 / +0.112
     - 0
     - 0
     - 812,942 / 279,409
   * - P5, T4
     - both
     - e9cc23b
     - SIGNOFF PASS at both levels
     - +0.493 / +1.344
     - 0
     - +0.059 / +0.112
     - 0
     - 0
     - 812,942 / 279,532
   * - P6, T5
     - both
     - acffec3
     - make signoff from a clean clone, SIGNOFF PASS at both levels
     - +0.493 / +1.344
     - 0
     - +0.059 / +0.112
     - 0
     - 0
     - 812,942 / 279,532
   * - P7, T6
     - both
     - c5d2160 (layout), 0ab298c
     - 63% outline, SIGNOFF PASS partition, top whole run with power, drop and levels run again
     - +0.674 / +1.010
     - 0
     - +0.053 / +0.132
     - 0
     - 0
     - 821,357 / 277,340
   * - P8, T7
     - both
     - 0ab298c
     - make release from a clean clone, SIGNOFF PASS at both levels with the release bars, one fault step failed
     - +0.674 / +1.010
     - 0
     - +0.053 / +0.132
     - 0
     - 0
     - 821,357 / 277,340
   * - P9, T8
     - both
     - a656013
     - release 1.0: make release from a clean clone, SIGNOFF PASS at both levels with the release bars, every step passed
     - +0.674 / +1.010
     - 0
     - +0.053 / +0.132
     - 0
     - 0
     - 821,357 / 277,340
   * - E1
     - top ECO
     - f4e8d6c less its arm straps
     - north VDD strap and stubs, sign-off of power, drop and goals only: top drop goal missed (VDD 1.074%)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 277,340
   * - E2
     - top ECO
     - f4e8d6c, four arm straps at 16 um
     - whole run stopped in its DRC step, after 28 checks passed, when the shift setup loss under the widened straps was found
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 277,340
   * - E3
     - top ECO
     - 71375bb
     - south VSS strap and stubs, VDD arm straps 28 um beside the northern partitions: SIGNOFF PASS, own current density check failed (103.4% on one TopVia2 cut)
     - +1.011
     - 0
     - +0.133
     - 0
     - 0
     - 277,340
   * - E4
     - top ECO
     - e6c9d8a
     - western VDD arm strap 28 um through the ring: SIGNOFF PASS, every goal and own check passed, figures recorded
     - +1.011
     - 0
     - +0.133
     - 0
     - 0
     - 277,340
   * - P10, T9, E5
     - both, top ECO
     - 0e5c8b9
     - release 1.1: make release from a clean clone, SIGNOFF PASS at the partition, the top and the ECO with the release bars, every step passed
     - +0.674 / +1.010 / +1.011
     - 0
     - +0.053 / +0.132 / +0.133
     - 0
     - 0
     - 821,357 / 277,340 / 277,340

   * - X1 to X9
     - both
     - 7be81f8 to 622198f
     - release 2.0 trials in a scratch build: clock-gated RTL, ECO stage, routed factor, port registers (record X1 to X9)
     - +0.265 (X6, partition)
     - 0
     - n/a
     - 0
     - n/a
     - 765,163 / 280,914 (X9)
   * - P11, T10
     - both
     - b0feaae, records to 881b441
     - release 2.0: make release from a clean clone; SIGNOFF PASS at the partition, the top's whole run failed only its record (a new goal figure unrecorded), T10b passed with the release bars
     - +0.266 / +0.256
     - 0
     - +0.048 / +0.129
     - 0
     - 0
     - 765,163 / 280,914
   * - Y1, Y2
     - both
     - 1a17dfe
     - release 2.1 trials in the working build: ECO stage without recovery, counting the routed layout's fill (record Y1 and Y2); F1 analyses P10 and P11
     - +0.498 / +0.271 with fill (Y2)
     - 0
     - +0.063 / +0.117 with fill (Y2)
     - 0
     - 0
     - 771,441 / 284,064 (Y2)
   * - P12, T11
     - both
     - 1a9fc02
     - release 2.1: one unbroken make release from a clean clone, SIGNOFF PASS at both levels with the release bars
     - +0.754 / +0.361
     - 0
     - +0.054 / +0.115
     - 0
     - 0
     - 771,441 / 284,064
   * - P13
     - partition ECO
     - f56dd74
     - release 2.2 wrap ECO on P12, whole sign-off with --record: SIGNOFF PASS (trk_partition_wrap)
     - +0.411
     - 0
     - +0.054
     - 0
     - 0
     - 779,718
   * - T12
     - top ECO
     - f56dd74
     - release 2.2 wrap ECO on T11, sign-off of the recorded checks with --record: all passed (SIGNOFF PARTIAL); the first whole run failed gatesim and read inside the partitions
     - +0.356
     - 0
     - +0.115
     - 0
     - 0
     - 284,082
   * - P13, T12
     - both
     - b40eb6e
     - release 2.2: one unbroken make release from a clean clone, SIGNOFF PASS at both levels with the release bars, final DEFs equal to P13's and T12's
     - +0.411 / +0.356
     - 0
     - +0.054 / +0.115
     - 0
     - 0
     - 779,718 / 284,082
   * - P14
     - partition ECO
     - 6dd8ebe
     - the armed channel's start mended on the ECO level of P13 (one NOR a channel), whole sign-off with the release bars: SIGNOFF PASS (trk_partition_wrap)
     - +0.411
     - 0
     - +0.054
     - 0
     - 0
     - 779,773
   * - T13
     - top ECO
     - 6dd8ebe
     - T12's layout with the P14 partition and the rise of spi_cs_n timed, whole sign-off with the release bars: SIGNOFF PASS (tiller_trk_wrap)
     - +0.356
     - 0
     - +0.115
     - 0
     - 0
     - 284,082
   * - P14, T13
     - both ECO levels
     - 28855e6
     - one unbroken make release from a clean clone, SIGNOFF PASS at both levels with the release bars, final DEFs equal to P14's and T13's
     - +0.411 / +0.356
     - 0
     - +0.054 / +0.115
     - 0
     - 0
     - 779,773 / 284,082

The first mutant run of the top (M1) and the power, drop and current-density
runs (W1) have their own records, as do the whole runs P4 and T3, and P5 and T4. The records are in
this folder, one file for each run named in the table. V1 records the
checks of the second plan review's cases on the layouts of P5 and T4, and
P6 and T5 the first run of ``make signoff`` as one command.
P7 and T6 record the move of the partition to 63% utilization, and H1 the
first build of the hand-off views, on the layouts of P6 and T5.
P8 to P9 and T7 to T8 record the release runs of release 1.0, and E1 to E4
the grid ECO of the top, and P10, T9 and E5 the release run of release 1.1.
W2 splits the power of release 1.1, X1 to X9 record the trials of release
2.0, and P11 and T10 its release run. F1 analyses what the metal fill costs
the setup paths of releases 1.1 and 2.0, Y1 and Y2 record the trials of
release 2.1, and P12 and T11 its release run. P13 and T12 are the wrap
ECO of release 2.2 on those layouts and its release run
(``runs/p13_t12_wrap_eco.rst``), and P14 and T13 the mends of the armed
channel's start and of the ``spi_cs_n`` constraint on the same ECO level
and their release run (``runs/p14_t13_armed_eco.rst``).
The ECO's runs judge the configuration
``tiller_trk_eco`` on the ECO's database, whose cell area is the top's.
