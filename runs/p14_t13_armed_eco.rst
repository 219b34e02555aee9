P14 and T13: the armed channel's start and the rise of spi_cs_n
===============================================================

These runs put two mends into the ECO level of release 2.2 and sign both
levels off again. The ECO still starts from the 2.1 databases of P12 and
T11, and the release 2.2 patches and stages stay as they were.

The armed channel's start
-------------------------

A channel whose code comes from the SRAM (memory mode) or whose secondary
code does (LFSR mode with ``SEC_SOURCE`` = 1) starts only if the first chip
is queued in the cycle of the epoch strobe. ``trk_channel`` cleared the chip
queue on every write to a channel that was not running, armed channels
included, and the queue needs about four cycles to fill again. A write of
``CARRIER_FREQ``, ``CODE_FREQ``, ``CODE_ADDR`` or a ``BEAM``-only ``CONTROL``,
all allowed while a channel is armed, whose ``reg_req`` reached the partition
port 5 to 2 cycles before the strobe therefore put the start off by a whole
epoch: ``CONTROL`` read 0x109 (``ARMED``) after the epoch, not 0x209, and
the epoch's dump held a sample count of 0.

The mend (``eco/armed_rtl.patch``) sets the write flag that clears the queue
only for writes while ``ENABLE`` is 0, which includes the write that arms
the channel. Every change of the code or its configuration is made while the
channel is stopped, so the arming write still starts the queue over, and a
write to an armed or running channel leaves it as it is.

The partition's ECO stage puts one ``sg13g2_nor2b_1`` a channel in front of
the D pin of ``u_regs.write_done``, with the write on its inverted input and
``ENABLE`` (``control_bits[0]``, from a net of that signal with a free input)
on the other. From ``build/trk_partition_wrap/reports/wrap_eco.rpt``::

   Partition wrap ECO
   cells added                             484
   cells resized                             0
   cells removed                             0
   cells moved                               0
   nets rerouted                           898
   clock nets with a new sink              106
   clock nets rewired                       50
   router markers                            0
   antenna violations                        0
   wiring faults                             0
   nets over the fanout limit                0
   utilization (%)                       63.98
                                        before      after
   setup WNS slow (ns)                   0.707      0.347
   hold WNS fast (ns)                    0.067      0.067

Against P13: 6 more cells, 18 more nets rerouted, and 50 clock nets rewired
by the router in place of 53. Utilization, the stage's setup and hold, the
setup with fill (+0.160 ns) and the flat timing stay as they were.

The top's ECO stage is unchanged, and its final DEF is byte for byte that
of T12 (SHA-256 e0ed77fb2add...). The partition's final DEF is new
(baa7f96c6740...).

The armed run
-------------

The bench's new run, ``test=armed``, arms channel 0 in memory mode and
channel 1 in LFSR mode with the secondary code in the SRAM, in 2,000-cycle
epochs, and writes ``CARRIER_FREQ`` and ``CODE_FREQ`` again with their
values, ``CODE_ADDR`` with an unused value, or ``CONTROL`` with ``BEAM``
switched between two beams that carry equal samples. Each of the 112 writes
(two modes, four writes, ``reg_req`` in each cycle from t-12 to t+1) is
followed by a read of ``CONTROL`` (``RUNNING``) and, an epoch later, a dump
word compared with the reference model's.

