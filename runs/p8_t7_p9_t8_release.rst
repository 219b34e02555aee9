P8 to P9 and T7 to T8: release 1.0
===================================

Release 1.0 is commit a656013. ``make release THREADS=4 SIGNOFF_JOBS=11``
runs every step of ``make signoff`` with the sign-off command's release
bars (``signoff run --release``), under which an open item fails. Each run
below began in a fresh clone whose ``build/`` was empty, with the locked
limits compared (``PASS lock 2 of 2``).

P8 and T7: commit 0ab298c
-------------------------

The first release run, from 17:53 to 19:20 on 2026-12-24, gave SIGNOFF PASS
at both levels under the release bars and passed every project check but
one fault step::

   ==> partition-signoff
   SIGNOFF PASS trk_partition: 31 passed; not applicable: frozen, rebuilt, levels
   ==> top-signoff
   SIGNOFF PASS tiller_trk: 32 passed; not applicable: frozen, rebuilt
   ==> flat-timing-fault
   flat_delayed_clock_buffer: 0 buffers drive clknet_leaf_509_clk_core, one expected
   signoff: failed: flat-timing-fault

The fault script looked for the clock buffer of a beam port register with
its output pin written first, and the netlist writer put the input first in
the netlists of P7. The check itself was never reached. Commit a656013
searches the whole pin list; the fault then makes the flat check fail with
14 items, as it must. The routed DEFs of P8 and T7 are byte for byte those
of P7 and T6 (SHA-256 of ``final.def``: partition 808e5614328c..., top
177c4817e13c...), and both ``record`` checks passed against
``runs/signoff.csv`` (17 and 18 items).

P9 and T8: commit a656013, release 1.0
--------------------------------------

The release run, from 19:24 to 20:51 on 2026-12-24, passed every step.
Its summary, from the make log::

   ==> partition-signoff
   SIGNOFF PASS trk_partition: 31 passed; not applicable: frozen, rebuilt, levels
   ==> top-signoff
   SIGNOFF PASS tiller_trk: 32 passed; not applicable: frozen, rebuilt
   ==> feed-points-check           41 passed, 0 failed
   ==> partition-check-floorplan   22 passed, 0 failed
   ==> top-check-floorplan         13 passed, 0 failed
   ==> top-check-fill              check_fill: no fill in the keep-out
   ==> epoch-partition, epoch-top  12 and 32 passed, 0 failed
   ==> scan-shift-partition, scan-shift-top   7 and 7 passed, 0 failed
   ==> chip-bist                   3 passed, 0 failed
   ==> flat-timing                 44 passed, 0 failed
   ==> current-density-partition, current-density-top   30 and 30 passed, 0 failed
   ==> partition-equiv, top-equiv  EQUIVALENT
   ==> epoch-fault, scan-shift-fault, scan-reset-fault, floorplan-fault,
       flat-timing-fault, top-check-fill-fault, top-equiv-fault,
       current-density-fault, feed-points-fault, chip-bist-fault,
       handoff-manifest-fault, handoff-abstract-fault   each 1 passed, 0 failed
   ==> handoff                     3 passed, 0 failed
   signoff: every step passed

Both whole runs carried the release bars (``"release": true`` in their
``report.json``), and the ``goals`` and ``record`` checks passed at both
levels. The routed DEFs are again byte for byte those of P7 and T6.

Figures
-------

These are the figures of P8 and T7, which P9 and T8 repeat.

::

   trk_partition  setup_slack_ns=0.67385 hold_slack_ns=0.053222 power_mw=65.951
                  die_area_um2=1.7683e+06 (goal at most 1.7783e+06), routed utilization 63.83%
                  mutants 29 of 30 and 16 of 20; drop VDD 0.088 %, VSS 0.08425 % (at most 0.4)
   tiller_trk     setup_slack_ns=1.0097 hold_slack_ns=0.1324 power_mw=293.9
                  die_area_um2=1.3864e+07 (goal at most 1.3925e+07)
                  mutants 28 of 30 and 18 of 20; drop VDD 1.1796 %, VSS 0.76717 % (at most 1.2)

The power reports of the hand-off give the drop at 1.25 times the
workload's power: partition VDD 0.110% and VSS 0.105% (limit 0.5%), top
1.475% and 0.959% (limit 1.5%), and the chip, the partition's worst drop
added to the top's, 1.585% and 1.064% against the specification's 2%.
Current density at 1.25 times is at most 27.5% of its bar in the partition
(VDD Metal1) and 49.0% at the top (VSS TopMetal1), on every grid layer and
via. Flat timing passed 44 of 44 items (func +0.688 / +0.097 ns, shift
+2.657 / +0.097 ns, port register skew 0.112 ns), the epoch stages 12 and
32, scan shift 7 and 7 (top chains of 10,937, 10,936 and 10,938 flops),
chip-level BIST 3 of 3 on the final netlists of both levels (783 bench
checks), both equivalence proofs, both floorplan checks and the fill
keep-out. The hand-off built every view, and its manifests matched the
partition's LEF, Liberty and GDS with those that T7 read.

Not run
-------

The hand-off's netlists with supply ports were not taken through LVS, and
the chip's timing views were not compared with flat timing.
