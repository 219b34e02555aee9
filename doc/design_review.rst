Tiller-TRK design review
========================

The plan of Tiller-TRK was reviewed before design work against the requirements
alone, by working concrete cases through it and recomputing its budgets. Each
finding below was shown with a failing case and has been fixed in the plan, and
the Tiller-TRK specification and interface describe the fixed design. R1 to R11
come from the plan review and S1 to S3 from a second review of the plan. A row
is closed when the run named in its last column passes.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the end of a write frame the request toggle flips on the last edge,
       and the host raises ``spi_cs_n`` about 20 ns later, before the core has
       sampled the fields. A chip select that reset the whole SPI domain
       cleared the fields and returned the toggle, which the core took as a
       second request (a write of 0 to address 0).
     - high
     - ``spi_cs_n`` resets only the bit counter, shift register and command
       decode. The request toggle, a holding register loaded at the request
       point and the acknowledge synchronizer are reset by ``rst_n`` alone.
     - ``test=spi``: back-to-back writes and reads with ``spi_cs_n`` raised at
       the earliest legal time, each read back, and a frame cut short after
       its address
   * - R2
     - With six channels, ``reg_addr[8:6]`` = 6 selects nothing, so the
       request was never acknowledged. The master waited forever, later SPI
       requests were lost and only ``rst_n`` recovered. A channel in soft
       reset hung the bus the same way.
     - high
     - The common decode acknowledges each request after a fixed number of
       cycles. A missing channel, a channel in soft reset or an SRAM in BIST
       returns zero data and sets a sticky error bit. The soft-reset bits are
       common registers, and the SPI read frame carries a valid bit.
     - ``test=errors``: accesses to an absent channel, a channel in soft reset
       and an SRAM during BIST, each followed by a normal access that must
       succeed
   * - R3
     - An outline of 1310 x 946 um holds the synthesized cells and the SRAMs
       at 63%, but scan, the clock tree and repair add 15 to 20% to the cells,
       so the routed block ends at 69 to 71%.
     - high
     - The outline is planned at 1310 x 1064 um from 1.2 times the synthesized
       area and is set again from the placed and repaired area of the trial.
     - the floorplan check of the routed partition
       (``make partition-check-floorplan``) and the run table: 63.83% in run P7
   * - R4
     - 0.466 mm² of top cells, 0.54 to 0.56 mm² after repair, filled 150 um
       arms of 0.708 mm² to 76 to 79%, while only about 0.29 mm² of the arms
       held logic and 150 um stretches held none.
     - medium-high
     - The arms are about 200 um wide, set from the trial. The beamformer
       moves to the middle of the west column, each arm holds logic along its
       length, and a stretch with no logic is at most 50 um wide.
     - the floorplan check of the placed top (``make top-check-floorplan``),
       for channel widths and region utilization, passing on T4; the widest
       channel without logic is 41.6 um (T1)
   * - R5
     - ``rst_n`` rises while ``spi_sclk`` idles low. A release synchronizer on
       ``clk_spi`` needed the first two rising edges of the first frame, so
       command bits 7 and 6 were lost and the frame decoded shifted.
     - medium
     - The frame logic is held in reset by ``rst_n`` low or ``spi_cs_n`` high
       and released directly by the falling edge of ``spi_cs_n``, timed as
       recovery to the first rising edge of ``spi_sclk``. The host keeps
       ``spi_cs_n`` high while ``rst_n`` rises.
     - ``test=resets``: an SPI access as the first frame after ``rst_n``, and
       after each reset at its minimum length
   * - R6
     - A BIST start while a channel tracks E1-B raised ``A_BIST_EN`` while a
       code fetch held ``A_MEN`` high, which the datasheet forbids. The March
       test then overwrote the code, and a code load during BIST was lost
       without notice. A separate ``A_BIST_CLK`` net would also time
       ``A_DOUT`` from a pin that has no arc to it.
     - medium
     - BIST starts only while every channel of the partition is in soft reset
       and reports a refused start otherwise. The wrapper holds ``A_MEN`` and
       ``A_BIST_MEN`` low a cycle either side of each ``A_BIST_EN`` change and
       ties ``A_BIST_CLK`` to ``A_CLK``. The controller compares from the DOUT
       register a cycle later, and the host reloads the codes after BIST.
     - ``test=bist``: BIST passing, refused while a channel tracks, and
       catching a planted SRAM fault (a fault entry of the sign-off
       configuration), and BIST passing in gate-level simulation of the final
       netlist
   * - R7
     - Reading the ten dumps and the count of one channel takes 11 frames,
       about 28 us. A read that straddles an epoch returned ``P_I`` of one
       epoch with ``P_Q`` of the next, and the equal sample counts could not
       show it.
     - medium
     - Bits 31:24 of every dump word hold an 8-bit epoch number.
     - ``test=tear``: a read of one channel across an epoch, in which the epoch
       numbers show the tear
   * - R8
     - GPS L5 reloads XA after chip 8,189 while XB runs to 10,229, so one
       length for both registers got 2,040 of the 10,230 chips wrong. The
       100-chip secondary codes of E5a-Q and E5b-Q did not fit a 32-bit
       register.
     - medium
     - Each LFSR has a separate reload count. In LFSR mode the secondary code
       can come from the otherwise idle SRAM.
     - ``test=codes``: GPS C/A, GPS L5, Galileo E5a with its secondary code,
       and E1-B and E1-C from memory with BOC(1,1), against the reference model
   * - R9
     - The technology LEF makes Metal1, Metal3, Metal5 and TopMetal2
       horizontal and Metal2, Metal4 and TopMetal1 vertical. Metal5 straps
       over the logic ran parallel to the rails and fed none of them, and
       Metal4 pins could not sit on the east edge of the partition.
     - medium
     - The rails are fed by stacked vias from TopMetal1 straps, Metal5 straps
       sit only over the SRAMs, and pins are on Metal3 with Metal5 as a second
       layer.
     - the layer checks of the floorplan check, and the grid and IR checks of
       the sign-off runs P5 and T4 (partition drop VDD 0.1005%, VSS 0.140%)
   * - R10
     - ``A_ADDR`` needs 0.89 ns of hold at slow, and a register beside the SRAM
       gives 0.37 ns clock to Q, so about 264 pins failed by 0.57 ns at slow
       and 0.25 ns at fast.
     - medium
     - The SRAM clock pins are clocked about 0.6 ns ahead of their registers
       by a separate branch of the clock tree, which also helps the read path.
       Delay cells cover what remains.
     - hold slack on the SRAM pins at slow and fast in the timing of the
       routed partition, recorded in the run table
   * - R11
     - With 30% of the period (1.97 ns) left for skew at the partition
       boundary, a partition tree 0.8 ns late failed hold by about 0.3 ns on
       about 83 inbound ports of each partition, whose shortest path is one
       clock to Q and about 20 um of wire.
     - medium
     - Each side of the boundary takes at most 40% of the period, the trees
       are balanced to within 0.2 ns at the port registers, and the shortest
       boundary path covers that skew, the hold time and 50 ps.
     - flat timing (``make flat-timing``) at slow and fast across the
       boundary on the layouts of P5 and T4: port-register skew 0.112 ns, flat
       hold +0.099 ns at fast
   * - S1
     - The mixer negates the sample in two of its four phases, and the
       negation of -4 is +4, which a 3-bit output cannot hold.
     - medium
     - Samples are two's complement, and the mixer output is a signed 4-bit
       value.
     - ``test=frontend``: its unit-weight setting puts -4 on each antenna in a
       different position of a period-4 pattern, so every mixer phase meets
       one; it passes in P5 and T4, and fails on a mixer that negates in three
       bits (run V1)
   * - S2
     - Nothing kept the fill of the final GDS out of the monitor keep-out, so
       the fill script of the PDK would fill it like any empty area.
     - medium
     - No-fill shapes are drawn over the keep-out on every filled layer before
       fill, and the final GDS is checked for fill there.
     - the fill check of the final GDS (``make top-check-fill``): no fill in
       the keep-out on nine layers in T4, and 61,526 shapes found in a GDS
       filled without the no-fill shapes (``make top-check-fill-fault``, run
       V1); T4's density deck passes with the keep-out empty
   * - S3
     - Internally generated resets (synchronizer outputs, soft-reset bits and
       the ``spi_cs_n`` frame reset) stay active during shift, so a pattern
       passing through their flops can clear the chains.
     - high
     - In test mode every asynchronous reset comes straight from ``rst_n``.
     - the scan shift check (``make scan-shift-top`` with ``spi_cs_n`` high,
       ``make scan-shift-partition``): every chain flop's clear and preset
       must be held inactive by the test settings, and a pattern passes
       through every chain; it fails when the bypass of a soft reset or of
       the frame reset is removed (``make scan-reset-fault``, run V1)

