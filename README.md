# Tiller-TRK

Tiller-TRK is a 24-channel GNSS correlator chip in IHP SG13G2 at 152 MHz. It
captures one band from four antenna elements at 152 MS/s, mixes it to complex
baseband, forms four beams and tracks 24 signals with five complex correlators
each. The chip is four hardened copies of the six-channel partition
`trk_partition` around the top `tiller_trk`, which holds the pad ring, the
front end, the beamformer and the SPI slave.

![Tiller-TRK top after routing and the grid ECO](doc/img/tiller_trk_eco.png)

This is release 1.1, commit 0e5c8b9. It changes only the top's power
grid, by a metal-only ECO on the signed-off top database of release 1.0
(`make top-eco`, record in `runs/e1_e4_grid_eco.rst`). The ECO gives the
north and south margins beside the partitions a chip strap of the net that
they lacked, brings back the TopMetal1 stubs that the grid had removed as
dead ends, and widens the VDD straps of the vertical arm beside the northern
partitions. No cell, pin or signal route outside the touched nets changes.
`make release` (every step of `make signoff`, with the sign-off command's
release bars) ran from a clean clone with an empty build folder (runs P10,
T9 and E5): SIGNOFF PASS at `trk_partition`, at `tiller_trk`, the ECO's
start database, and at the ECO's own configuration `tiller_trk_eco`, with
the locked limits and every goal compared, and every own check, deliberate
fault, hand-off view and power report passed. `signoff/pending` is empty.

Release 1.0 (commit a656013, runs P9 and T8) stays buildable from that
commit, and `make` still builds its databases byte for byte, because the ECO
starts from them. The hand-off of release 1.1 is built from the ECO.

## RTL freeze

