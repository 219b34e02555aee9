P6 and T5: make signoff as one command, from a clean clone
==========================================================

``make signoff THREADS=4`` ran once, from 10:40 to 12:21 on 2026-12-24, in a
fresh clone of commit acffec3 whose ``build/`` began empty. It rebuilt both
levels from the RTL, ran the sign-off command's whole run on each and then
every project check and deliberate fault (``SIGNOFF_STEPS`` of the Makefile).
Its summary, from the make log::

   ==> partition-signoff
   SIGNOFF PASS trk_partition: 30 passed; not applicable: frozen, rebuilt, levels, goals
   ==> top-signoff
   SIGNOFF PASS tiller_trk: 32 passed; not applicable: frozen, rebuilt
   ==> partition-check-floorplan   22 passed, 0 failed
   ==> top-check-floorplan         13 passed, 0 failed
   ==> top-check-fill              check_fill: no fill in the keep-out
   ==> epoch-partition             12 passed, 0 failed
   ==> epoch-top                   32 passed, 0 failed
   ==> scan-shift-partition        7 passed, 0 failed
   ==> scan-shift-top              7 passed, 0 failed
   ==> flat-timing                 44 passed, 0 failed
   ==> current-density-partition   30 passed, 0 failed
   ==> current-density-top         30 passed, 0 failed
   ==> partition-equiv             equiv: trk_partition EQUIVALENT
   ==> top-equiv                   equiv: tiller_trk EQUIVALENT
   ==> epoch-fault, scan-shift-fault, scan-reset-fault, floorplan-fault,
       flat-timing-fault, top-check-fill-fault, top-equiv-fault,
       current-density-fault       each 1 passed, 0 failed
   signoff: every step passed

The lock was compared in both whole runs (``PASS lock 2 of 2``). The routed
DEF and final netlist of each level are byte for byte those of P5 and T4
(SHA-256 of ``final.def``: partition 7fd01bf47e08..., top 5778cb6e43c6...),
so every figure of P5 and T4 stands for this run too:

::

   trk_partition  setup_slack_ns=0.49319 hold_slack_ns=0.059273 power_mw=64.587
                  mutants 29 of 30 and 16 of 20; drop VDD 0.1005 %, VSS 0.14 %
   tiller_trk     setup_slack_ns=1.344 hold_slack_ns=0.11152 power_mw=288.74
                  mutants 27 of 30 and 18 of 20; drop VDD 0.84792 %, VSS 1.0057 %

The top's whole run took 51 minutes at four jobs, its mutants check 44 of
them; the partition's took 30.