Release 2.0 clock gates
-----------------------

Release 2.0 puts the rarely loaded register banks of the channel, the
partition decode, the register bus master, the top registers and the
beamformer's shift stages behind latch clock gates, and selects the beam byte
before the channel's beam register. These changes were reviewed against the
Tiller-TRK interface and specification by working each case below through the
RTL cycle by cycle. The RTL of release 1.1 and of release 2.0 was then run side
by side in simulation, and every register that 1.1 loads in each cycle was
compared at every point where its value is used. The partition run drives a
request into the decode in 45% of all cycles (back-to-back writes included),
with random soft resets, BIST starts, epoch strobes and chip resets at random
points of the cycle. The top run sends random requests through the register bus
master to the top registers, the partitions and ``BIST_START``, with random
``FE_RESET`` pulses under the beamformer. The locked testbench passes on the
2.0 RTL in every run (workload, codes, secondary, fetch, spi, errors, resets,
frontend, bist and testmode). The two chips were also run side by side under
the locked testbench in the same ten runs. Every channel's configuration, beam
stages, phases and dumps, the partition ports, the top registers, the beam bus
and the pins were compared in every cycle outside test mode (about 1.85
million cycles in all), and no difference was found. G1 and G2 are
differences from 1.1 that were found. The other rows are hazards that were
checked and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - ID
     - Failing case or question
     - Severity
     - Resolution
     - Covered by
   * - G1
     - The beam register is clocked by the channel's datapath gate, which is
       off while the channel is stopped. If ``BEAM`` is written while the
       channel is stopped and ``ENABLE`` is set later, the 2.0 beam register
       still holds the byte of the old ``BEAM`` for one edge. 1.1 instead
       applied the new ``BEAM`` to the whole word that it held. The sample
       and wipe registers then differ from 1.1 for the first two cycles after
       ``ENABLE``, and both releases hold a sample from before the stop at
       that point.
     - none at the use points
     - No change. A start needs ``ENABLE`` for one clocked cycle before the
       epoch, and the correlators add a wipe only while ``code_run`` is set,
       which is one cycle after the start. By then the beam register has
       been clocked with the new select. For a running channel, ``BEAM``
       applies from the next slot in both releases, as the interface
       specifies. The comment in the beam unit now says that its reading
       holds while the datapath clock runs.
     - A directed partition run writes ``BEAM`` while stopped and then
       ``ENABLE`` from 2 cycles after to 12 cycles before the strobe. The
       tightest start comes 2 cycles after ``ENABLE``. The only difference
       there is one wipe in the start cycle with ``code_run`` = 0, and the
       dumps, phases and sample counts are equal. In four random partition
       runs of 500,000 cycles each (about 1,900 ``CONTROL`` writes each), no
       difference reaches a running channel. The beam stages of stopped
       channels differed in 15 to 1,869 cycles per run.
   * - G2
     - The partition's new gates do not open while their reset is low, and
       the top's do. A simulator with two states and random start values sees
       no falling edge on ``chan_rst_n`` if a channel's soft-reset flop
       starts at its reset value, or if the core reset synchronizer starts
       low. The configuration words, ``CODE_ADDR``, the read stages and the
       forwarded request fields of 2.0 then keep their start values after
       ``rst_n`` until they are written. 1.1 cleared them on the first clock
       edge.
     - medium (fails sign-off's gate-level runs, not silicon)
     - Fixed in 3b3afb8. Sign-off's gate-level runs of the top start from
       random values too, and 12 of its 40 runs failed on configuration
       words that kept them (``CARRIER_FREQ`` read 0x44eac9a6 after a
       refused write). Every new gate of the partition now also opens while
       its reset is low, as the top's do. The clear is asynchronous in
       silicon, so the chip is not affected.
     - The gate-level runs of the top's sign-off (``gatesim``) and, before
       the fix, partition runs with random start values
       (``+verilator+rand+reset+2``):
       the configuration words of the affected channels differ from 1.1 in
       the first cycle after the reset, with ``rst_n`` high or low at the
       start. ``test=resets`` with random start values passes with bench seeds
       1, 2 and 3, and the four-state reset check (``make xcheck``) passes
       its 57 checks on the 2.0 RTL in the functional, test and shift modes.
   * - G3
     - A write through a new gate in the cycle its enable rises, and
       back-to-back writes to the same word and to different words.
     - checked, holds
     - Each enable is decoded from registers on the same clock, and the latch
       is transparent while the clock is low. The gate therefore passes
       exactly the edge that ends the write cycle, which is where 1.1's hold
       multiplexer took the new value. Every word has its own gate, so a
       write in the next cycle opens only its own word's gate.
     - Partition runs with about 31,000 channel register writes each,
       including about 3,500 back-to-back writes to the same word and 1,300
       to another word: no difference in 2,000,000 cycles. Top runs with
       20,000 requests each (about 5,000 ``BEAM_SHIFT`` and 4,000 ``WEIGHT``
       writes): no difference in five runs.
   * - G4
     - SPI reads of gated registers. The channel read stages and
       ``reg_rdata``, the partition's request fields, the master's
       ``rdata_q`` and the top registers' ``rdata`` now hold old values
       between accesses.
     - checked, holds
     - Each of them is read only in a cycle where it has just been loaded.
       The partition ORs a channel's read data only in the
       ``chan_read_stage`` cycle of its own read, and the decode reads the
       request fields only with ``reg_req_q``. ``offset_stage`` takes the
       held address in every cycle but is used only with
       ``common_read_stage``. The master gathers ``rdata_q`` only with
       ``ack_q``, and the top registers' ``rdata`` only with ``top_ack``.
     - The side-by-side runs compare each of these at its use point: about
       40,000 channel reads taken per partition run and about 5,000 top
       register reads per top run, with no difference. ``test=spi`` and
       ``test=errors`` pass.
   * - G5
     - Scan shift and test mode. Every gated register must shift with
       ``scan_en`` high.
     - checked in RTL, netlist open
     - Every new gate takes ``scan_en`` as its test enable (the pad's
       ``scan_en`` at the top, the partition port at the partition). With
       ``scan_en`` low the gates follow their functional enables in capture.
       The reset term of the top's gates comes from ``rst_n``, which is held
       high in shift and capture. The chains are stitched in the layout, so
       shift through the new gates on the netlist was not checked. It must
       be run on the 2.0 layouts.
     - ``test=testmode`` passes (the RTL chains are open, as specified). The
       four-state reset check passes in shift mode. The scan shift checks
       (``make scan-shift-partition`` and ``make scan-shift-top``) were not
       run, because there is no 2.0 netlist yet.
   * - G6
     - BIST, with the channels held in soft reset and the controller
       reading the registered SRAM word.
     - checked, holds
     - The registered SRAM word stays on the ungated clock and the chip
       reset. The start reaches every partition through the master's gated
       request fields, which load in the issue cycle.
     - ``test=bist`` passes. The partition runs keep the BIST running in
       86,000 to 116,000 cycles each, with the controller's status and fail
       bits equal to 1.1 in every cycle.
   * - G7
     - Resets and soft resets: ``rst_n`` at any point of the cycle,
       ``CHANNEL_RESET`` and ``FE_RESET``, with the gates closed.
     - checked, holds
     - Each gated register has the same asynchronous clear as in 1.1. The
       clear does not depend on the gated clock.
     - Partition runs with 14 to 29 chip resets and about 2,300 soft-reset
       writes each, and top runs with about 500 ``FE_RESET`` pulses and 50
       chip resets each: no difference. ``test=resets`` passes.
   * - G8
     - The epoch path and its four stages.
     - checked in RTL, netlist open
     - No new gate sits on the strobe path or on the dump clocks, and the
       epoch length register loads where it did in 1.1. The netlist epoch
       stage checks (``make epoch-partition`` and ``make epoch-top``) need
       the 2.0 layouts and were not run.
     - The partition runs compare the channels' epoch replicas and every
       dump register in every cycle, with no difference. ``test=workload``
       passes.
   * - G9
     - The beamformer clocks each shift stage only when its shift differs
       from the stage before it.
     - checked, holds
     - A register that loads its input only when the two differ always ends
       up with its input, so each stage is equal to 1.1. The rounding term
       is a function of the shift and loads with it.
     - Top runs: beam bus equal in every cycle. With the fourth stage's gate
       held closed, the same run reports the beam bus different in 44,436
       cycles.

Release 2.2 wrap flag and revision
----------------------------------

Release 2.2 adds ``DUMP_STATUS`` with the ``WRAP`` flag to every channel and
the revision byte 0x02 to ``ID``, as a functional ECO on the signed-off
layouts of release 2.1 (runs P12 and T11). The requirements, the new
interface text, the reference model, the RTL patch and the ECO plan were
reviewed before the ECO was run. The reviewer had no part in the change and
worked each case through the 2.1 RTL and netlists: cycle traces of a start,
a stop, a soft reset in mid-integration and the first epoch after an enable;
an exhaustive comparison of the wrap rules over every 24-bit integrator value
and every one of the 513 (accumulate, code, wipe) cases; and static timing of
the 2.1 netlist with the new cells added, on the 2.1 parasitics. The plan
then changed as the table says. Figures of the plan's first version are
estimates from that timing; the covering runs give the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 34 8 32 26

   * - Case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - W1. Copying the resynthesised fan-in cones brings 60 new 24-bit
       carry chains into each partition (about 13,500 to 24,000 um2), where
       8,679 um2 is left below 64.0%, and replacing the read-data cones
       removes 2.1 cells, which the frozen placement comparison fails.
     - high
     - The ECO stage takes the nets that 2.1 already computes, found through
       the registers that they feed: the sum's bit 23 at the D pin of
       ``dump_x[23]``, bits 23 and 22 of each integrator at its flops, and
       the read data at the D pins of ``reg_rdata``. No adder is copied and
       no 2.1 cell is removed.
     - [frozen] placement and clock_tree, the ``utilisation_pct`` goal,
       equiv and ``make wrap-partition-equiv`` (run P13)
   * - W2. At index 0 the largest product is 56, so an integration of
       125,000 slots (56 x 125,000 = 7,000,000) never wraps, against the
       2.1 interface's "about 120,000 slots".
     - medium
     - The interface states 149,797 slots at index 0, and 70 (about
       120,000 slots) only where the table reaches it. The tests use
       149,797 and 149,796 slots.
     - The bench's wrap run (EPOCH_LENGTH 149,796 and 149,795)
   * - W3. CI ran only the 2.1 function, so a broken RTL or bench patch
       would pass it.
     - high
     - CI's function lane runs lock, design, bench, coverage and mutants of
       ``trk_partition_wrap`` and ``tiller_trk_wrap``.
     - ``.ci/run``
   * - W4. No wrap can come in the first slot after a dump (the integrator
       is 0 and a term at most 128), so a flag that is not restarted shows
       only in the dump after.
     - medium
     - The bench reads the dump after a last-slot wrap, whose own
       integration does not wrap.
     - The bench's wrap run, and the fault with ``WRAP`` not restarted
   * - W5. ``tiller_trk_eco`` names release 1.1's grid ECO, whose figures
       stand in ``runs/signoff.csv``.
     - low
     - The levels are named ``trk_partition_wrap`` and ``tiller_trk_wrap``.
     - The ``record`` check
   * - W6. The plan's logic misses setup. One sticky and one dump flop a
       channel put five cells after the sum bit, where the integrator's D
       has one: every new D pin came out at -0.32 ns or worse in the
       review's timing, and the first ECO stage measured -1.10 ns. The I
       and Q registers of a correlator lie 23 to 668 um apart.
     - high
     - The RTL keeps a sticky flag and a dump flag in every correlator, so
       the sum bit only selects between values made early from bits 23 and
       22 and the held flag, and one cell of drive 2 follows before each D
       pin. The flops stand midway between the I and Q dump registers.
       ``DUMP_STATUS`` ORs the five dump flags on the read side, which has
       over 1 ns of slack. With the fill counted the flags still missed the
       bar (+0.007 ns), so each new flop takes its clock from a leaf of its
       own, one small buffer after its neighbours' (about 0.11 ns).
     - The ECO stage's report, sign-off ``slack`` and the setup goals,
       ``make wrap-flat-timing`` and ``make wrap-fill-parasitics`` (+0.162
       ns with fill against +0.15 ns)
   * - W7. Ten flops a channel do not fit the plan's 3,500 to 4,000 um2,
       close to the band's 64.0%, and the first stage stopped on no limit
       of area.
     - medium
     - The stage stops on utilization over 64.0%. The epoch byte of
       ``DUMP_STATUS`` takes one OR at the 2.1 select net of the epoch byte
       in place of eight AND-OR cells a channel, which pays for the clock
       leaves: 478 cells, 63.97%.
     - ``utilisation_pct`` goal, ``make wrap-partition-check-floorplan``
   * - W8. Every planned wrap falls in the last slot of its integration,
       so a flag stuck at 0 or set by the last slot alone passes the
       planned cases, and with a constant code all five taps wrap together.
     - medium
     - The wrap run has four long integrations: two lengthened by the
       write of ``EPOCH_LENGTH`` (150,140 and 150,139 slots), in which the
       wrap comes before the last slot, then 149,797 and 149,796 slots. A
       flag of one correlator alone is still masked, since the five taps of
       a coherent channel wrap in the same slot; it is listed in the
       README.
     - The faults with ``WRAP`` stuck at 0 and set only by the last slot
       (both fail the wrap run), and the mutants
   * - W9. While ``CHANNEL_RESET`` holds a channel its reads return 0, and
       a stopped channel dumps 0, so a dump flag without reset passes a
       read made in reset or after the next epoch.
     - low
     - The wrap run reads ``DUMP_STATUS`` right after the soft reset,
       before the next epoch.
     - The fault with the flag kept through ``CHANNEL_RESET`` fails the
       wrap run
   * - W10. A fault patch of ``rtl/`` does not reach the patched copies
       under the build folder that the wrap designs read.
     - medium
     - Every fault of the wrap configurations remakes the patched sources
       (``make wrap-sources``), and the wrap faults patch the copies.
     - The ``faults`` check of both wrap configurations
   * - W11. None of the project's own checks ran on the ECO layouts in the
       plan, so a cut scan chain or a dump flop on the wrong clock would
       pass sign-off.
     - medium
     - ``make wrap-NAME`` runs each 2.1 check on the ECO's netlists, runs
       and patched bench, and ``make signoff`` runs them all.
     - Scan shift, epoch stages, floorplan, flat timing, fill parasitics,
       current density, chip BIST and the four-state check on the ECO
   * - W12. CI through routing, equivalence, the early check and the
       floorplan script for the wrap levels did not fit the 2.1 lanes' half
       hour.
     - medium
     - The flow lane builds the 2.1 levels and the top's ECO, a partition
       lane the partition's ECO beside it, and the 2.1 own checks leave CI
       for ``make signoff``.
     - ``.ci/run`` on a clean clone, its time in the release record
   * - W13. The 2.1 bench runs already take 97 s against the design's 40 s,
       and each wrap integration adds about 150,000 core cycles to every
       gate simulation and mutant.
     - low
     - All 24 channels share the epochs of one run, ``test=wrap``, with six
       roles in each partition. The runs take 129 s at the partition and
       132 s at the top (30 s of it the wrap run); the 40 s of the design
       files is left as it was and the excess is listed.
     - The bench's time note in the wrap sign-off runs
   * - W14. The specification still described one flag pair a channel.
     - low
     - The specification describes the flags per correlator and why.
     - This review of the specification against the patch
   * - W15. ``runs/signoff.csv`` had no rows for the two new levels, so
       their first release run would fail the record check.
     - low
     - Both levels are run once with ``--record`` before the release.
     - ``record`` in the release run

Checked and holding: the flag clears with the integrators on the same
datapath edge in every trace, and a channel that is not running dumps
``WRAP`` = 0; the rule with bits 23 and 22, the RTL's sign rule and the true
overflow agree in every case of the exhaustive comparison; the epoch byte and
``WRAP`` load on the same dump edge, so a read across a dump is consistent;
the new scan links hold in shift mode; the top's ``rdata[0]`` and
``rdata[1]`` keep over 1 ns of setup.