The RTL is frozen at commit f3e555e, the last change under `rtl/`. The
first full pass at both levels (P3, T2, and the checks below) called for no
RTL change. From here on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 6.578 ns (152 MHz) | 6.578 ns at both levels | P10, E5 |
| Partition setup WNS, func, slow | at least 0 | +0.674 ns | P10 |
| Partition hold WNS, func, fast | at least 0 | +0.053 ns | P10 |
| Partition shift setup / hold | at least 0 | +19.089 / +0.053 ns | P10 |
| Top setup WNS, func, slow, ECO goal | within 20 ps of T8 (+1.010 ns) | +1.011 ns | E5 |
| Top hold WNS, func, fast, ECO goal | within 20 ps of T8 (+0.132 ns) | +0.133 ns | E5 |
| Top shift setup / hold, ECO goal | within 20 ps of T8 (+4.290 / +0.132 ns) | +4.282 / +0.133 ns | E5 |
| Flat setup / hold, func (slow / fast) | at least 0, within 20 ps of T8 (+0.688 / +0.097 ns) | +0.688 / +0.097 ns | `make eco-flat-timing`, P10 and E5 layouts |
| Flat setup / hold, shift (slow / fast) | at least 0, within 20 ps of T8 (+2.657 / +0.097 ns) | +2.654 / +0.097 ns | `make eco-flat-timing`, P10 and E5 layouts |
| Port registers across the boundary (R11) | within 0.2 ns | 0.112 ns (flat, slow) | `make eco-flat-timing`, P10 and E5 layouts |
| Partition utilization, routed | 63% (band 63.0 to 64.0%) | 63.83% | P10, `make partition-check-floorplan` |
| Plain channel between partitions | at most 50 um | 41.6 um | E5, `make eco-check-floorplan` |
| Partition cells | 27,000 planned, 54,000 allowed | 35,214 synthesized | P10 |
| Top cells of its own | 26,000 planned | 13,552 synthesized | T9 |
| Partition outline, die area goal | at most 1,778,300 um2 | 1310.40 x 1349.46 um (1,768,332 um2) | P10 |
| Die, die area goal | at most 13,925,000 um2 | 3881.28 x 3572.10 um (13,864,320 um2), core 3161.28 x 2846.34 um | E5 |
| DRC and LVS, partition | clean | clean on the filled layout | P10 |
| DRC and LVS, top | clean | clean, with fill and seal ring | E5 |
| ECO, frozen design | netlist, placement, base layers, clock tree, pins, outline unchanged | 0 cells added, removed, resized or moved, 30 nets rerouted | E5 |
| Power, workload, typical | planned 200 mW | partition 65.95 mW, chip 293.92 mW, over 13 epochs of full tracking | P10, E5 |
| Static IR drop, partition | 0.4% | VDD 0.088%, VSS 0.084% | P10 |
| Static IR drop, top | 1.2%, ECO goal 0.9% | VDD 0.757%, VSS 0.716% (T8: 1.180%, 0.767%) | E5 |
| Static IR drop, chip, at 1.25 times | 2%, ECO goal 1.4% | VDD 1.06%, VSS 1.00% | `make power-reports`, P10 and E5 |
| Current density at 1.25 times, worst item | under 100% of 70% of the LEF limit | partition 27.5%, top 64.9% (VDD TopVia2) | `make current-density-partition`, `make eco-current-density`, P10 and E5 |
| TopMetal1 straps without a TopMetal2 strap of their net, ECO goal | none | none of 215 on VDD and 210 on VSS | `make eco-check-straps`, E5 |
| Epoch strobe to dump registers | 4 stages, all channels | 24 of 24 channels in the routed netlists | `make eco-epoch`, P10 and E5 |
| Scan shift, top | every chain, no reset active or free | chains of 10,937, 10,936 and 10,938 flops, spi_cs_n high | `make eco-scan-shift`, P10 and E5 |
| Equivalence with the RTL | proved | partition and top final netlists | `make partition-equiv`, `make eco-equiv`, P10 and E5 |
| Memory BIST on the final netlists | passes, fault fails | passes on the top's and the partition's final netlists together (783 checks) | `make eco-chip-bist`, P10 and E5 |
| Throughput | 24 samples per core cycle | 24.000 in the workload run | bench `test=workload`, P10 and E5 |
| Coverage, lines and branches | 90% | partition 100% / 100%, top 100% / 99.75% | P10, E5 |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 28 / 18, partition 29 / 16 | P10, E5 |

Every figure is taken from the sign-off report or the check log of the run
that its row names. P10 and T9 rebuilt the layouts of P9 and T8 to the same
bytes. The records in `runs/` give the reports' lines behind the figures,
and `doc/handoff.rst` the hand-off's own comparisons: the chip's timing
views against flat timing (largest difference 12.6 ps at the slow corner,
tolerance 50 ps) and what metal fill costs in the parasitics (at most
0.117 ns of functional setup, at the partition).

## Layout

| Level | Outline | Routed layers |
|---|---|---|
| `trk_partition` | 1310.40 x 1349.46 um, six 256 x 32 SRAMs in two rows | signals Metal1 to Metal5, grid Metal5 and TopMetal1 |
| `tiller_trk` | die 3881.28 x 3572.10 um, core 3161.28 x 2846.34 um | signals Metal1 to TopMetal1, grid TopMetal1 and TopMetal2 |
| `tiller_trk`, grid ECO | as the top | the top's, with grid added on Metal1 to TopMetal2 in the north and south margins and the vertical arm |

## Using the repository

The test command is:

    make test

It runs the reference model's self-tests and the four-state reset check.
The flow targets build each level from its RTL, stage by stage, under
`build/` (keep it a link to a cache folder):

    make partition-final      # synthesis to routed database, GDS and views
    make top                  # the chip top to GDS with seal ring and fill
    make top-eco              # the grid ECO on the top's database, to GDS
    make signoff              # both levels and the ECO rebuilt, the whole sign-off runs and every own check
    make release              # the same with the sign-off command's release bars
    make handoff              # the hand-off views of the last make signoff build, the top's from the ECO
    make power-reports        # drop and current density at 1.25 times the workload's power
    make doc-images           # the pictures in doc/img

