# Tiller-TRK

Tiller-TRK is a 24-channel GNSS correlator chip in IHP SG13G2 at 152 MHz. It
captures one band from four antenna elements at 152 MS/s, mixes it to complex
baseband, forms four beams and tracks 24 signals with five complex correlators
each. The chip is four hardened copies of the six-channel partition
`trk_partition` around the top `tiller_trk`, which holds the pad ring, the
front end, the beamformer and the SPI slave.

![Tiller-TRK top after routing](doc/img/tiller_trk.png)

The design is **not signed off**. Both levels are routed with fill and
streamed to GDS. The partition passes every check of the sign-off command
but its mutants bars; its first whole run on the filled layout (P4) and the
top's first whole run (T3) were still running when these figures were
written. `signoff/pending` lists every open item.

## RTL freeze

The RTL is frozen at commit f3e555e, the last change under `rtl/`. The
first full pass at both levels (P3, T2, and the checks below) called for no
RTL change. From here on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 6.578 ns (152 MHz) | 6.578 ns at both levels | P3, T2 |
| Partition setup WNS, func, slow | at least 0 | +0.493 ns | P3, 0c32c21 |
| Partition hold WNS, func, fast | at least 0 | +0.059 ns | P3, 0c32c21 |
| Partition shift setup / hold | at least 0 | +19.186 / +0.059 ns | P3, 0c32c21 |
| Top setup WNS, func, slow | at least 0 | +1.344 ns | T3, 1f4b4a0 |
| Top hold WNS, func, fast | at least 0 | +0.137 ns | T3, 1f4b4a0 |
| Top shift setup / hold | at least 0 | +4.721 / +0.112 ns | T3, 1f4b4a0 |
| Flat setup / hold, func (slow / fast) | at least 0 | +0.551 / +0.099 ns | `make flat-timing`, 96a6719 |
| Flat setup / hold, shift (slow / fast) | at least 0 | +2.853 / +0.099 ns | `make flat-timing`, 96a6719 |
| Port registers across the boundary (R11) | within 0.2 ns | 0.115 ns (flat, slow) | `make flat-timing`, 96a6719 |
| Partition utilization, routed | 63% | 62.0% | P3 |
| Plain channel between partitions | at most 50 um | 41.6 um | T1, c2b0c32 |
| Partition cells | 27,000 planned, 54,000 allowed | 35,214 (33,433 without buffers) | P3 |
| Top cells of its own | 26,000 planned | 13,574 synthesized, 16,353 routed | T1, T2 |
| Partition outline | 1310 x 1064 um planned | 1310.40 x 1379.70 um | P3 |
| Die | 3980 x 3090 um planned | 3881.28 x 3632.58 um, core 3161.28 x 2906.82 um | T2 |
| DRC and LVS, partition | clean | clean without fill (P3); filled layout in P4 | P3, 0c32c21 |
| LVS, top | clean | clean on the T2 layout | T2 |
| Power, workload, typical | planned 200 mW | partition 64.28 mW, chip 287.3 mW | power runs W1, d4c41f6, 11da143 |
| Static IR drop, partition | 0.4% | VDD 0.100%, VSS 0.140% | W1, d4c41f6 |
| Static IR drop, top | 1.2% | VDD 0.84%, VSS 1.00% (partitions as fixed macro power) | T3, 1f4b4a0 |
| Current density, worst item | under 100% of 70% of the LEF limit | partition 24.2% (W1), top 62.4% (T3) | W1, T3 |
| Epoch strobe to dump registers | 4 stages, all channels | 24 of 24 channels in the routed netlists | `make epoch-top`, a90e8c0 |
| Scan shift, top | every chain | 3 chains of 10,937 flops, spi_cs_n high | `make scan-shift-top`, 62868eb |
| Equivalence with the RTL | proved | partition and top final netlists | `make partition-equiv`, `make top-equiv` |
| Throughput | 24 samples per core cycle | 24.000 in the workload run | bench `test=workload` |
| Coverage, lines and branches | 90% | 100% / 100% at the partition (P3); top passes (T3) | P3, T3 |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 26 / 18, partition 24 / 14 | bench of 1f4b4a0 |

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
    make top                  # the chip top to GDS with seal ring and fill
    make signoff              # both levels rebuilt, the whole sign-off runs and every own check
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

- The partition's mutants reach 24 of 30 against 26. The survivors are
  listed in `signoff/pending`.
- The whole runs P4 (partition, filled layout) and T3 (top) had not
  finished DRC, LVS, gate-level simulation, power and drop when these
  figures were written, so those checks stand open for the present layout.
- `N_CHANNELS` stays at 6. Five channels would come nearer the planned
  27,000 cells but would give 20 channels, below the 24 of the specification.
- Metal fill is not in the extracted parasitics, since extraction reads the
  DEF and the fill is added to the GDS.
- Each partition's power enters the top as a
  fixed figure (`[power] macro_mw`, 64.28 mW) from the partition's own run.
- The project's own checks (flat timing, current density, epoch stages,
  scan shift, fill keep-out, floorplan) run under `make signoff`; each has a
  deliberate fault target that must fail (`make checks-faults` and the
  `*-fault` targets).
