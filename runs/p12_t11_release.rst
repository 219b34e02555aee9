P12 and T11: release 2.1
========================

``make release THREADS=4 SIGNOFF_JOBS=11 RUN_NAME=P12-T11`` ran every step
of ``make signoff`` with the sign-off command's release bars in a fresh
clone of 1a9fc02 whose ``build/`` was empty, from 13:57 to 15:36 on
2026-12-25. It rebuilt both levels from the RTL through their ECO stages
(P12, T11), signed off each with the locked limits compared (``PASS lock``,
the locked bench included), compared each run with the figures recorded in
``runs/signoff.csv`` from the layouts of trial Y2 (``PASS record``), and
ran every project check, fault, hand-off view, power report and the power
split. The routed DEFs are byte for byte those of Y2 (SHA-256 of
``final.def``: partition b26267ae4ae2..., top 9603a16ce58a...). The clone
had no change against its commit during the run, and the hand-off
manifests name the run ``P12-T11``.

The summary, from the make log::

   ==> test                         1 passed, 0 failed
   ==> partition-final              layout built (the log ends on a picture tool's warning)
   ==> top                          layout built (the log ends on a picture tool's warning)
   ==> feed-points-check            41 passed, 0 failed
   ==> partition-signoff            SIGNOFF PASS trk_partition: 31 passed; not applicable: frozen, rebuilt, levels
   ==> top-signoff                  SIGNOFF PASS tiller_trk: 32 passed; not applicable: frozen, rebuilt
   ==> partition-check-floorplan    22 passed, 0 failed
   ==> top-check-floorplan          13 passed, 0 failed
   ==> top-check-fill               check_fill: no fill in the keep-out
   ==> top-check-drawn              check_fill: no fill in the keep-out and nothing drawn there
   ==> top-check-straps             13 passed, 0 failed
   ==> epoch-partition              12 passed, 0 failed
   ==> epoch-top                    32 passed, 0 failed
   ==> scan-shift-partition         7 passed, 0 failed
   ==> scan-shift-top               7 passed, 0 failed
   ==> chip-bist                    3 passed, 0 failed
   ==> flat-timing                  44 passed, 0 failed
   ==> current-density-partition    30 passed, 0 failed
   ==> current-density-top          31 passed, 0 failed
   ==> partition-equiv              equiv: trk_partition EQUIVALENT
   ==> top-equiv                    equiv: tiller_trk EQUIVALENT
   ==> fill-parasitics              38 passed, 0 failed
   ==> epoch-fault                  1 passed, 0 failed
   ==> scan-shift-fault             1 passed, 0 failed
   ==> scan-reset-fault             1 passed, 0 failed
   ==> floorplan-fault              1 passed, 0 failed
   ==> flat-timing-fault            1 passed, 0 failed
   ==> top-check-fill-fault         1 passed, 0 failed
   ==> top-check-keepout-fault      1 passed, 0 failed
   ==> top-check-straps-fault       1 passed, 0 failed
   ==> top-equiv-fault              1 passed, 0 failed
   ==> current-density-fault        1 passed, 0 failed
   ==> feed-points-fault            1 passed, 0 failed
   ==> chip-bist-fault              1 passed, 0 failed
   ==> fill-parasitics-fault        1 passed, 0 failed
   ==> fill-parasitics-nofill-fault 1 passed, 0 failed
   ==> partition-eco-limit-fault    1 passed, 0 failed
   ==> power-split                  split top registers all 1151 of 2339 change in under 1% of cycles
   ==> handoff                      8 passed, 0 failed
   ==> power-reports                reports written (the log ends on a blank line)
   ==> handoff-pad-arcs             15 passed, 0 failed
   ==> handoff-manifest-fault       1 passed, 0 failed
   ==> handoff-netlist-fault        1 passed, 0 failed
   ==> handoff-abstract-fault       1 passed, 0 failed
   ==> handoff-pad-arcs-fault       1 passed, 0 failed
   signoff: every step passed

Lines of the two sign-off reports (``report.json`` of each run)::

   trk_partition  verdict PASS, release bars
     lock    0 of 14 locked files are missing or changed
     record  0 figures are not in runs/signoff.csv; 0 recorded figures were not measured
     goals   die 1.699e+06 um2 (at most 1.7783e+06), setup 0.75373 ns (at least 0.15),
             hold func 0.05352 ns and shift 0.05352 ns (at least 0)
   tiller_trk     verdict PASS, release bars
     lock    0 of 14 locked files are missing or changed
     record  0 figures are not in runs/signoff.csv; 0 recorded figures were not measured
     goals   power 210.49 mW (at most 250), drop 0.55517% (at most 0.9), chip drop 0.79521%
             (at most 1.4), setup 0.36056 ns (at least 0.15), hold 0.11517 ns in both modes

Fill
----

``make fill-parasitics`` on the release layouts, at sign-off's capacitance
scaling::

   level          mode   corner    setup   filled   change       hold   filled   change
   trk_partition  func   slow      0.707    0.498   -0.208      0.224    0.192   -0.032
   trk_partition  func   fast      2.528    2.491   -0.037      0.067    0.063   -0.004
   trk_partition  shift  slow     19.381   19.015   -0.366      0.224    0.192   -0.032
   trk_partition  shift  fast     22.068   21.956   -0.112      0.067    0.063   -0.004
   tiller_trk     func   slow      0.344    0.271   -0.073      0.354    0.361   +0.007
   tiller_trk     func   fast      2.933    2.922   -0.011      0.116    0.117   +0.002
   tiller_trk     shift  slow      2.396    2.278   -0.118      0.354    0.361   +0.007
   tiller_trk     shift  fast      6.979    6.947   -0.032      0.116    0.117   +0.002
   flat           func   slow      0.344    0.271   -0.073      0.323    0.337   +0.014
   flat           func   fast      2.933    2.922   -0.011      0.103    0.104   +0.001
   flat           shift  slow      2.396    2.229   -0.167      0.323    0.337   +0.014
   flat           shift  fast      6.954    6.872   -0.082      0.103    0.104   +0.001

The chip's fill over the partitions changes no slack::

   trk_partition func_slow setup with its own fill alone +0.498 ns, with the chip's fill too +0.498 ns, the chip's share +0.000 ns
   trk_partition func_fast setup with its own fill alone +2.491 ns, with the chip's fill too +2.491 ns, the chip's share +0.000 ns

ECO stages
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Resized
     - Added
     - Removed
     - Nets rerouted
     - Clock nets rewired
     - Setup before / with routed fill / after (ns)
     - Hold before / after (ns)
   * - partition
     - 12
     - 42
     - 0
     - 102
     - 1
     - +0.707 / +0.498 / +0.707
     - +0.056 / +0.067
   * - top
     - 29
     - 198
     - 0
     - 413
     - 2
     - +0.071 / -0.008 / +0.344
     - +0.109 / +0.116

Each stage ran one round and left no router marker, antenna or limit
violation. The figures are the stage's own (``reports/eco.rpt``), on its
extraction at sign-off's scaling.

Releases 1.1, 2.0 and 2.1
-------------------------

Setup is at the slow corner, hold at the fast corner, in ns. Without fill,
the levels' figures are sign-off's and the flat chip's those of
``make fill-parasitics`` at sign-off's scaling. With fill, every figure is
that of ``make fill-parasitics``, run on each release's layouts at
sign-off's scaling (analysis F1 for 1.1 and 2.0). The 1.1 top is that of
T9, before the grid ECO E5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (P10, T9)
     - 2.0 (P11, T10)
     - 2.1 (P12, T11)
   * - partition setup / hold, func
     - +0.674 / +0.053
     - +0.266 / +0.048
     - +0.754 / +0.054
   * - partition setup / hold, func, with fill
     - +0.427 / +0.056
     - -0.088 / +0.056
     - +0.498 / +0.063
   * - partition setup, shift, without / with fill
     - +19.089 / +18.753
     - +19.103 / +18.634
     - +19.378 / +19.015
   * - top setup / hold, func
     - +1.011 / +0.133
     - +0.256 / +0.129
     - +0.361 / +0.115
   * - top setup / hold, func, with fill
     - +0.954 / +0.136
     - +0.078 / +0.132
     - +0.271 / +0.117
   * - top setup, shift, without / with fill
     - +4.282 / +2.859
     - +2.802 / +1.515
     - +2.605 / +2.278
   * - flat setup / hold, func
     - +0.608 / +0.093
     - +0.278 / +0.103
     - +0.344 / +0.104
   * - flat setup / hold, func, with fill
     - +0.435 / +0.105
     - +0.007 / +0.105
     - +0.271 / +0.104
   * - flat setup, shift, without / with fill
     - +2.413 / +2.163
     - +1.677 / +1.515
     - +2.396 / +2.229
   * - port register skew, flat, slow (R11, at most 0.2 ns)
     - 0.112 ns
     - 0.168 ns
     - 0.164 ns
   * - chip power, typical, workload
     - 293.9 mW
     - 209.2 mW
     - 210.5 mW
   * - partition power (clock tree / held registers / active registers)
     - 65.95 mW (15.68 / 25.23 / 15.06)
     - 46.09 mW (9.77 / 12.83 / 13.67)
     - 46.18 mW (9.76 / 12.83 / 13.67)
   * - top's own power (clock tree / held registers / active registers)
     - 30.11 mW (6.53 / 7.12 / 9.33)
     - 24.85 mW (5.04 / 3.08 / 9.32)
     - 25.78 mW (5.99 / 3.08 / 9.35)
   * - synthesized cells, partition / top
     - 35,214 / 13,552
     - 31,004 / 12,633
     - 31,004 / 12,633
   * - routed cell area, partition / top
     - 821,357 / 277,340 um2
     - 765,163 / 280,914 um2
     - 771,441 / 284,064 um2
   * - partition utilization, routed
     - 63.83%
     - 63.11%
     - 63.48%
   * - partition outline
     - 1310.40 x 1349.46 um
     - 1310.40 x 1296.54 um
     - 1310.40 x 1296.54 um
   * - die
     - 3881.28 x 3572.10 um
     - 3881.28 x 3466.26 um
     - 3881.28 x 3466.26 um
   * - drop, partition, VDD / VSS
     - 0.088% / 0.084%
     - 0.069% / 0.061%
     - 0.069% / 0.061%
   * - drop, top, VDD / VSS
     - 0.757% / 0.716%
     - 0.554% / 0.540%
     - 0.555% / 0.543%
   * - drop, chip at 1.25 times, VDD / VSS
     - 1.056% / 1.000%
     - 0.778% / 0.751%
     - 0.780% / 0.755%
   * - worst current density at 1.25 times, share of 70% of the limit
     - partition 27.5% (VDD Metal1), top 64.9% (VDD TopVia2)
     - partition 22.5% (VDD Metal1), top 54.0% (VDD Metal1)
     - partition 22.5% (VDD Metal1), top 54.3% (VDD Metal1)
   * - ECO stage, partition: resized / added / removed / nets rerouted
     - no ECO stage
     - 1,036 / 121 / 428 / 2,470
     - 12 / 42 / 0 / 102
   * - ECO stage, top: resized / added / removed / nets rerouted
     - no ECO stage
     - 73 / 478 / 316 / 923
     - 29 / 198 / 0 / 413
   * - clock nets rewired by the ECO stages, partition / top
     - no ECO stage
     - 15 / 28
     - 1 / 2
   * - mutants, all / control, partition and top
     - 29 / 16, 28 / 18
     - 28 / 15, 29 / 18
     - 28 / 15, 29 / 18

The 1.1 and 2.0 flat figures without fill are those of the fill check at
sign-off's scaling, which the flat timing check of those releases did not
apply (it gave +0.688 and +0.379 ns).

The partition's setup rose by 0.488 ns at sign-off because its ECO stage no
longer sizes the reset recovery chains down (F1.1). The chip draws 1.3 mW
more than in 2.0: each partition 0.09 mW more, and the top's clock tree
0.95 mW more. The top's inputs differ from T10's only in the partition's
timing views. Its tree is built anew and came out with larger buffers (329
``sg13g2_buf_8`` and 102 ``sg13g2_buf_16``, against 62 and 44 in T10), and
the ECO stage changes no clock cell.

Not run or not met
------------------

- The router moves one clock net of the partition and two of the top in
  the ECO stage, each by a 0.96 um jog. Trial C1 shows each held wire
  shorted on Metal2 to a net that the stage routes again
  (``runs/y1_y2_fill_timing.rst``).
- The ECO stage counts the routed layout's fill, which differs from the
  finished layout's around the nets that it routes again.
- CI (``.ci/run``) ran after the release on a clean clone of 2cacce3 with
  an empty HOME: 28 passed, 0 failed, ``make fill-parasitics`` in 140 s and
  the faults in 520 s, in 30 minutes 5 s of wall time, at the edge of its
  half hour.
- The bench's surviving mutants are those of 2.0 and stay listed in the
  README. The IO supply nets are not analysed, as before.
