# Tiller-TRK

Tiller-TRK is a 24-channel GNSS correlator chip in IHP SG13G2 at 152 MHz. It
captures one band from four antenna elements at 152 MS/s, mixes it to complex
baseband, forms four beams and tracks 24 signals with five complex correlators
each. The chip is four hardened copies of the six-channel partition
`trk_partition` around the top `tiller_trk`, which holds the pad ring, the
front end, the beamformer and the SPI slave.

![Tiller-TRK top after routing](doc/img/tiller_trk.png)

The design is **not signed off**. The partition is routed and passes the
sign-off command's timing, layout, DRC and LVS checks; its function checks on
netlists, power and IR drop have not run yet. The top is routed but its
sign-off runs are still open. `signoff/pending` lists every open item.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 6.578 ns (152 MHz) | 6.578 ns at both levels | P2, T1 |
| Partition setup WNS, slow, OCV | at least 0 | +0.493 ns (routed, sign-off extraction) | P2, 6c5385f |
| Partition hold WNS, fast | at least 0 | +0.059 ns | P2, 6c5385f |
| Partition shift setup / hold | at least 0 | +19.19 / +0.059 ns | P2, 6c5385f |
| Top setup WNS, slow, placed | at least -0.33 ns (trial) | +0.052 ns | T1, c2b0c32 |
| Partition utilization, routed | 63% | 62.0% | P2, 6c5385f |
| Plain channel between partitions | at most 50 um | 41.6 um | T1, c2b0c32 |
| Partition cells | 27,000 planned | 35,214 (33,433 without buffers) | P2, 6c5385f |
| Top cells of its own | 26,000 planned | 13,574 (12,852 without buffers) | T1, c2b0c32 |
| Partition outline | 1310 x 1064 um planned | 1310.40 x 1379.70 um | P1, P2 |
| Die | 3980 x 3090 um planned | 3881.28 x 3632.58 um | T1, c2b0c32 |
| Router DRC, antennas, partition | none | 0, 0 | P2, 6c5385f |
| DRC and LVS decks, partition | clean | clean (extra rules included) | P2, 6c5385f |
| Epoch strobe to dump registers | 4 stages, all channels | 4 stages in 6 of 6 channels of the routed partition netlist, 24 of 24 in the synthesized chip | `make epoch-partition`, `make epoch-top`, f5d29ed |
| Throughput | 24 samples per core cycle | 24.000 in the bench's workload run | bench `test=workload`, f5d29ed |
| Testbench under the sign-off command | every run passes | 7 of 7 runs pass at both levels | f5d29ed |
| Static IR drop | 0.4% partition, 1.2% top | not measured yet | |
| Current density | under 70% of the LEF limits | not measured yet | |

Figures come from the runs in `runs/`, whose records give the reports'
lines behind them.

## Layout

| Level | Outline | Routed layers |
|---|---|---|
| `trk_partition` | 1310.40 x 1379.70 um, six 256 x 32 SRAMs in two rows | signals Metal1 to Metal5, grid Metal5 and TopMetal1 |
| `tiller_trk` | die 3881.28 x 3632.58 um, core 3161.28 x 2906.82 um | signals Metal1 to TopMetal1, grid TopMetal1 and TopMetal2 |

## Using the repository

The test command is:

    make test

It runs the reference model's self-tests and the four-state reset check.
The flow targets build each level from its RTL, stage by stage, under
`build/` (keep it a link to a cache folder):

    make partition-final      # synthesis to routed database, GDS and views
    make top-placed           # the top through placement
    make doc-images           # the pictures in doc/img

Each stage reruns only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges each
level against `signoff/NAME.toml` and the locked limits beside it:

    signoff run signoff/trk_partition.toml
    signoff run signoff/tiller_trk.toml

Only a result of SIGNOFF PASS is signed off. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step that each runs are described in `tools/README.rst`. `.ci/run` is what
continuous integration runs.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan
  and budgets.
- `doc/interface.rst`: pins, registers, channel behaviour, resets and the
  outcome of requests that meet, for verification.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the plan review's findings and what covers each.
- `runs/`: the table of runs and their records.

## Open items

- `N_CHANNELS` stays at 6. Five channels would come nearer the planned
  27,000 cells but would give 20 channels, below the 24 of the specification.
- The first mutants run of the top caught 17 of 30 and 6 of 20 (run M1),
  below the bars, because the bench compares only some channels in full.
- The sign-off command's gatesim, coverage, power, IR drop, crossings,
  structure and equivalence checks have not run at either level; the current-density and flat-timing scripts are not
  written yet.
- The top's clock tree balance against the partitions (0.2 ns), its scan
  chains through its own flops, seal ring and fill are in progress.
- Fill must stay out of the 400 x 400 um monitor keep-out; the check of the
  final GDS is planned with the fill step.
