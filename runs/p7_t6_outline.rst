P7 and T6: the partition at 63% utilization
============================================

The partition of P5 reached 62.0% routed utilization against the
specification's 63%, in an outline of 1310.40 x 1379.70 um. The locked
limits now hold both levels to a die area goal (partition at most
1,778,300 um², top at most 13,925,000 um²). The floorplan sizes the core
from the routed cells of P5, which came to 1.258 times the synthesized
area (812,942 from 646,385 um²), and gives it as many rows as bring cells
and SRAMs to 63.5%, the middle of the band of 63% to 64%. That is 355 rows,
an outline of 1310.40 x 1349.46 um. The RTL stayed at f3e555e.

P7 is the partition's whole sign-off run and T6 the top's, both in the
working tree at commits ede227e to 0ab298c (layout sources unchanged from
c5d2160). Both levels were built with THREADS=4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P5 / T4
     - P7 / T6
   * - Partition outline
     - 1310.40 x 1379.70 um (1,807,960 um²)
     - 1310.40 x 1349.46 um (1,768,332 um²)
   * - Partition routed utilization
     - 62.0%
     - 63.83%
   * - Partition cell area
     - 812,942 um²
     - 821,357 um²
   * - Die
     - 3881.28 x 3632.58 um (14,099,100 um²)
     - 3881.28 x 3572.10 um (13,864,221 um²)
   * - Partition setup WNS / TNS, func, slow
     - +0.493 ns / 0
     - +0.674 ns / 0
   * - Partition hold WNS, func, fast
     - +0.059 ns
     - +0.053 ns
   * - Top setup WNS / TNS, func, slow
     - +1.344 ns / 0
     - +1.010 ns / 0
   * - Top hold WNS, fast (func / shift)
     - +0.137 / +0.112 ns
     - +0.132 / +0.132 ns
   * - Top shift setup, slow
     - +4.721 ns
     - +4.290 ns
   * - Flat setup / hold, func
     - +0.550 / +0.099 ns
     - +0.688 / +0.097 ns
   * - Flat setup / hold, shift
     - +3.301 / +0.099 ns
     - +2.657 / +0.097 ns
   * - Port register skew (R11), flat
     - 0.112 ns
     - 0.112 ns
   * - Global route overflow, partition / top
     - 0 / 0
     - 0 / 0
   * - Router DRC, sign-off DRC and LVS
     - 0, clean
     - 0, clean
   * - Power, partition / chip
     - 64.59 / 288.74 mW
     - 65.95 / 293.90 mW
   * - Drop, partition (VDD / VSS, limit 0.4%)
     - 0.1005% / 0.140%
     - 0.088% / 0.084%
   * - Drop, top (VDD / VSS, limit 1.2%)
     - 0.848% / 1.006%
     - 1.180% / 0.767%
   * - Chip drop at 1.25 times (VDD / VSS, limit 2%)
     - 1.18% / 1.43%
     - 1.58% / 1.06%
   * - Current density, worst item (at 1.25 times, of 70% of the limit)
     - partition 24.2%, top 62.6%
     - partition 27.5% (VDD Metal1), top 49.0% (VSS TopMetal1)
   * - Mutants, partition / top
     - 29 of 30, 16 of 20 / 27 of 30, 18 of 20
     - 29 of 30, 16 of 20 / 28 of 30, 18 of 20

The sign-off lines behind them::

   SIGNOFF PASS trk_partition: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  goals   die_area_um2 1.7683e+06 (at most 1.7783e+06)
   PASS  ir      drop/VDD 0.088 % (at most 0.4), 1.06 mV at beam_data_q[13]$_DFF_PN0_
   PASS  ir      drop/VDD 1.1796 % (at most 1.2), 14.2 mV at clkbuf_leaf_3__1004_ (2100.07, 2520.82)
   PASS  ir      drop/VSS 0.76717 % (at most 1.2), 9.21 mV at rebuffer2051 (757.405, 2033.85)
   PASS  goals   die_area_um2 1.3864e+07 (at most 1.3925e+07)
   PASS  slack   setup/func/slow_1p08V_125C 1.0097 ns, u_reg_master.top_address[2] to u_top_regs.rdata[9]

