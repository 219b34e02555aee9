P10, T9 and E5: release 1.1
============================

Release 1.1 is commit 0e5c8b9. ``make release THREADS=4 SIGNOFF_JOBS=11``
ran every step of ``make signoff`` with the sign-off command's release bars
(``signoff run --release``) in a fresh clone whose ``build/`` was empty,
from 03:37 to 05:52 on 2026-12-25. It rebuilt the partition (P10) and the
release 1.0 top (T9) from the RTL, ran the grid ECO on T9's database (E5),
signed off all three with the locked limits compared (``PASS lock``) and
each ``record`` check against ``runs/signoff.csv``, and ran every project
check, fault, hand-off view and power report. The routed DEFs are byte for
byte those of P9, T8 and E4 (SHA-256 of ``final.def``: partition
808e5614328c..., top 177c4817e13c..., ECO 7cf6c098c550...).

The summary, from the make log::

   ==> partition-signoff
   SIGNOFF PASS trk_partition: 31 passed; not applicable: frozen, rebuilt, levels
   ==> top-signoff
   SIGNOFF PASS tiller_trk: 32 passed; not applicable: frozen, rebuilt
   ==> eco-signoff
   SIGNOFF PASS tiller_trk_eco: 33 passed; not applicable: rebuilt
   ==> feed-points-check, eco-feed-points-check   41 and 41 passed, 0 failed
   ==> partition-check-floorplan, top-check-floorplan, eco-check-floorplan   22, 13 and 14 passed
   ==> top-check-fill              check_fill: no fill in the keep-out
   ==> eco-check-fill              check_fill: no fill in the keep-out and nothing drawn there
   ==> eco-check-straps            13 passed, 0 failed
   ==> epoch-partition, epoch-top, eco-epoch   12, 32 and 32 passed
   ==> scan-shift-partition, scan-shift-top, eco-scan-shift   7, 7 and 7 passed
   ==> chip-bist, eco-chip-bist    3 and 3 passed
   ==> flat-timing, eco-flat-timing   44 and 44 passed
   ==> current-density-partition, current-density-top, eco-current-density   30, 30 and 30 passed
   ==> partition-equiv, top-equiv, eco-equiv   EQUIVALENT
   ==> fill-parasitics             38 passed, 0 failed
   ==> 26 fault targets            each 1 passed, 0 failed
   ==> handoff                     8 passed, 0 failed
   ==> handoff-pad-arcs            15 passed, 0 failed
   signoff: every step passed

Figures of the three sign-off reports:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Drop VDD / VSS
     - Power (mW)
   * - P10
     - ``trk_partition``
     - +0.674
     - +0.053
     - 0.088% / 0.084%
     - 65.95
   * - T9
     - ``tiller_trk``
     - +1.010
     - +0.132
     - 1.180% / 0.767%
     - 293.90
   * - E5
     - ``tiller_trk_eco``
     - +1.011
     - +0.133
     - 0.757% / 0.716%
     - 293.92

E5's goals: top drop 0.757% (at most 0.9%), chip drop at 1.25 times 1.056%
(at most 1.4%), setup and hold within 20 ps of T8 in both modes, and the
frozen check with no change to netlist, placement, base layers, clock tree,
pins or outline (30 nets rerouted).

The chip's drop in the power reports, rail by rail from P10 and E5 at 1.25
times the workload::

   Rail  Top %   Partition %  Chip mV  Chip %  Limit %
   VDD   0.9458  0.1100       12.670   1.0558  2.00
   VSS   0.8945  0.1053       11.997   0.9998  2.00

The release took 2 h 15 min. Commits after 0e5c8b9 change only records,
documents and the README.
