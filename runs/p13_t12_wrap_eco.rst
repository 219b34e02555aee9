P13 and T12: release 2.2, the wrap flag as a functional ECO
===========================================================

Release 2.2 adds ``DUMP_STATUS`` with the ``WRAP`` flag to every channel
and the revision byte 0x02 to ``ID``. It is a functional ECO on the finished
databases of release 2.1 (P12, T11): ``make wrap-sources`` patches copies of
the RTL and bench (``eco/wrap_rtl.patch``, ``eco/wrap_bench.patch``), and
the stages ``flow/trk_partition/wrap_eco.tcl`` and
``flow/tiller_trk/wrap_eco.tcl`` edit ``build/trk_partition/final.odb`` and
``build/tiller_trk/final.odb``. The 2.1 finish, stream and view rules then
make the ECO levels in ``build/trk_partition_wrap`` and
``build/tiller_trk_wrap``. Their sign-off configurations are
``signoff/trk_partition_wrap.toml`` (P13) and ``signoff/tiller_trk_wrap.toml``
(T12).

The partition edit
------------------

The stage takes every signal of the change from a net of 2.1, found through
the registers that it feeds: the sum's bit 23 at the D pin of each
``dump_x[23]`` register, bits 23 and 22 of each integrator at its flops, the
epoch replica, the second read address stage, and the epoch byte's select in
the read logic (the input, other than the epoch bit, of the two-input cell
between each ``dump_epoch`` flop and its read data register; one net a
channel, checked to be the same for all eight bits). No adder is copied and
no 2.1 cell is removed, resized or moved.

Four cuts were timed in the stage:

.. list-table::
   :header-rows: 1

   * - Cut
     - Setup in the stage
     - With fill (check)
   * - One sticky and one dump flop a channel, OR of the ten integrators'
       flags (XOR, AOI, NAND, OR)
     - -1.096 ns
     - not run
   * - A flag pair a correlator, XOR and AOI22
     - -0.885 ns
     - not run
   * - A flag pair a correlator, the sum bit as a multiplexer select, flops
       midway between I and Q
     - +0.201 ns
     - +0.007 ns
   * - The same, each new flop on a leaf of its own one buffer later,
       drive-2 cells at the D pins
     - +0.347 ns
     - +0.160 ns

