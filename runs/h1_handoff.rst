H1: first hand-off, from the build of P6 and T5
================================================

``make handoff HANDOFF_RUN=P6/T5 THREADS=2`` ran on the finished build of the
whole run P6 and T5 (commit acffec3), from a checkout at 52c1bbc with other
work uncommitted in its tree. ``make -n`` first showed that only the hand-off
commands and the two current density checks would run, with no layout stage
and no sign-off run. The hand-off took 75 s on two threads.

The manifests found every handed-off layout equal to the one that sign-off
judged, and the partition's views equal to those that the top read::

   PASS trk_partition.lef is the build/trk_partition/abstract/trk_partition.lef
        that the tiller_trk sign-off run read (bb0aae55c228 against bb0aae55c228)
   PASS trk_partition_slow.lib is the build/trk_partition/abstract/trk_partition_slow.lib
        that the tiller_trk sign-off run read (92a7fac827ff against 92a7fac827ff)
   PASS tiller_trk.gds is the build/tiller_trk/final.gds that the tiller_trk
        sign-off run read (8672cfb8ba0f against 8672cfb8ba0f)
   note: 1 of the run's 41 source files differ in this checkout: tb/tiller_trk_tb.sv

The partition's manifest passed 9 comparisons and the top's 3. The chip
abstract check passed 51 items, every bond pad of the DEF and the keep-out on
all seven routing layers.

The SDC of each level and mode was read back in a new session on the final
layout with the slow corner's sign-off parasitics, once as the source
constraints with the sign-off helper and once as the handed-off file without
it. The worst slacks are the same to the last digit:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup, source (ns)
     - Setup, handed off (ns)
     - Hold, source (ns)
     - Hold, handed off (ns)
   * - partition, func
     - 0.4925
     - 0.4925
     - 0.2106
     - 0.2106
   * - partition, shift
     - 19.1856
     - 19.1856
     - 0.2106
     - 0.2106
   * - top, func
     - 1.3441
     - 1.3441
     - 0.4066
     - 0.4066
   * - top, shift
     - 3.2665
     - 3.2665
     - 0.4066
     - 0.4066

The power reports give, at 1.25 times the peak-workload power:

::

   partition  VDD  1.508 mV  0.1256 %  limit 0.50 %  at _28985_ (694.457, 687.795)
   partition  VSS  2.100 mV  0.1750 %  limit 0.50 %  at clkbuf_leaf_2_clk_core (642, 684.569)
   top        VDD 12.719 mV  1.0599 %  limit 1.50 %  at boundary_diode_154 (2095.92, 2536.38)
   top        VSS 15.085 mV  1.2571 %  limit 1.50 %  at clkbuf_leaf_3__1004_ (2181.34, 2547.29)
   chip       VDD 14.226 mV  1.1855 %  limit 2.00 %
   chip       VSS 17.186 mV  1.4321 %  limit 2.00 %
   partition  worst current density: VDD Metal1 24.2 % of 70 % of DCCURRENTDENSITY
   top        worst current density: VSS TopMetal1 62.6 % of 70 % of DCCURRENTDENSITY

``make handoff-manifest-fault`` and ``make handoff-abstract-fault`` each
reported their deliberate fault (``1 passed, 0 failed``). The first gave
``FAIL trk_partition.lef is the build/trk_partition/abstract/trk_partition.lef
that the tiller_trk sign-off run read (060d334e9fb1 against bb0aae55c228)``,
the second ``FAIL Metal1: the keep-out (360, 362.88) to (760, 762.88) is an
obstruction of the abstract, but 160000.0 um2 of it is open`` on each routing
layer.

Not checked here: the netlists with supply ports have not been through LVS
at the next level, and the chip's timing views have not been compared with
flat timing of the chip. The SDC read-back compared worst slacks at the slow
corner only. The chip's timing views state ``IOVDD`` at the core voltage of
each corner.