Each stage reruns only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges each
level against `signoff/NAME.toml` and the locked limits beside it:

    signoff run signoff/trk_partition.toml
    signoff run signoff/tiller_trk.toml
    signoff run signoff/tiller_trk_eco.toml

Only a result of SIGNOFF PASS is signed off. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step that each runs are described in `tools/README.rst`. `.ci/run` is what
continuous integration runs. It builds the ECO and runs its sign-off flow
checks and the frozen check in a lane of its own beside the top's checks.
The ECO's drop, DRC, LVS, own checks and hand-off run only under `make
signoff`, because they would take CI past its half hour.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan
  and budgets.
- `doc/interface.rst`: pins, registers, channel behaviour, resets and the
  outcome of requests that meet, for verification.
- `doc/integration.rst`: the user guide for chip integration.
- `doc/handoff.rst`: the hand-off views, how each is built and read, and the
  power reports.
- `doc/design_review.rst`: the plan review's findings and what covers each.
- `runs/`: the table of runs and their records.

## Open items

- The IO supply nets are not analysed for drop or current density, because
  they feed no logic cell and the kit gives no current rating for its supply
  pads.
- The ECO brings back 65 of the 67 VSS stubs of the south margin. The two
  columns beside the partitions (x 2184 and 3504 um) have no stub of the
  other net over a partition to copy, and a try that copied any stub also
  drew into the keep-out's columns.
- The ECO's goal for the chip's drop adds the partition's worse rail as a
  number (0.088%, P9), since a run of the top cannot read the partition's
  report. `make power-reports` adds the two levels rail by rail from both
  runs.
- Mutants that no test from the specification reaches survive. At the top:
  the guard that blocks SRAM access while `BIST_EN` changes (BIST starts
  only with every channel in reset), the reset of a fetch flag (it only
  delays the first fetch), a fetch queue count that the refill never lets
  fall so low, and the test enable of a channel's datapath clock gate. The
  test enable changes no pin of the RTL in any mode. Functional mode holds
  `scan_en` low, the RTL has no scan chains and ties the scan outputs low,
  and test mode ends in `rst_n`, which clears every flop behind the gate. On
  the chip a stuck test enable breaks the chains, which the bench run
  `test=testmode` sees on the routed partition, where it passes a marker
  through every chain while the channels are disabled. In the partition: the
  register read stage's write enable, start readiness inside the ten-cycle
  arming window (two mutants, one of which makes a channel fetch SRAM words
  for a secondary code held in its register), the BIST wait count (moves
  DONE by one cycle) and the BIST second operation (same contents and timing
  on fault-free SRAMs).
- The specification fixes neither the sample edge that releases
  `FE_RESET` nor the capture latency, so the FIFO drain test checks a range
  of sample counts rather than an exact one.
- One branch of the SPI slave is not reached by the bench (99.75% of
  branches at the top).
- `N_CHANNELS` stays at 6. Five channels would come nearer the planned
  27,000 cells but would give 20 channels, below the 24 of the specification.
- The signed-off parasitics leave out the metal fill, since extraction reads
  the DEF and the fill is added to the GDS. `make fill-parasitics` counts the
  fill as grounded metal, an upper bound, and finds at most 0.117 ns of
  functional setup lost (partition, slow) and 0.217 ns of shift setup (flat),
  with no hold lost, which the signed-off slack covers.
- The partition is not held to the density rules alone, since it has no
  TopMetal2. The top's DRC checks density over the whole die.
- A few small pass-and-fail counters repeat across the project's check
  scripts, which run on their own and share no module.
- The project's own checks (flat timing, current density, strap joints,
  epoch stages, scan shift, fill keep-out, floorplan, chip BIST,
  equivalence) run under `make signoff` on the signed-off top and on the
  ECO; each has a deliberate fault target that must fail (the `*-fault`
  targets).