The first cut put five cells after the sum bit and an OR of ten late signals
into one flop, with the I and Q integrators of a correlator up to 470 um
apart. The last cut adds, per channel, ten flops (a sticky ``wrapped`` on
the datapath clock and a ``dump_wrap`` on the dump clock in each
correlator), the decode of address 0x2E, an OR of the five dump flags for
bit 0 and one OR at the epoch byte's select. Fill took 0.19 ns of the flags'
setup: the sum bit is among the cycle's latest signals, so each new flop
takes its clock from a new leaf (the smallest inverter on the branch of its
neighbours' leaf, then a buffer of drive 2), about 0.11 ns after its
neighbours. A buffer of drive 1 there left five clock pins at 177 ps of slew
at the typical corner, over the 150 ps allowed, in the first whole sign-off
of the partition, which was stopped.

Every new input joins a net of its signal with a free input below the
fanout limit of 8; where all are full, one sink of the nearest net moves to
a new buffer beside it (10 buffers). The leaves of the dump clock all
carry eight sinks, which is why the new flops need leaves of their own.

From ``build/trk_partition_wrap/reports/wrap_eco.rpt``::

   Partition wrap ECO
   cells added                             478
   cells resized                             0
   cells removed                             0
   cells moved                               0
   nets rerouted                           880
   clock nets with a new sink              106
   clock nets rewired                       53
   router markers                            0
   antenna violations                        0
   wiring faults                             0
   nets over the fanout limit                0
   utilization (%)                       63.98
                                        before      after
   setup WNS slow (ns)                   0.707      0.347
   hold WNS fast (ns)                    0.067      0.067

The 478 cells: 60 ``sg13g2_sdfrbpq_1``, 60 ``sg13g2_mux2_2``, 66
``sg13g2_nand2b_1``, 60 ``sg13g2_nor2b_1``, 60 ``sg13g2_nor2_1``, 30
``sg13g2_a21oi_2``, 30 ``sg13g2_nand2_2``, 36 ``sg13g2_inv_1`` and 36
``sg13g2_buf_2`` (the clock leaves), 10 ``sg13g2_buf_2`` (split nets), and
per channel one ``nand4``, ``nor3``, ``nor4``, ``or2`` and ``a21o``. The
new flops join their channel's chains after a neighbour on the same branch:
the chains grow from 2,495, 2,495 and 2,496 flops to 2,521, 2,507 and 2,518.

The top edit
------------

Bit 26 of the top's read data is 1 for ``ID`` alone, so the net at the D pin
of ``u_top_regs.rdata[26]`` is the ``ID`` decode. A ``sg13g2_nor2b_1`` clears
bit 0 with it and a ``sg13g2_or2_1`` sets bit 1. From
``build/tiller_trk_wrap/reports/wrap_eco.rpt``: 2 cells added, 0 resized,
removed or moved, 5 nets rerouted, no router marker; functional setup at
slow +0.344 ns before and +0.343 ns after in the stage, hold +0.116 ns. The
two read data bits keep +0.99 and +1.34 ns of setup.

Sign-off
--------

Both configurations include the locked limits unchanged, hold ports, pins,
pin order, outline, placement and the clock tree of 2.1 ([frozen], start
the 2.1 final DEF), and prove equivalence with the synthesis of the patched
RTL.

P13, ``signoff run signoff/trk_partition_wrap.toml -j 6 --record``, on the
final layout of this record::

   PASS  frozen       7 of 7 items passed, 105 s
           note: clock_tree: frozen.except allows 132 changes
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  bench        14 of 14 items passed, 1046 s
           note: the runs took 135 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      22 of 22 items passed, 3019 s
   PASS  mutants      2 of 2 items passed, 3753 s
   PASS  faults       7 of 7 items passed, 714 s
   SIGNOFF PASS trk_partition_wrap: 31 passed; not applicable: rebuilt, levels, record

Figures: functional setup +0.411 ns at slow, hold +0.054 ns at fast, shift
+19.330 / +0.054 ns, 46.53 mW, drop 0.074%, 63.98%, 478 cells added, 1,031
nets rerouted by the sign-off's count, coverage 100% of lines and branches,
mutants 93.3% (control 75%) with the survivors of 2.1 only. The
partition's rows of ``runs/signoff.csv`` were written by this run; the
working copy of the file was reverted by mistake before it was committed,
and the 15 rows were entered again from the run's ``report.json`` with the
same figures and format.

T12: the first whole run of the top stopped on two causes. Its gate-level
wrap run failed from random start values (seed 3): a channel whose
``CHANNEL_RESET`` bit starts at 1 gets no falling edge on its reset in
simulation, so its datapath flops keep their start values; the wrap run now
pulses ``CHANNEL_RESET`` of its channels first (commit 214b581). And the
top found no sign-off run of its partition block on the ECO's layout under
the block's name, so its DRC checked inside the partitions, read 12,288
off-grid pin shapes inside the kit's SRAM cells and ran for over an hour;
the macro now names the report of P13. The recorded run of the top,
``--only lock,design,bench,size,placement,routing,slack,exceptions,constrained,power,ir,levels,goals,drc --record``,
passed every one of those checks (SIGNOFF PARTIAL, 14 passed): functional
setup +0.356 ns, hold +0.115 ns, shift +2.605 / +0.115 ns, 211.9 mW, drop
0.559% (chip 0.799% at 1.25 times), DRC clean. The whole run of the top is
that of the release.

Own checks on the ECO layouts (``make wrap-NAME``), all passed: floorplan
and chains (22 passed, 63.98%), epoch stages (24 of 24 channels, 363 flops
a dump gate), scan shift through every chain (2,521, 2,507, 2,518 and
10,865, 10,810, 10,848 flops), equivalence of both final netlists with the
patched RTL, flat timing (func +0.343 / +0.088 ns, R11 skew 0.163 ns),
fill parasitics (+0.160 / +0.270 / +0.160 ns with fill, shift and hold at
least 0), current density (22.7% and 54.7% of 70% of the limits), the
four-state check on the final netlists (57 passed), chip BIST on the final
netlists (783 checks), the grid checks of the top, the feed points, and the
faults of each. The stage's stop on utilization has a fault target
(``make wrap-partition-eco-fault``, the band's top lowered to 63.0%), seen
to fail as it must; ``scripts/eco_picture.py`` was seen to exit 1 on a
pattern that matches no cell. The stage's check that the eight epoch bits
share one select net has not been seen to fail.

Release
-------

``make release THREADS=4 SIGNOFF_JOBS=7 RUN_NAME=P13-T12`` started at
22:07 in a clean clone of f56dd74 with an empty build folder. It rebuilt
both 2.1 levels to final DEFs equal to P12's and T11's by SHA-256
(``wrap-start-check``: both OK), and both ECO stages wrote final DEFs byte
for byte equal to those of P13 and T12 (SHA-256 of ``final.def``:
partition 18b134788c62..., top e0ed77fb2add...). The feed points held (41
passed).

It then failed in ``wrap-signoff``, which ran the two levels' sign-off at
once. The top's run read the partition's report before the partition's run
had written it::

   ERROR drc          2 of 3 items passed, 171 s
   ERROR power        0 of 1 items passed, 661 s
   ERROR levels       0 of 1 items passed, 0 s
           error run: macro.report: there is no file build/signoff/trk_partition_wrap/report.json
   FAIL  record       16 of 17 items passed, 0 s
           fail measured: 2 recorded figures were not measured: chip_drop_pct, power_mw
   SIGNOFF FAIL tiller_trk_wrap (not signed off): 26 passed; failed: power, ir, drc, lvs, levels, goals, record

Every other check of the top passed in that run, gatesim (22 of 22 with
the fixed wrap run), mutants and faults (7 of 7) among them. The step now
runs the partition first and then the top, as the 2.1 steps do. The release
must run again from a clean clone; the session ended before it could.

After that run the top's configuration was run whole on its own, with the
release bars and the partition's report of P13 in place
(``signoff run signoff/tiller_trk_wrap.toml -j 14 --release``, from the
layouts of this record)::

   PASS  frozen       6 of 6 items passed, 102 s
   PASS  gatesim      22 of 22 items passed, 534 s
   PASS  lvs          23 of 23 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1438 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 344 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tiller_trk_wrap: 33 passed; not applicable: rebuilt

So both ECO levels have passed their whole sign-off on these layouts, P13
with the recording run and the top with the release bars.

``make release THREADS=4 SIGNOFF_JOBS=8 RUN_NAME=P13-T12`` then ran
unbroken in a clean clone of b40eb6e with an empty build folder, from 06:48
to 09:37 on a machine of 15 cores, beside other work. It rebuilt 2.1 to
P12's and T11's final DEFs (``wrap-start-check``: both OK), and both ECO
stages wrote final DEFs byte for byte equal to those of P13 and T12
(18b134788c62... and e0ed77fb2add...). All 51 steps passed::

   SIGNOFF PASS trk_partition_wrap: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS tiller_trk_wrap: 33 passed; not applicable: rebuilt
   signoff: every step passed

The partition's run took its figures within the record's 2% (record, 17 of
17): setup +0.411 ns, hold +0.054 ns, 46.53 mW, drop 0.074%, mutants 93.3%
(control 75%), coverage 100 / 100%; gatesim 22 of 22 in 2,430 s, mutants in
3,081 s. The top's (record, 19 of 19): setup +0.356 ns, hold +0.115 ns,
211.9 mW, drop 0.559%, chip 0.799%, mutants 96.7% (control 90%), coverage
100 / 99.76%, DRC and LVS clean, faults 7 of 7. Every own check and fault
target, the power split, the hand-off (manifests naming P13-T12) and the
power reports passed. Release 2.2 is commit b40eb6e.
