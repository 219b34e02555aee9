# Tiller-TRK

Tiller-TRK is a 24-channel GNSS correlator chip in IHP SG13G2 at 152 MHz. It
captures one band from four antenna elements at 152 MS/s, mixes it to complex
baseband, forms four beams and tracks 24 signals with five complex correlators
each. The chip is four hardened copies of the six-channel partition
`trk_partition` around the top `tiller_trk`, which holds the pad ring, the
front end, the beamformer and the SPI slave.

![Tiller-TRK top after routing](doc/img/tiller_trk.png)

This is release 2.2 with two mends on its ECO level. Release 2.2 adds
`DUMP_STATUS` (channel register 0x2E) with the `WRAP` flag, which tells the
host that an integrator wrapped in the integration that a dump closes, and
the chip revision 0x02 in the low byte of `ID`. The change is a functional
ECO on the signed-off databases of release 2.1 (runs P12 and T11), whose
RTL, bench, constraints and scripts stay as they are: the RTL, bench and
constraint changes are patches in `eco/` that make applies to copies
(`make wrap-sources`), and the ECO stages edit the 2.1 final databases
(`flow/<level>/wrap_eco.tcl`). Each ECO level has its own sign-off
configuration, `signoff/trk_partition_wrap.toml` and
`signoff/tiller_trk_wrap.toml`, with the same locked limits and a [frozen]
table. The design review's release 2.2 section gives the cases that shaped
it.

