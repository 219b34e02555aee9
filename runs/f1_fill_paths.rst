F1: what metal fill costs the setup paths
==========================================

Release 2.0 signed off with +0.266 ns of functional setup at the partition,
but ``make fill-parasitics`` then took 0.332 ns of it on the finish stage's
extraction. F1 asks where that cost comes from. The fill parasitics check
was run on the layouts of P10 (release 1.1) and P11 (release 2.0), now at
sign-off's capacitance scaling (1.12 at slow), and
``scripts/analysis/fill_paths.py`` read the worst 20 functional setup paths
of each level and of the flat chip, with and without fill. For each path it
marks the cells that the ECO stage resized or added and the buffers that it
removed, and gives each net's length per metal and the fill beside it,
split into the partition's own fill and the chip's top-up. The generated
tables are in ``runs/f1/``.

Worst functional setup slack at slow, with fill as grounded metal::

   run  level          no fill  own fill  all fill
   P10  trk_partition   +0.608    +0.427    +0.427
   P10  tiller_trk      +1.040       n/a    +0.954
   P10  flat            +0.608       n/a    +0.435
   P11  trk_partition   +0.278    -0.088    -0.088
   P11  tiller_trk      +0.287       n/a    +0.078
   P11  flat            +0.278       n/a    +0.007

Findings
--------

F1.1 The worst paths of the 2.0 partition with fill are the recovery paths
from ``rst_n`` through a chain of 16 buffers to ``beam_data_q`` and the
``mem_dout_q`` registers. All 19 matched paths of the worst 20 pass through
cells that the ECO stage changed. On the worst one it sized seven buffers
down, four of them from ``sg13g2_buf_8`` to ``sg13g2_buf_2``, which then
drive 150 to 330 um of Metal5 each::

   rebuffer2067  sg13g2_buf_2  0.292 -> 0.324 ns with fill  resized sg13g2_buf_8 -> sg13g2_buf_2
   rebuffer2104  sg13g2_buf_2  0.308 -> 0.337 ns with fill  resized sg13g2_buf_8 -> sg13g2_buf_2
   load_slew7146 sg13g2_buf_1  0.177 -> 0.252 ns with fill  resized sg13g2_buf_2 -> sg13g2_buf_1

Fill adds 11 ps on average to a resized cell of these paths and 5 ps to an
untouched one.

F1.2 The partition's fill cost at sign-off's scaling splits as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - ns
     - How it is measured
   * - P10 final layout
     - -0.181
     - own fill against no fill
   * - outline and routing density
     - -0.028
     - P11's routed layout before its ECO stage (-0.209, the ECO stage's
       ``filled`` column on the same routed DEF) against P10
   * - ECO stage
     - -0.157
     - P11's final layout (-0.366) against its routed layout (-0.209)
   * - chip's fill over the partition
     - 0.000
     - all fill against own fill, at P10 and P11

F1.3 The chip's top-up inside the partition outline lies nowhere within
1 um of a wire of the worst paths, and it moves no worst slack at either
release. It stays counted in the partition's
timing, as in 2.0, since keeping it out would buy nothing.

F1.4 The top's worst path with fill in 2.0 is the register read from
``u_reg_master.top_address`` to ``u_top_regs.rdata`` (+0.078 ns), and five
of the worst 20 pass through cells that the top's ECO stage changed. Their
fill cost averages 0.107 ns, against 0.056 ns on the untouched paths.

F1.5 The ECO stage's power recovery saved no vectorless power at either
level (107.0 and 83.6 mW before and after, P11 and T10 ``eco.rpt``).

Each cost compares worst slacks, which need not lie on the same path with
and without fill. The outline and density share also holds every other
difference between the two releases' partition layouts before their last
stage. Fill is counted beside a wire on the same metal only, and vias and
fill on the layers above and below are not. In the P10 partition and flat
tables, 11 and 12 of the worst 20 endpoints with fill are not among the
worst 20 without fill, so their change is given as a bound.

Fixes, each with its line
-------------------------

- F1.1, F1.2, F1.5: the ECO stage sizes nothing down and removes no buffer.
- F1.1, F1.4: the ECO stage times and repairs the layout with the fill of
  the routed layout drawn as grounded metal.
- F1.2: the outline stays, since the routed partition with the repairs in
  place fills 63.5% of it (trial Y1), the middle of the band.
- F1.3: the chip's fill over the partitions stays counted.

The trials are in ``runs/y1_y2_fill_timing.rst``.
