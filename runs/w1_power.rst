W1: power, drop and current density at both levels
=================================================

The routed partition of P2 and the routed top of its first full pass were
run through the sign-off checks ``power`` and ``ir`` with the feed points of
the grid, and then through the project's current density check. The
partition run took 14 minutes on four threads (power 624 s, drop 848 s),
the top run 4 minutes, and each current density check about a minute.

Power is counted from 760,000 ns, the first cycle after every channel has
started tracking, to the end of the workload run. Over the whole run, as in
P3, the partition read 40.05 mW because most of the run only configures the
channels. The partition's 64.28 mW stands for each partition at the top
(``power.macro_mw``).

::

   partition  power  64.28 mW on the run test=workload, mode func, corner typ_1p20V_25C
   partition  ir     drop/VDD 0.10017 % (at most 0.4), 1.2 mV at _28985_ (694.457, 687.795)
   partition  ir     drop/VSS 0.13942 % (at most 0.4), 1.67 mV at clkbuf_leaf_2_clk_core (642, 684.569)
   partition  ir     drop/VSS 0.14 % (at most 0.4), 1.68 mV, with the feed pattern of u_part_sw
   top        power  287.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   top        ir     drop/VDD 0.81542 % (at most 1.2), 9.78 mV at clkbuf_leaf_3__1004_ (2181.67, 2544.38)
   top        ir     fail drop/VSS: 1.2255 % (at most 1.2), 14.7 mV at clkbuf_leaf_3__1004_ (2181.34, 2547.29)
   top        FAIL VSS Metal1: worst 100.6% of its limit, 0.704 mA/um against 0.7 (70% of 1),
              0.44 um wide, (2146.0000, 3250.8000) to (2186.0000, 3250.8000)

The top misses its VSS share by 0.03 points, and the current density of
one Metal1 rail. Both come from the joints between the VSS pads and the
core ring. A VDD pad on the north or south edge joins the outer ring with a
TopMetal2 bar of 65 um, while a VSS pad there joins the inner ring only
through the one 4 um TopMetal1 spine strap that falls inside its pin span.
Those pads therefore deliver only 6 to 19 mA (``u_pad_vss_north_1``, which
also touches the ring's east side, 54 mA), and the east and west VSS pads
make up the rest with 68 and 76 mA of the 239 mA. At ``u_pad_vss_north_0``
the strap reaches 57% of its limit, and part of the pad's current spreads
into the grid over the top Metal1 rail, which joins that strap to the next
VSS strap through their via stacks. The average VSS drop (11.5 mV) against
the average VDD drop (8.0 mV) shows that the loss is in the feed and not in
the spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD pads (mA)
     - VSS pads (mA)
   * - north
     - 55.6, 42.1
     - 19.3, 54.3
   * - south
     - 12.9, 26.2
     - 6.2, 15.4
   * - east
     - 51.8
     - 68.4
   * - west
     - 50.7
     - 75.8

The fix is to fill the VSS pad's pin span with TopMetal1 bars between the
VDD straps, from the pad's bus down to the inner ring, with a TopVia2 array
on the ring. On a copy of the top DEF with those 11 bars (12 to 52 um wide,
at ``u_pad_vss_north_0``, ``north_1``, ``south_0`` and ``south_1``) the same
checks gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - As routed
     - With the VSS bars
   * - top drop, VDD
     - 0.815%
     - 0.815%
   * - top drop, VSS
     - 1.226%
     - 0.959%
   * - worst Metal1, VSS
     - 100.6% (north rail at the pad)
     - 99.5% (south-west corner rail)
   * - worst TopMetal1, VSS
     - 57.4% (pad joint strap)
     - 59.2% (spine strap at the north edge)

The remaining Metal1 item lies where a VSS TopMetal1 stub from the south
ring (x 784 to 788 um) ends at 378.63 um, below the first TopMetal2 strap,
so its current reaches the grid only over the bottom Metal1 rail. Such stubs
should either reach a TopMetal2 strap or be left out.

The partition was run with the feed pattern of ``u_part_nw`` and again with
that of ``u_part_sw``, whose rows lie 14.82 um higher in partition
coordinates. The second gave 0.10033% on VDD and 0.140% on VSS (1.68 mV),
0.001 points above the first, and stands in the configuration.

The joints were then built in the top's grid script (commit 11da143): four
TopMetal1 bars of at most 24 um in each north and south VSS pad's pin span
with TopVia2 arrays on the ring, the VDD pads' 65 um TopMetal2 bars split
into three of 18.3 um (below the 30 um slit width, which cleared the four
``Slt.c.TM2`` markers of T2), and the 134 TopMetal1 VSS stubs that reached
no TopMetal2 strap removed. The sign-off run of that build (grid, routing,
power, ir and slack, 11 minutes on four threads) and the current-density
check gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - As routed in T2
     - With the joints in the grid
   * - top drop, VDD
     - 0.815%
     - 0.8438%
   * - top drop, VSS
     - 1.2255%
     - 1.0011%
   * - worst Metal1, VSS
     - 100.6%
     - 41.9%
   * - worst item of the top
     - 100.6% (VSS Metal1)
     - 62.4% (VSS TopMetal1)
   * - chip power
     - 287.41 mW
     - 287.26 mW

The kit's DRC deck was run on four 200 x 160 um windows around the north
and south supply pads only, before and after the change; the whole-chip DRC
of the new grid is part of T3. The power window of these runs began at
760,000 ns, the start of tracking in the bench of that time. The bench of
commit 1f4b4a0 configures for longer and prints the start of tracking as a
figure (2,248,002 ns), which the configurations now name.