![Partition of the ECO level, the ECO's cells in red](doc/img/trk_partition_eco.png)

- Each correlator holds a sticky wrap flag and a dump flag, and the sum's
  sign bit only selects between values made early from the integrator's
  bits 23 and 22. The top takes two cells for the revision.
- A write to an armed channel no longer restarts its code fetch, so a
  channel armed ten cycles before an epoch starts at it, whatever write the
  interface allows comes in between (`eco/armed_rtl.patch`, one NOR a
  channel). In release 2.2 a write of `CARRIER_FREQ`, `CODE_FREQ`,
  `CODE_ADDR` or `BEAM` 5 to 2 cycles before the epoch put off the start of
  a channel that reads its SRAM by a whole epoch.
- The functional constraints time the rise of `spi_cs_n` 1 ns after the
  last rising edge of `spi_sclk` (`eco/wrap_sdc.patch`).
- The partition takes 484 cells, no 2.1 cell moved, resized or removed,
  63.98% routed utilization. Functional setup at the slow corner with the
  metal fill counted is +0.160 ns in the partition, +0.270 ns at the top
  and +0.160 ns flat (`make wrap-fill-parasitics`, goal +0.15 ns).
- The bench adds two runs: `test=wrap`, with all 24 channels in four long
  integrations, and `test=armed`, with 112 writes to armed channels in each
  cycle from 12 before to 1 after the epoch's strobe at the partition.

Both levels of this commit pass their whole sign-off with the release bars:
the partition in run P14 (SIGNOFF PASS, 32 checks) and the top in run T13
(SIGNOFF PASS, 33 checks), with every own check (`runs/p14_t13_armed_eco.rst`).
`make release THREADS=4 SIGNOFF_JOBS=8 RUN_NAME=P14-T13` from a clean clone
of 28855e6, whose layout, RTL and constraints this commit keeps, passed all
54 steps and rebuilt both ECO DEFs byte for byte equal to those of P14 and
T13.

Release 2.2 itself, without the mends, is commit b40eb6e (runs P13 and T12,
`runs/p13_t12_wrap_eco.rst`). `make release THREADS=4 SIGNOFF_JOBS=8
RUN_NAME=P13-T12` from a clean clone of it passed every step.

Release 2.1 (commit 1a9fc02, runs P12 and T11), release 2.0 (commit
881b441, runs P11, T10 and T10b), release 1.1 (commit 0e5c8b9, runs P10, T9
and E5, with the grid ECO and its configuration
`signoff/tiller_trk_eco.toml`) and release 1.0 (commit a656013) stay
buildable from their commits. `make release` on this commit rebuilds 2.1
and holds its final DEFs to P12 and T11 by SHA-256 (`eco/start.sha256`)
before the ECO starts.

## RTL freeze

The RTL of releases 2.0 and 2.1 is frozen at commit 622198f. Release 2.1
changes no RTL, and release 2.2 and its mend change it only through
`eco/wrap_rtl.patch` and `eco/armed_rtl.patch`, which make applies to a
copy. Each change of 2.0 has its reason in a line of W2 or in a
failing check:

| Change | Commits | Reason |
|---|---|---|
| A clock gate for each channel configuration word, `CODE_ADDR`, both read address stages and the read data register | 7be81f8 | W2: `channel.u_regs 12.487 mW`, 1,884 of 1,884 registers held |
| The beam byte selected as the bus is registered | 7be81f8 | W2: `channel.u_beam 2.556 mW`, 32 registers a channel for 8 used bits |
| The partition decode's forwarded request behind a gate | 7be81f8 | W2: `u_regs 0.860 mW`, 129 of 129 held |
| A clock gate for each top register word, the read data, the register master's command, top-register and response banks, and the beamformer's shift stages | c91f501 | W2: `u_top_regs 2.201 mW`, `u_reg_master 2.794 mW`, beamformer 241 held |
| Every new gate opens while its reset is low | c91f501, 3b3afb8 | sign-off's gate-level runs start from random values (design review G2) |
| The port registers of the partition boundary stay on the free clock | bdfeb38, 622198f | the flat timing check, port register skew over 0.2 ns (R11) |

Equivalence is proved against the new RTL at both levels (`make
partition-equiv`, `make top-equiv`). The changes were read against the
specification case by case, with a run for each, in the design review's
release 2.0 section (G1 to G9).

## Targets and results

The ECO level against the targets that it moves: release 2.2 (P13, T12,
and its release run) and this commit with the mends (P14, T13 and their
release run, whole sign-off runs with the release bars, and the project's checks on the ECO
layouts in `build/trk_partition_wrap` and `build/tiller_trk_wrap`). The
table after it gives release 2.1 (P12, T11), whose other figures the ECO
level keeps.

| Target | Specification or goal | 2.1 | 2.2 | This commit | Run |
|---|---|---|---|---|---|
| Partition setup / hold WNS, func | setup at least +0.15 ns, hold at least 0 | +0.754 / +0.054 ns | +0.411 / +0.054 ns | +0.411 / +0.054 ns | P14 |
| Partition shift setup / hold | at least 0 | +19.378 / +0.054 ns | +19.330 / +0.054 ns | +19.330 / +0.054 ns | P14 |
| Top setup / hold WNS, func | setup at least +0.15 ns, hold at least 0 | +0.361 / +0.115 ns | +0.356 / +0.115 ns | +0.356 / +0.115 ns | T13 |
| Top shift setup / hold | at least 0 | +2.605 / +0.115 ns | +2.605 / +0.115 ns | +2.605 / +0.115 ns | T13 |
| `spi_cs_n` early slack, fast, from its rise 1 ns after the last rising edge | at least 0 | not timed (+20.177 ns from the falling edge) | not timed | +1.177 ns | T13 (pad table in the integration notes) |
| Armed channel written in each cycle from t-12 to t+1, both SRAM modes | starts at that epoch | starts an epoch late at t-5 to t-2 | starts an epoch late at t-5 to t-2 | 112 of 112 start, dumps equal to the model's | P14, T13 bench and gatesim, `make wrap-armed-offsets`, `-gates` |
| Flat setup / hold, func (slow / fast) | setup at least +0.15 ns, hold at least 0 | +0.344 / +0.104 ns | +0.343 / +0.088 ns | +0.343 / +0.088 ns | `make wrap-flat-timing` |
| Setup with fill, func, slow: partition / top / flat | at least +0.15 ns each | +0.498 / +0.271 / +0.271 ns | +0.160 / +0.270 / +0.160 ns | +0.160 / +0.270 / +0.160 ns | `make wrap-fill-parasitics` |
| Hold with fill, fast: partition / top / flat | at least 0 | +0.063 / +0.117 / +0.104 ns | +0.063 / +0.117 / +0.074 ns | +0.063 / +0.117 / +0.074 ns | `make wrap-fill-parasitics` |
| Port registers across the boundary (R11) | within 0.2 ns | 0.164 ns | 0.163 ns | 0.163 ns | `make wrap-flat-timing` |
| Power, workload, typical, chip | within 2 mW of 2.1 | 210.5 mW | 211.9 mW (partition 46.53 mW) | 211.9 mW (partition 46.53 mW) | P14, T13 |
| Partition utilization, routed | 63.0 to 64.0% | 63.48% | 63.98% | 63.98% | P14 |
| ECO cells, partition / top | fewest cells, no 2.1 cell moved or removed | - | 478 added, 0 resized, removed or moved / 2 added | 484 added, 0 resized, removed or moved / 2 added | P14, T13 (frozen) |
| Static IR drop, partition / top | 0.4% / 1.2% | 0.069% / 0.555% | 0.074% / 0.559% | 0.074% / 0.559% | P14, T13 |
| Static IR drop, chip, at 1.25 times | goal 1.4% | 0.795% | 0.799% | 0.799% | T13 (goal `chip_drop_pct`) |
| Current density at 1.25 times, worst item | under 70% of the LEF limit | 22.5% / 54.3% | 22.7% / 54.7% | 22.7% / 54.7% | `make wrap-current-density-partition`, `-top` |
| Epoch strobe to dump registers | 4 stages, all channels | 24 of 24 | 24 of 24, 363 flops a dump gate | 24 of 24, 363 flops a dump gate | `make wrap-epoch-top` |
| Scan chains, partition / chip | every flop, shift passes | 2,495 to 2,496 / 10,760 to 10,762 | 2,507 to 2,521 / 10,810 to 10,865 | the same | `make wrap-scan-shift-partition`, `-top` |
| Equivalence with the patched RTL | proved | - | partition and top final netlists | partition and top final netlists | `make wrap-partition-equiv`, `-top-equiv`, P14 and T13 equiv and rtl |
| Memory BIST on the final netlists | passes, fault fails | passes | passes (783 checks) | passes (783 checks) | `make wrap-chip-bist` |
| DRC and LVS | clean | clean | clean at both levels | clean at both levels | P14, T13 |
| Coverage, lines and branches, partition / top | 90% | 100 / 100%, 100 / 99.76% | 100 / 100%, 100 / 99.76% | 100 / 100%, 100 / 99.76% | P14, T13 |
| Mutants, all / control, partition / top | 26 of 30 / 14 of 20 | 28 / 15, 29 / 18 | 28 / 15, 29 / 18 | 28 / 15, 28 / 18 | P14, T13 |

The 2.1 release:

| Target | Specification or goal | Measured | Run |
|---|---|---|---|
| Core clock | 6.578 ns (152 MHz) | 6.578 ns at both levels | P12, T11 |
| Power, workload, typical, chip | goal at most 250 mW, within 5 mW of 2.0's 209.2 mW | 210.5 mW: partition 46.18 mW (P11 46.09), top's own cells 25.78 mW (T10 24.85) | P12, T11 |
| Partition setup WNS, func, slow | goal at least +0.15 ns | +0.754 ns | P12 |
| Partition hold WNS, func, fast | at least 0 | +0.054 ns | P12 |
| Partition shift setup / hold | at least 0 | +19.378 / +0.054 ns | P12 |
| Top setup WNS, func, slow | goal at least +0.15 ns | +0.361 ns | T11 |
| Top hold WNS, func, fast | at least 0 | +0.115 ns | T11 |
| Top shift setup / hold | at least 0 | +2.605 / +0.115 ns | T11 |
| Flat setup / hold, func (slow / fast) | setup at least +0.15 ns, hold at least 0 | +0.344 / +0.104 ns | `make flat-timing`, P12 and T11 layouts |
| Flat setup / hold, shift (slow / fast) | at least 0 | +2.396 / +0.104 ns | `make flat-timing`, P12 and T11 layouts |
| Setup with fill, func, slow: partition / top / flat | goal at least +0.15 ns each | +0.498 / +0.271 / +0.271 ns | `make fill-parasitics`, P12 and T11 layouts |
| Setup with fill, shift, slow: partition / top / flat | at least 0 | +19.015 / +2.278 / +2.229 ns | `make fill-parasitics`, P12 and T11 layouts |
| Hold with fill, fast, both modes: partition / top / flat | at least 0 | +0.063 / +0.117 / +0.104 ns | `make fill-parasitics`, P12 and T11 layouts |
| Port registers across the boundary (R11) | within 0.2 ns | 0.164 ns (flat, slow) | `make flat-timing`, P12 and T11 layouts |
| Partition utilization, routed | 63% (band 63.0 to 64.0%) | 63.48% | P12, `make partition-check-floorplan` |
| Plain channel between partitions | at most 50 um | 41.6 um | T11, `make top-check-floorplan` |
| Partition cells | 27,000 planned, 54,000 allowed | 31,004 synthesized | P12 |
| Top cells of its own | 26,000 planned | 12,633 synthesized | T11 |
| Partition outline, die area goal | at most 1,778,300 um2 | 1310.40 x 1296.54 um (1,698,986 um2) | P12 |
| Die, die area goal | at most 13,925,000 um2 | 3881.28 x 3466.26 um (13,453,526 um2), core 3161.28 x 2740.50 um | T11 |
| DRC and LVS, partition | clean | clean on the filled layout | P12 |
| DRC and LVS, top | clean | clean, with fill and seal ring | T11 |
| Static IR drop, partition | 0.4% | VDD 0.069%, VSS 0.061% | P12 |
| Static IR drop, top | 1.2%, goal 0.9% | VDD 0.555%, VSS 0.543% | T11 |
| Static IR drop, chip, at 1.25 times | 2%, goal 1.4% | VDD 0.780%, VSS 0.755% | `make power-reports`, P12 and T11 |
| Current density at 1.25 times, worst item | under 100% of 70% of the LEF limit | partition 22.5% (VDD Metal1), top 54.3% (VDD Metal1 rail in the south margin) | `make current-density-partition`, `make current-density-top`, P12 and T11 |
| TopMetal1 straps without a TopMetal2 strap of their net | none | none of 213 on VDD and 214 on VSS | `make top-check-straps`, T11 |
| Epoch strobe to dump registers | 4 stages, all channels | 24 of 24 channels in the routed netlists | `make epoch-top`, P12 and T11 |
| Scan shift, top | every chain, no reset active or free | chains of 10,761, 10,762 and 10,760 flops, 3 lockup latches each, spi_cs_n high | `make scan-shift-top`, P12 and T11 |
| Equivalence with the RTL | proved | partition and top final netlists | `make partition-equiv`, `make top-equiv`, P12 and T11 |
| Memory BIST on the final netlists | passes, fault fails | passes on the top's and the partition's final netlists together (783 checks) | `make chip-bist`, P12 and T11 |
| Throughput | 24 samples per core cycle | 24.000 in the workload run | bench `test=workload`, P12 and T11 |
| Coverage, lines and branches | 90% | partition 100% / 100%, top 100% / 99.76% | P12, T11 |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 29 / 18, partition 28 / 15 | P12, T11 |
| ECO stage, partition | repairs with the routed fill counted, sizes nothing down | 12 cells resized, 42 added, 0 removed, 102 nets rerouted; setup +0.707 ns before, +0.498 ns with the routed fill, +0.707 ns after; 1 clock net rewired | P12 build, `reports/eco.rpt` |
| ECO stage, top | repairs with the routed fill counted, sizes nothing down | 29 cells resized, 198 added, 0 removed, 413 nets rerouted; setup +0.071 ns before, -0.008 ns with the routed fill, +0.344 ns after; 2 clock nets rewired | T11 build, `reports/eco.rpt` |

Every figure is taken from the sign-off report or the check log of the run
that its row names. The records in `runs/` give the reports' lines behind
the figures, and `runs/p12_t11_release.rst` the table against releases 2.0
and 1.1.
`doc/handoff.rst` gives the hand-off's own comparisons: the chip's timing
views against flat timing and what metal fill costs in the parasitics.

## Layout

| Level | Outline | Routed layers |
|---|---|---|
| `trk_partition` | 1310.40 x 1296.54 um, six 256 x 32 SRAMs in two rows | signals Metal1 to Metal5, grid Metal5 and TopMetal1 |
| `tiller_trk` | die 3881.28 x 3466.26 um, core 3161.28 x 2740.50 um | signals Metal1 to TopMetal1, grid TopMetal1 and TopMetal2, with margin straps of both nets and 28 um VDD arm straps |

![The grid at the top of the vertical arm](doc/img/grid_north.png)

## Using the repository

The test command is:

    make test

It runs the reference model's self-tests and the four-state reset check.
The flow targets build each level from its RTL, stage by stage, under
`build/` (keep it a link to a cache folder):

    make partition-final      # synthesis to routed database, ECO stage, GDS and views
    make top                  # the chip top to GDS with seal ring and fill
    make signoff              # both levels rebuilt, the whole sign-off runs and every own check
    make release RUN_NAME=P14-T13   # the same with the sign-off command's release bars, naming its runs
    make wrap-sources         # the 2.1 RTL, bench and cases copied to build/wrap and patched
    make wrap-partition wrap-top   # the ECO stages on the 2.1 databases, then GDS and views
    make wrap-signoff         # the sign-off command on both ECO levels, the partition first
    make wrap-NAME            # any 2.1 check NAME on the ECO layouts, netlists and runs
    make wrap-armed-offsets   # the cycle at which each write of the armed run meets the epoch (-gates: netlists)
    make handoff              # the hand-off views of the last make signoff build
    make power-reports        # drop and current density at 1.25 times the workload's power
    make power-split          # power by unit, group and register class from both sign-off runs
    make fill-parasitics      # timing with the metal fill counted, at each level and flat
    make clock-hold-trial     # trial C1: the ECO stages with the moved clock wires put back
    make doc-images           # the pictures in doc/img

Each stage reruns only when the content of its inputs changes. The ECO
stage of each level writes `build/<level>/reports/eco.rpt`. The own checks
read the layouts as they stand and never rebuild them: after a new layout,
write its netlists again (`make build/trk_partition/final.v
build/tiller_trk/final.v`) before `make flat-timing` or `make
fill-parasitics`.

The project needs the installed sign-off command `signoff`, which judges each
level against `signoff/NAME.toml` and the locked limits beside it:

    signoff run signoff/trk_partition_wrap.toml
    signoff run signoff/tiller_trk_wrap.toml

(`signoff/trk_partition.toml` and `signoff/tiller_trk.toml` judge the 2.1
levels that the ECO starts from.)

Only a result of SIGNOFF PASS is signed off. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step that each runs are described in `tools/README.rst`. `.ci/run` is what
continuous integration runs: the lock, bench, coverage and mutants of the
two wrap configurations; the 2.1 levels through GDS with their early and
floorplan checks; both ECO stages through routing and GDS, with their
sign-off flow checks and the frozen comparison, equivalence, and the own
checks and faults on the ECO layouts. Drop, DRC, LVS, current density, the
fill parasitics check, chip BIST, the four-state check on the netlists, the
hand-off and the power split run only under `make signoff`, because they
would take CI past its half hour.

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

- The functional setup of the partition at sign-off falls from +0.754 ns
  (P12) to +0.411 ns (P13, P14), on the wrap flags of release 2.2, whose
  input is the sum's sign bit, one of the latest signals of the cycle. The
  fill takes 0.19 ns of it, leaving +0.160 ns with fill against the goal of
  +0.15 ns.
- The five correlators of a channel that receives a coherent input wrap in
  the same slot, so the bench cannot see a fault in one correlator's flag
  alone, or in one input of the OR of the five dump flags.
- The testbench's runs take 165 s at the partition (P14) against the 40 s
  that the design files give (the armed run about 18 s, the wrap run 30 s);
  2.1's already took 98 s. The gate-level runs of the partition took 58
  minutes of P14.
- The wrap flags take their clock from 36 new leaves (the smallest inverter
  and a buffer on a branch of the 2.1 tree), since every leaf of the dump
  clock carried the fanout limit of eight. The router moved the wires of 50
  other clock nets of the partition in the ECO stage (53 in P13).
- The armed run aims each write from the epoch pin with a table of
  latencies measured on the RTL, because the bench sees only the pins. The
  bench cannot tell where a write landed; `make wrap-armed-offsets` and
  its `-gates` form check it with a monitor beside the bench, on the RTL
  and the final netlists. The run writes `CARRIER_FREQ` and `CODE_FREQ`
  again with the values they hold, so it checks the start and not the slot
  in which a new word takes effect.
- The mends keep the revision byte at 0x02, so the host cannot tell a chip
  with them from one of release 2.2.
- In simulation from random start values, a channel whose `CHANNEL_RESET`
  bit starts at 1 gets no falling edge on its reset, so its flops on a
  closed gated clock keep their start values until the channel runs (the
  reset is level-sensitive in silicon). The wrap run pulses `CHANNEL_RESET`
  of its channels before it reads their dumps; the 2.1 runs read no such
  channel.
- The IO supply nets are not analysed for drop or current density, because
  they feed no logic cell and the kit gives no current rating for its supply
  pads.
- The chip drop goal of the top's configuration adds the partition's worse
  rail as a number (0.081%, from the whole partition run of trial X6 on the
  layout before the last two RTL changes), since a run of the top cannot
  read the partition's report. `make power-reports` adds the two levels
  rail by rail from both runs of the release.
- The router still moves the wire of one clock net at the partition and two
  at the top in the ECO stage, each by one jog of 0.96 um, though the clock
  nets go to it as first nets (15 and 28 in 2.0). Trial C1 put the three
  wires back and found each shorted on Metal2 to a net that the stage
  routes again (`runs/y1_y2_fill_timing.rst`).
- The ECO stage counts the fill of the routed layout, drawn before its
  repairs, so the fill beside the nets that it routes again differs from
  the finished layout's. `make fill-parasitics` judges the finished layouts
  with their own fill.
- The top's clock tree draws 0.95 mW more than in 2.0 (5.93 against
  4.98 mW), so the chip draws 1.3 mW more. The tree is built anew on the
  new placement and came out with larger buffers (329 `sg13g2_buf_8` and
  102 `sg13g2_buf_16`, against 62 and 44). The ECO stage changes no clock
  cell.