The bench sees only the chip's pins, so it aims each frame from the epoch
pin with a table of latencies measured on the RTL (frame start to
``reg_req`` 341 or 342 cycles by the phase of the frame, epoch pin to the
partition's strobe 1 cycle). ``make wrap-armed-offsets`` runs the bench with
a monitor of the northwest partition's ports beside it and fails unless
every write lands at its target: 112 of 112 on the patched RTL and on the
final netlists (``make wrap-armed-offsets-gates``). Its fault target aims
every write a cycle early and fails with "missed t-12 landed at t-13". A
first version of the run watched the partition's ports from the bench, and
the sign-off command's design check failed it ("4 places where the bench
reaches inside the design").

On the unmended RTL (``tests/faults/armed_clear_every_write.patch``, a fault
of both configurations) the run fails in 32 cases, both modes and all four
writes at t-5 to t-2: "case 14: channel 0 CONTROL after the start epoch,
CARRIER_FREQ write at t-5: read 0x00000109, expected 0x00000209".

The run simulates 1,584 us: 25 s on the RTL with the project's simulator,
187 s on the final netlists, about 18 s in the sign-off command's bench.

The rise of spi_cs_n
--------------------

The interface lets ``spi_cs_n`` rise 1 ns after the last rising edge of a
frame, but the functional constraints gave it only the falling-edge window,
so its early paths launched about 20 ns after the capture edge (T11:
+20.177 ns at fast). The ECO level's copy of the constraints
(``eco/wrap_sdc.patch``) adds a minimum input delay of 1.0 ns to the rising
edge of ``clk_spi``. In the top's ECO stage the worst early path of
``spi_cs_n`` is the removal check of the frame logic, +2.055 ns at slow and
+1.350 ns at fast::

   1.000    1.000 v input external delay
   0.296    1.296 v spi_cs_n (in)
   0.521    1.817 v u_pad_spi_cs_n.u_cell/p2c (sg13g2_IOPadIn)
   ...
   0.002    2.131 ^ u_spi.frame_address[4]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
            0.781   data required time
            1.350   slack (MET)

No repair was needed.

Sign-off
--------

Both runs are whole runs with the release bars, on the final layouts of
this record, with the partition first. ``--release`` and ``--record`` do not
go together ("CI and releases compare figures with the record; write it in
a run of your own"), so the rows of P13 and T12 in ``runs/signoff.csv``
stay, and both runs' record checks found their figures within 2% of them.

P14, ``make wrap-partition-signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``::

   PASS  equiv        6 of 6 items passed, 149 s
   PASS  frozen       7 of 7 items passed, 247 s
           note: clock_tree: frozen.except allows 132 changes
   PASS  bench        15 of 15 items passed, 1545 s
           note: the runs took 165 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 3469 s
   PASS  mutants      2 of 2 items passed, 4363 s
   PASS  faults       8 of 8 items passed, 1141 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_partition_wrap: 32 passed; not applicable: rebuilt, levels

Figures: functional setup +0.411 ns at slow, hold +0.054 ns at fast, shift
+19.330 / +0.054 ns, 46.53 mW, drop 0.074%, utilization 63.98%, 484 cells
added, 1,050 nets rerouted by the sign-off's count, coverage 100% of lines
and branches, mutants 93.3% (control 75%) with the survivors of 2.1 only.

T13, ``make wrap-top-signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``::

   PASS  frozen       6 of 6 items passed, 126 s
   PASS  bench        17 of 17 items passed, 510 s
           note: the runs took 171 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  lvs          23 of 23 items passed, 1273 s
   PASS  mutants      2 of 2 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 2075 s
   PASS  faults       8 of 8 items passed, 754 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tiller_trk_wrap: 33 passed; not applicable: rebuilt

Figures: functional setup +0.356 ns, hold +0.115 ns, shift +2.605 / +0.115
ns, 211.9 mW, drop 0.559% (chip 0.799% at 1.25 times), DRC and LVS clean,
coverage 100 / 99.76%, mutants 93.3% (control 90%). One mutant more
survives than in the release run of 2.2: the write stuck at 1 in the flag
that clears the code fetch (``write && !enable``). The flag then follows
``ENABLE`` = 0, but it acts only while the datapath clock runs, which with
``ENABLE`` at 0 is the one cycle after a stop, and the write that arms the
channel clears the queue again, so no pin shows it. This was reasoned from
the RTL, not shown by a run.

The pad slack table of the integration notes comes from T13
(``scripts/pad_table.py``). Only the early slack of ``spi_cs_n`` moves:
+20.561 / +20.322 / +20.177 ns at slow, typical and fast in T11, +1.561 /
+1.322 / +1.177 ns in T13.

Own checks
----------

``make signoff`` with the own steps alone, on the layouts of this record
(``RUN_NAME=P14-T13`` for the hand-off), every step passed: floorplans (22
passed, 63.98%), the top's fill, drawn metal and strap checks, feed points
(41 passed), epoch stages (24 of 24 channels, 363 flops a dump gate), scan
shift (2,521, 2,507, 2,518 and 10,865, 10,810, 10,848 flops), chip BIST on
the final netlists (783 checks), the four-state check (57 passed), the
armed offsets on the RTL and the final netlists (112 of 112), flat timing
(func +0.343 / +0.088 ns, R11 skew 0.163 ns), equivalence of both final
netlists with the patched RTL, fill parasitics (+0.160 / +0.270 / +0.160 ns
with fill), current density (22.7% and 54.7% of 70% of the limits), the
power split, the hand-off and its pad arcs, the power reports (chip drop
at 1.25 times 0.791% VDD, 0.760% VSS), and every fault target.

Continuous integration
----------------------

The function lane now runs coverage and mutants of the partition's
configuration too. ``.ci/run`` on a clean clone of 7defa2f with an empty
build folder and an empty HOME passed all 30 steps in 39 min 12 s on this
machine (15 cores), over the half hour that CI aims at. The function lane
sets the time, 2,343 s, and the flow lane ends well before it (1,434 s):

.. list-table::
   :header-rows: 1

   * - Function lane step
     - Seconds
   * - lock, design and bench, partition / top
     - 217 / 238
   * - coverage, partition / top
     - 244 / 164
   * - mutants, partition / top
     - 869 / 611

The two new steps take 1,113 s. Each of the six sign-off steps runs the
bench, whose runs take about 170 s in all against the 40 s of the design
files, and every mutant that survives a run's earlier tests runs the rest,
so the mutants take most of the lane.

Continuous integration in lanes
-------------------------------

The function lane's steps use few cores apart from the mutants: the bench
and coverage steps build with about two and run their runs one after
another. Measured alone at ``-j 4``, coverage of the top took 170 s for
284 s of CPU; the partition's bench at ``-j 6`` took 145 s for 246 s.
The mutants are the opposite: the top's at ``-j 6`` took 889 s of wall
time for 4,414 s of CPU, most of it in building each mutant.

``.ci/run`` (c9ca220) therefore splits the function lane in two after
``make wrap-sources``: a bench lane (lock, design and bench, then coverage,
of both configurations, at ``-j 2``) beside a mutants lane with the cores
that the flow lanes and the bench lane leave (9 of 15). The wrap
configurations also list the bench runs from the short ones that catch
most mutants (testmode, errors, frontend, bist) to the long ones (workload,
armed, wrap). With that order the top's mutants at ``-j 6`` took 843 s for
4,130 s of CPU, so the order saves little: the builds dominate.

``.ci/run`` on a clean clone of c9ca220 with an empty build folder and an
empty HOME passed all 30 steps in 28 min 29 s (13:02:38 to 13:31:07) on
this machine:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Seconds
   * - bench
     - lock, design and bench, partition / top; coverage, partition / top
     - 201 / 211; 244 / 223
   * - mutants
     - partition / top
     - 1,031 / 672
   * - flow
     - 2.1 levels, top ECO and its checks
     - 1,380

The mutants lane now sets the time, with about 90 s to spare against the
half hour. A mutant's proof has about a minute, so a verdict can follow the
machine's load: the top's mutant 24 (``top_address`` never reset) was a
survivor in the run at ``-j 6`` beside the release build, and was proved
equivalent, and replaced, in the quieter run after it and in this CI run,
as in T13's sign-off.

Release run
-----------

``make release THREADS=4 SIGNOFF_JOBS=8 RUN_NAME=P14-T13`` ran unbroken in
a clean clone of 28855e6 with an empty build folder, from 13:31 to 15:42 on
this machine (15 cores). It rebuilt 2.1 to P12's and T11's final DEFs
(``wrap-start-check``: OK), and both ECO stages wrote final DEFs byte for
byte equal to those of P14 and T13 (baa7f96c6740... and e0ed77fb2add...).
All 54 steps passed::

   SIGNOFF PASS trk_partition_wrap: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS tiller_trk_wrap: 33 passed; not applicable: rebuilt
   signoff: every step passed

The partition (record, 17 of 17 against P13's rows): setup +0.411 ns, hold
+0.054 ns, shift +19.330 / +0.054 ns, 46.53 mW, drop 0.074%, mutants 93.3%
(control 75%), coverage 100 / 100%, faults 8 of 8; gatesim 24 of 24 in
2,531 s, mutants in 2,939 s. The top (record, 19 of 19 against T12's rows):
setup +0.356 ns, hold +0.115 ns, shift +2.605 / +0.115 ns, 211.9 mW, drop
0.559%, chip 0.799%, mutants 93.3% (control 90%), coverage 100 / 99.76%,
DRC and LVS clean, faults 8 of 8. Every own check and fault target passed,
among them flat timing, fill parasitics, current density, equivalence of
both final netlists (EQUIVALENT), chip BIST, the four-state check (57), the
armed offsets on the RTL and the final netlists, the power split, the
hand-off with both manifests naming P14-T13, and the power reports (chip
drop at 1.25 times 0.791% VDD, 0.760% VSS).
