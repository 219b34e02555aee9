E1 to E4: grid ECO of the top
==============================

The top of release 1.0 (T8) dropped 1.180% on VDD against its 1.2% share.
Its grid stage removes every TopMetal1 strap that reaches the ring but no
TopMetal2 strap of its net, and the finish log of T8 shows what that cost::

   [tiller_trk pdn     2.3 s] removed 66 VDD stubs
   [tiller_trk pdn     3.9 s] removed 67 VSS stubs

The north margin (3186.54 to 3209.22 um) holds only the VSS chip strap at
3183.88 to 3193.88 um, and the VDD strap that the 40 um pitch would put at
3203.88 um was not drawn because the VSS ring starts at 3213.22 um. In the
south margin (362.88 to 385.56 um) the VSS chip strap starts at 383.88 um,
1.47 um beyond the end of the stubs, which the grid generator keeps 3.15 um
short of the partitions. The ECO stage (``flow/tiller_trk/eco.tcl``, ``make
top-eco``) works on a copy of the final database of T8 and changes only grid
metal. Moving the chip straps would have moved every joint to the partitions'
pins and so the partition's feed points, and widening the margins is not a
metal-only change, so both margins were mended in place:

* North: a VDD chip strap of 9.34 um at 3198.88 to 3208.22 um, 5 um from the
  VSS strap and from the VSS ring, and the 66 VDD stubs back between the
  partition edge and the VDD ring, each with the via stack of the VSS stub
  beside it moved onto the VDD rails. Two stubs that a VSS pad joint blocks
  beyond the core end on the new strap.
* South: the VSS chip strap widened to 378.88 to 398.88 um, which overlaps
  the stubs by one row of TopVia2 cuts, and 65 of the 67 VSS stubs back.
  The stage copies a stub only from a stub of the other net that lies over
  a partition as it does, which also keeps it out of the keep-out's
  columns. The two columns beside the partitions (x 2184 and 3504 um) have
  no such pattern and stay without a stub.
* Vertical arm: the two VDD straps beside the northern partitions widened
  from 4 to 28 um, which leaves 4 um to the VSS straps, and the western one
  carried through the north ring.

Cells, pins, placement and the clock tree are unchanged, and the signal nets
that the new shapes met are found by the router's checker and routed again
(18 nets, with 30 rerouted in all as sign-off counts them).

.. image:: ../doc/img/grid_eco_north.png
   :alt: grid at the top of the vertical arm, T8 above and E4 below

The picture shows the top of the vertical arm, T8 above and E4 below, with
Metal5 green, TopMetal1 blue, TopMetal2 red and TopVia2 black.

Attempts
--------

E1 (the stage of commit f4e8d6c without its arm straps, ``signoff run
--only power,ir,goals``) had the north strap and stubs alone, and the drop
fell only to 1.074% on VDD::

   fail ir_drop_pct: 1.0738 (at most 0.9)

The drop along the arm showed the cause: 0.97% already 200 um below the
ring, and 1.07% at 2520 um. The chip straps over the northern partitions
take their current from the north pads through the arm's two 4 um VDD
straps, so the arm straps were widened next. Widening all four arm straps
to 16 um over the whole arm gave VDD 0.846% and VSS 0.665% in a drop
analysis with the same solver, power and feed points on the trial's DEF,
but cost 31 ps of shift setup. The reset tree to ``u_part_sw`` runs 336 um
on Metal4 at x 2117.76 um, under the widened VDD strap, and its net
``net4400`` went from 77 to 90 fF. E2, a whole sign-off run of that trial
(commit f4e8d6c), was stopped in its DRC step once the next change was
clear. With 16 um VDD
and VSS straps beside the northern partitions alone the VDD drop was 0.904%.

E3 (commit 71375bb) widened only the two VDD straps, to 28 um and only beside
the northern partitions, and added the south margin. It gave SIGNOFF PASS
with every goal met (VDD 0.855%, VSS 0.716%, chip 1.179% at 1.25 times), but
the project's current density check failed on one cut::

   FAIL VDD TopVia2: worst 103.4% of its limit, 7.241 mA per cut against 7 (70% of 10), 1 cuts at (2088.0000, 3203.5500)

That is the stub next to the north VDD pads, where it meets the new strap.
The arm still took its current from the ring through its straps' 4 um
crossings, so the stub fed the strap and the arm behind it. E4 (commit
e6c9d8a) carries the western 28 um strap through the ring, with 70 more
cuts there; the eastern one meets a VSS pad joint within 4 um and stops at
the core's edge.

E4
--

The whole sign-off run of the ECO configuration, with the figures recorded
in ``runs/signoff.csv``::

   PASS  frozen       6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS tiller_trk_eco: 32 passed; not applicable: rebuilt, record

   drop/VDD 0.75667 % (at most 1.2), 9.08 mV at clkbuf_3_1_0__1004_ (2129.04, 1931.07)
   drop/VSS 0.71558 % (at most 1.2), 8.59 mV at u_part_nw (1443.9, 2511.81)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

The project's checks on the ECO (``make eco-checks``) passed: strap joints
(13 passed, every TopMetal1 strap of both nets on a TopMetal2 strap of its
net), floorplan (14), keep-out with fill and drawn metal, feed points (41,
unchanged), current density (30), flat timing (44), epoch stages (32), scan
shift (7), chip BIST (3) and equivalence. Each fault made its check fail.

.. list-table:: T8 against E4
   :header-rows: 1

   * - Figure
     - T8
     - E4
   * - TopMetal1 straps removed as dead ends, VDD / VSS
     - 66 / 67
     - 0 / 2 (x 2184 and 3504 um, south)
   * - Top drop at the workload, VDD / VSS
     - 1.180% / 0.767%
     - 0.757% / 0.716% (goal 0.9%)
   * - Chip drop at 1.25 times, VDD / VSS
     - 1.585% / 1.064%
     - 1.056% / 1.000% (goal 1.4%)
   * - Worst current density at 1.25 times, VDD
     - TopMetal1 47.8%, Metal1 44.7%, TopMetal2 36.8%, TopVia2 9.5%
     - TopVia2 64.9%, Metal1 46.5%, TopMetal1 34.7%, TopMetal2 30.6%
   * - Worst current density at 1.25 times, VSS
     - TopMetal1 49.0%, TopVia2 46.6%, Metal1 35.2%, TopMetal2 31.1%
     - TopVia2 44.9%, Metal1 40.3%, TopMetal1 37.9%, TopMetal2 24.5%
   * - Top setup / hold, func
     - +1.0097 / +0.1324 ns
     - +1.0106 / +0.1327 ns
   * - Top setup / hold, shift
     - +4.2896 / +0.1324 ns
     - +4.2821 / +0.1327 ns
   * - Flat setup / hold, func
     - +0.688 / +0.097 ns
     - +0.688 / +0.097 ns
   * - Flat setup / hold, shift
     - +2.657 / +0.097 ns
     - +2.654 / +0.097 ns
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 30
   * - TopVia2 cuts added
     - 
     - 6,118

The chip's drop is the sum of the top's and the partition's (P9: 0.088% and
0.084%) at 1.25 times. The shift setup loss of 7.5 ps lies on the reset
tree to the partitions under the widened strap.

Not run or not judged
---------------------

* The drop analyses of the trials between E1 and E3 were run by hand in a
  scratch folder and are not part of the project.
* The two south VSS stubs beside the partitions were not restored. A try
  that took any VDD stub as their pattern also put stubs into the keep-out's
  columns and left 10 router markers, so it was dropped.