Epoch stages (12 and 32 items), scan shift at both levels (chains of
10,937, 10,936 and 10,938 flops at the top), equivalence of both final
netlists, the fill keep-out, both floorplan checks (63.83% routed,
widest stretch without logic 41.6 um) and flat timing (44 of 44) pass on
these layouts. The chip-level BIST run passes on their final netlists
(783 checks).

Losses over 0.2 ns
------------------

The top's setup WNS fell by 0.334 ns. The worst path is now the read of a
top register (``u_reg_master.top_address[2]`` to ``u_top_regs.rdata[9]``),
which runs the length of the top register strip in the west arm through
minimum-size cells on long nets (an ``sg13g2_nand4_1`` with a 1.22 ns slew
into 67 fF, an ``sg13g2_or2_1`` into 124 fF). Repair stops at the flow's
margin, and this path had over 1 ns, so it was not upsized. It starts and
ends in the top's own logic, and no constraint changed.

Shift setup at the top (4.721 to 4.290 ns) and flat (3.301 to 2.657 ns)
fell on the same path, ``rst_n`` to the southwest partition's reset pins,
which carries a 10 ns maximum delay across the die. In T4 the repair built
it from ``sg13g2_buf_8`` and ``sg13g2_buf_16``; in T6 from a chain of
``sg13g2_buf_2``, since that also met the bound with over 4 ns to spare.
Hold lost 6 ps in the partition and gained 20 ps in the top's shift mode.

What failed on the way
----------------------

* The first outline took the routed factor of 1.233 from a synthesized
  area of 659,238 um² that an old comment of the floorplan script gave.
  The script measures 646,385 um², and 350 rows routed at 64.7%, above the
  band. With the measured factor of 1.258 the core has 355 rows.
* The top's global routing left one Metal2 track short (12 of 11) at the
  inner corner of the cross beside the southeast partition, where twelve
  register bus nets turn from the east arm into the vertical arm. A cut of
  0.10 on Metal2 left the same gcell short; with no cut, a probe of global
  routing alone left no overflow, and the flow now routes with none.
* On the shorter die three of the four east and west core supply pads took
  one TopMetal2 strap of their net instead of two, which cut the top's feed
  points to 14 and 18. The floorplan now moves those pad groups onto the
  strap pitch (west +14.88 um, east -11.12 um), and each pad again takes two.
* The floorplan check of the top read 100.3 um without logic, because its
  last 50 um window along the vertical arm reached 49 um past the
  partitions into the margin. The window now ends at the arm's end; with
  the arm's logic taken out of the placed DEF the check still fails.
* T6 was started before P7 had finished. Its ``levels`` check failed (no
  run of the partition had judged that GDS yet), and its power check found
  no run of the partition to count, so it gave 30.1 mW, the top's own
  logic, and a drop of 0.19%. ``power``, ``ir`` and ``levels`` were run
  again after P7 (``--only power,ir,levels,goals``): 293.90 mW, the drops
  above, levels passed. The figures above are from that run.

Open
----

The top's VDD drop is 1.180% against its 1.2%. The grid removes
TopMetal1 straps that run from the ring into the 22.68 um margin beside a
partition without meeting a TopMetal2 strap of their net. On the new core
height the north margin holds only a VSS chip strap, so 66 VDD straps there
were removed, where T4 removed none of VDD and 134 of VSS. The drop moved
from VSS to VDD at the same place, in the vertical arm between
``u_part_nw`` and ``u_part_ne``. Moving the chip straps so that both
margins hold a VDD strap, or widening the margins by two rows within the
die area goal, would share it out again; neither was tried.
