# Tiller-TRK

Tiller-TRK is a 24-channel GNSS correlator chip in IHP SG13G2 at 152 MHz. It
captures one band from four antenna elements at 152 MS/s, mixes it to complex
baseband, forms four beams and tracks 24 signals with five complex correlators
each. The chip is four hardened copies of the six-channel partition
`trk_partition` around the top `tiller_trk`, which holds the pad ring, the
front end, the beamformer and the SPI slave.

![Tiller-TRK top after routing](doc/img/tiller_trk.png)

This is release 1.0, commit a656013. `make release` (every step of
`make signoff`, with the sign-off command's release bars) ran from a clean
clone of that commit with an empty build folder (runs P9 and T8): SIGNOFF
PASS at both levels under the release bars, with the die-area goals and the
locked limits compared, and every own check and deliberate fault passed.
The partition is laid out at 63.83% routed utilization in 1310.40 x 1349.46
um, and the die is 3881.28 x 3572.10 um. `signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit f3e555e, the last change under `rtl/`. The
first full pass at both levels (P3, T2, and the checks below) called for no
RTL change. From here on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 6.578 ns (152 MHz) | 6.578 ns at both levels | P3, T2 |
| Partition setup WNS, func, slow | at least 0 | +0.674 ns (P5: +0.493) | P7 |
| Partition hold WNS, func, fast | at least 0 | +0.053 ns (P5: +0.059) | P7 |
| Partition shift setup / hold | at least 0 | +20.764 / +0.053 ns | P7 |
| Top setup WNS, func, slow | at least 0 | +1.010 ns (T4: +1.344) | T6 |
| Top hold WNS, func, fast | at least 0 | +0.132 ns (T4: +0.137) | T6 |
| Top shift setup / hold | at least 0 | +4.290 / +0.132 ns | T6 |
| Flat setup / hold, func (slow / fast) | at least 0 | +0.688 / +0.097 ns | `make flat-timing`, P7 and T6 layouts |
| Flat setup / hold, shift (slow / fast) | at least 0 | +2.657 / +0.097 ns | `make flat-timing`, P7 and T6 layouts |
| Port registers across the boundary (R11) | within 0.2 ns | 0.112 ns (flat, slow) | `make flat-timing`, P7 and T6 layouts |
| Partition utilization, routed | 63% (band 63.0 to 64.0%) | 63.83% | P7, `make partition-check-floorplan` |
| Plain channel between partitions | at most 50 um | 41.6 um | T6, `make top-check-floorplan` |
| Partition cells | 27,000 planned, 54,000 allowed | 35,214 synthesized | P7 |
| Top cells of its own | 26,000 planned | 13,552 synthesized | T6 |
| Partition outline, die area goal | at most 1,778,300 um2 | 1310.40 x 1349.46 um (1,768,332 um2) | P7 |
| Die, die area goal | at most 13,925,000 um2 | 3881.28 x 3572.10 um (13,864,221 um2), core 3161.28 x 2846.34 um | T6 |
| DRC and LVS, partition | clean | clean on the filled layout | P7 |
| DRC and LVS, top | clean | clean, with fill and seal ring | T6 |
| Power, workload, typical | planned 200 mW | partition 65.95 mW, chip 293.90 mW, over 13 epochs of full tracking | P7, T6 |
| Static IR drop, partition | 0.4% | VDD 0.088%, VSS 0.084% | P7 |
| Static IR drop, top | 1.2% | VDD 1.180%, VSS 0.767% | T6 |
| Static IR drop, chip, at 1.25 times | 2% | VDD 1.58%, VSS 1.06% | P7 and T6 |
| Current density at 1.25 times, worst item | under 100% of 70% of the LEF limit | partition 27.5%, top 49.0% | `make current-density-*` on P7, T6 |
| Epoch strobe to dump registers | 4 stages, all channels | 24 of 24 channels in the routed netlists | `make epoch-top`, P7 and T6 |
| Scan shift, top | every chain, no reset active or free | chains of 10,937, 10,936 and 10,938 flops, spi_cs_n high | `make scan-shift-top`, P7 and T6 |
| Equivalence with the RTL | proved | partition and top final netlists | `make partition-equiv`, `make top-equiv`, P7 and T6 |
| Memory BIST on the final netlists | passes, fault fails | passes on the top's and the partition's final netlists together (783 checks) | `make chip-bist`, P7 and T6 |
| Throughput | 24 samples per core cycle | 24.000 in the workload run | bench `test=workload` |
| Coverage, lines and branches | 90% | partition 100% / 100%, top 100% / 99.75% | P7, T6 |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 28 / 18, partition 29 / 16 | P7, T6 |

Figures come from the runs in `runs/`, whose records give the reports'
lines behind them. The release runs P9 and T8 rebuilt P7 and T6 to the same
bytes and repeat their figures.

## Layout

| Level | Outline | Routed layers |
|---|---|---|
| `trk_partition` | 1310.40 x 1349.46 um, six 256 x 32 SRAMs in two rows | signals Metal1 to Metal5, grid Metal5 and TopMetal1 |
| `tiller_trk` | die 3881.28 x 3572.10 um, core 3161.28 x 2846.34 um | signals Metal1 to TopMetal1, grid TopMetal1 and TopMetal2 |

## Using the repository

The test command is:

    make test

It runs the reference model's self-tests and the four-state reset check.
The flow targets build each level from its RTL, stage by stage, under
`build/` (keep it a link to a cache folder):

    make partition-final      # synthesis to routed database, GDS and views
    make top                  # the chip top to GDS with seal ring and fill
    make signoff              # both levels rebuilt, the whole sign-off runs and every own check
    make release              # the same with the sign-off command's release bars
    make handoff              # the hand-off views of the last make signoff build
    make power-reports        # drop and current density at 1.25 times the workload's power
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
- `doc/integration.rst`: the user guide for chip integration.
- `doc/handoff.rst`: the hand-off views, how each is built and read, and the
  power reports.
- `doc/design_review.rst`: the plan review's findings and what covers each.
- `runs/`: the table of runs and their records.

## Open items

- The top's VDD drop is 1.180% against its 1.2% (T6). On the present core
  height the north margin beside the partitions holds no VDD chip strap, so
  the grid removes the VDD TopMetal1 straps that end there, and the vertical
  arm is fed less directly from the north VDD pads. The record of P7 and T6
  gives the cause and two fixes that were not tried.
- The hand-off's netlists with supply ports have not been through LVS, and
  the chip's timing views give IOVDD the core voltage of each corner. The IO
  supply nets are not analysed for drop or current density.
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
- Metal fill is not in the extracted parasitics, since extraction reads the
  DEF and the fill is added to the GDS.
- The partition is not held to the density rules alone, since it has no
  TopMetal2. The top's DRC checks density over the whole die.
- The project's own checks (flat timing, current density, epoch stages,
  scan shift, fill keep-out, floorplan) run under `make signoff`; each has a
  deliberate fault target that must fail (the `*-fault` targets).