- The SRAM word register of each channel (`mem_dout_q`, 1.1 mW a partition
  in W2) stays on the free clock, since the memory BIST compares it and a
  gate would need the BIST's access strobe too.
- A `BEAM` written while a channel is stopped reaches its beam register one
  edge after the datapath clock restarts (design review G1). No used value
  changes, since a start comes later.
- Mutants that no test from the specification reaches survive: in the partition, the register read stage's write enable, `SEC_CONFIG`'s base without its reset (the word's gate opens in reset and loads the write data, which is 0 then), start readiness inside the ten-cycle arming window, the BIST wait count (moves DONE by one cycle), the BIST second operation (same contents and timing on fault-free SRAMs), a secondary code fetched from SRAM while held in its register, and `code_run` inverted in the datapath clock gate's enable, whose effect the bench does not observe; at the top, the guard that blocks SRAM access while `BIST_EN` changes (BIST starts only with every channel in reset), `CODE_ADDR` without its reset (as `SEC_CONFIG` above), the reset of a fetch flag (it only delays the first fetch) and, from the armed mend (T13), the write stuck at 1 in the fetch clear's flag (`write && !enable`): the flag then follows `ENABLE` = 0, but it acts only while the datapath clock runs, which with `ENABLE` at 0 is the one cycle after a stop, and the queue that it clears there is cleared again by the write that arms the channel, so no pin shows it. The bench is locked, so no test was added for them.
- The specification fixes neither the sample edge that releases
  `FE_RESET` nor the capture latency, so the FIFO drain test checks a range
  of sample counts rather than an exact one.
- One branch of the SPI slave is not reached by the bench (99.76% of branches at the top).
- `N_CHANNELS` stays at 6. Five channels would come nearer the planned
  27,000 cells but would give 20 channels, below the 24 of the specification.
- The signed-off parasitics leave out the metal fill, since extraction reads
  the DEF and the fill is added to the GDS. `make fill-parasitics` counts
  the fill as grounded metal at sign-off's scaling, an upper bound, and
  holds functional setup with it to +0.15 ns. Fill costs up to 0.208 ns of
  functional setup in the partition and 0.366 ns of shift setup there.
- The partition is not held to the density rules alone, since it has no
  TopMetal2. The top's DRC checks density over the whole die.
- The hand-off of release 2.0 names its run `build` in both manifests. Since
  2.1, `make release` needs `RUN_NAME`, and the manifests name it.
- CI (`.ci/run`) on a clean clone of c9ca220 with an empty HOME passed all
  30 steps in 28 min 29 s, with about 90 s to spare against its half hour.
  The mutants lane sets the time (1,703 s), and a mutant's proof, which has
  about a minute, can end as a survivor on a loaded machine and as
  equivalent on a quiet one (`runs/p14_t13_armed_eco.rst`).
- A few small pass-and-fail counters repeat across the project's check
  scripts, which run on their own and share no module.
- The project's own checks (flat timing, current density, strap joints,
  epoch stages, scan shift, fill and drawn metal in the keep-out,
  floorplan, chip BIST, equivalence, fill parasitics, pad arcs, supply-port
  netlists) run under `make signoff` on the signed-off layouts; each has a
  deliberate fault target that must fail (the `*-fault` targets).
