Y1 and Y2: setup with the fill counted
=======================================

Both trials ran in the working build with ``THREADS=4``, from the RTL frozen
at 622198f and the synthesized netlists of 2.0, which did not change. Each
was judged by ``make fill-parasitics`` at sign-off's capacitance scaling,
with the 0.15 ns bar on functional setup at slow. Figures are in ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Partition, no fill / fill
     - Top, no fill / fill
     - Flat, no fill / fill
   * - P11, T10 (2.0)
     - ECO stage recovers power and removes buffers
     - +0.278 / -0.088
     - +0.287 / +0.078
     - +0.278 / +0.007
   * - Y1
     - ECO stage repairs only; the partition's stage counts its routed fill
     - +0.707 / +0.498
     - +0.236 / +0.163
     - +0.236 / +0.163
   * - Y2
     - as Y1, and the top's stage counts the routed chip's fill
     - +0.707 / +0.498
     - +0.344 / +0.271
     - +0.344 / +0.271

Y1
--

The ECO stages size nothing down and remove no buffer (F1.1, F1.2), and
the partition's stage draws the fill of its routed layout into the database
as grounded metal before it extracts (F1.1). The routed partition read
+0.707 ns without fill and +0.498 ns with it, above the 0.25 ns margin, so
the stage only repaired hold (12 cells resized, 42 added, 102 nets
rerouted). The finished partition fills 63.5% of the 2.0 outline, the
middle of the 63.0 to 64.0% band, so the outline and the die stay as in
2.0 (F1.2).

The top passed the bar by 13 ps. Its inputs differ from T10's only in the
partition's new timing views, and its routing stage ended at +0.071 ns,
where T10's had ended at +0.577 ns. The top's stage repaired to +0.236 ns without fill, and the
fill then took 0.073 ns on the register read path of F1.4. Y1 was kept for
the partition and improved at the top.

The first flat reading of Y1 was -0.300 ns on the reset recovery into
``u_part_sw``. The partition netlist ``build/trk_partition/final.v`` was
still that of the 2.0 layout, since the fill check does not rebuild it. With
the netlist written again (``make build/trk_partition/final.v``) the flat
chip read +0.163 ns with fill. The figure was a measurement fault and is not
a result.

Y2
--

The top's ECO stage also draws the fill of its routed chip, streamed, sealed
and filled as the finished chip is, and counts the fill over the partitions
within 20 um of their edges, as the fill check does (F1.4). The routed top
read +0.071 ns without fill and -0.008 ns with it, and the stage repaired it
to +0.344 ns without fill (29 cells resized, 198 added, 413 nets
rerouted). With the finished chip's fill the top and the flat chip read
+0.271 ns. Y2 is the release candidate (P12, T11).

The stage's report of the Y2 top::

                                    before     filled      after
   setup WNS slow (ns)               0.071     -0.008      0.344
   hold WNS fast (ns)                0.109      0.110      0.116
   power typical (mW)                83.50      84.70      83.80

Clock wires
-----------

The clock nets now go to the router as first nets, which give way last.
The router rewired one clock net of the partition
(``clknet_leaf_79_clk_core``) and two of the top
(``clknet_leaf_0_u_beamformer__00001_``, ``clknet_leaf_2_u_reg_master__0002_``),
each by one jog that adds 0.96 um, where 2.0 rewired 15 and 28.

Trial C1 shows why. ``scripts/analysis/clock_hold_trial.tcl`` runs each
level's ECO stage on a copy of the Y2 routed database with the router
wrapped: it keeps a copy of every clock wire that the router cannot see and
puts back each clock wire that the router changed. The router's own check
then finds a short for every wire put back, each on Metal2 against a net
that the stage routes again::

   partition  Short  net6465 and clknet_leaf_79_clk_core
              (1259.90, 712.18) to (1260.10, 712.89) on Metal2
   top        Short  u_beamformer.half_2[1][3] and clknet_leaf_0_u_beamformer__00001_
              (381.50, 1540.00) to (381.70, 1540.71) on Metal2
   top        Short  net4993 and clknet_leaf_2_u_reg_master__0002_
              (2143.12, 1930.60) to (2143.30, 1930.89) on Metal2

The router has no way to hold a wire fixed, so where it lays a changed net
through a clock wire's track, the clock wire makes way. The three jogs stay
listed.

``make clock-hold-trial`` runs it on copies of the levels' routed databases
in ``build/clock_trial``. The stage then stops on the markers, as it must.
