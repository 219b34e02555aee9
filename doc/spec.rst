Tiller-TRK specification
========================

Tiller-TRK is a 24-channel GNSS correlator chip in IHP SG13G2. It takes one
band from four antenna elements at 152 MS/s, forms four beams and tracks 24
signals with five complex correlators each, at a core clock of 152 MHz. The
chip has a pad ring, a top level with the front end, the beamformer and the
SPI slave, and four copies of one hardened partition of six channels.

What you see at the pins and registers, slot by slot, is given in the
Tiller-TRK interface, which is part of this specification. This document gives
the structure behind it. A figure marked planned is an estimate made before the
first layout, and it is replaced by the measured figure once a run gives one.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 34 18 20

   * - Level
     - Module
     - Instances
     - Cells (planned)
     - Memories
   * - top
     - ``tiller_trk``
     - the chip, with its pad ring
     - 26,000 outside the partitions
     - none
   * - partition
     - ``trk_partition``
     - ``u_part_nw``, ``u_part_ne``, ``u_part_sw`` and ``u_part_se``
       (partition index 0 to 3), direct children of ``tiller_trk``
     - 27,000 each
     - six ``RM_IHPSG13_1P_256x32_c2_bm_bist``

The partition parameter ``N_CHANNELS`` is 6, and any value from 3 to 7 is
accepted after trial synthesis. Inside a partition, channel ``c`` is
``g_chan[c].u_chan`` and its SRAM wrapper ``g_chan[c].u_sram``, whose macro
instance is ``u_macro``. The register decode is ``u_regs`` and the memory BIST
controller ``u_bist``. All units and macros are at full size from the first
synthesis. Each level has a sign-off configuration
(``signoff/tiller_trk.toml`` and ``signoff/trk_partition.toml``), which
includes the locked limits of that level and the goals of releases 2.0 and
2.1.

Release 2.2 adds the integrator wrap flag (section Channel) and the chip
revision in ``ID`` (revision byte 0x02). It is a functional ECO on the routed
databases of release 2.1 (runs P12 and T11), whose RTL, bench, constraints and
scripts stay as they are. The RTL and bench changes are patches in ``eco/``,
which make applies to a copy of the sources and test inputs (``make
wrap-sources``), and the two levels of the change have sign-off
configurations of their own (``signoff/trk_partition_wrap.toml`` and
``signoff/tiller_trk_wrap.toml``).

Clock muxes, clock gates, synchronizers, pads and SRAMs stand behind wrapper
modules, so that synthesis keeps them and the rest of the RTL holds no kit
cells.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Wrapper
     - Function
     - Used for
   * - ``trk_sync_bit``
     - two-flop synchronizer (``sync_meta``, ``sync_q``)
     - single-bit crossings
   * - ``trk_reset_sync``
     - asynchronous assertion, release after two clock edges, bypassed when
       ``test_mode`` is 1
     - chip reset in ``clk_core`` and ``clk_sample``
   * - ``trk_reset_gate``
     - combines ``rst_n`` with a soft-reset register bit, bypassed when
       ``test_mode`` is 1, built from kit cells
     - ``FE_RESET`` and ``CHANNEL_RESET``
   * - ``trk_clock_gate``
     - latch clock gate ``sg13g2_slgcp_1`` with a test enable
     - channel datapath and dump registers, and the rarely loaded register
       banks of the channel, the partition's request path, the top
       registers, the register bus master and the beamformer (section Clock
       gates)
   * - ``trk_clock_mux``
     - ``sg13g2_mux2_2`` on a clock net
     - sample and SPI clock roots in test mode
   * - ``trk_sram``
     - the 256 x 32 SRAM with its functional and BIST ports
     - one per channel

Clocks and modes
----------------

The chip has three clocks, asynchronous to each other, and two modes. The pins
and frequencies are listed in the Tiller-TRK interface, section Clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 25 35

   * - Clock (SDC name)
     - ``func`` period
     - ``shift`` period
     - Contents
   * - ``clk_core``
     - 6.578 ns
     - 40 ns
     - everything but the two domains below
   * - ``clk_sample``
     - 13.157 ns
     - replaced by ``clk_core``
     - sample capture and the FIFO write side
   * - ``clk_spi``
     - 40 ns
     - replaced by ``clk_core``
     - SPI shift register and its side of the handshake

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode``
is 1 and ``scan_en`` is free, so that both the shift and the capture paths are
timed at 40 ns. Setting ``test_mode`` to 1 has three effects.

* A ``trk_clock_mux`` at the root of the sample tree and another at the root of
  the SPI tree select ``clk_core``, so all flops shift on the core clock pad.
* Every asynchronous reset comes straight from ``rst_n``. The reset
  synchronizers pass ``rst_n`` through, the reset gates ignore ``FE_RESET`` and
  ``CHANNEL_RESET``, and ``spi_cs_n`` no longer resets the SPI frame logic.
* ``sample_data[2:0]`` become the scan inputs, and ``irq``, ``epoch`` and
  ``spi_miso`` carry scan outputs 0, 1 and 2.

The reset bypass is needed because a scan flop that drives a reset would
otherwise clear other flops of the chain while a pattern shifts through it. Hold
``rst_n`` high while you shift.

The crossings between the clocks use the schemes below.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - From, to
     - Scheme
   * - FIFO write pointer
     - sample, core
     - Gray code, ``trk_sync_bit`` on each bit
   * - FIFO read pointer
     - core, sample
     - Gray code, ``trk_sync_bit`` on each bit
   * - FIFO words
     - sample, core
     - written and read under pointer control, stable while read
   * - ``FIFO_OVERFLOW``
     - sample, core
     - sticky level, ``trk_sync_bit``
   * - SPI request toggle
     - SPI, core
     - ``trk_sync_bit``, with command, address and data stable in the holding
       register
   * - Acknowledge toggle
     - core, SPI
     - ``trk_sync_bit``, with read data stable in a core register
   * - ``rst_n`` release
     - pin, core and sample
     - ``trk_reset_sync``
   * - ``FE_RESET``
     - core, sample
     - ``trk_reset_gate`` ahead of the sample domain's ``trk_reset_sync``
   * - ``spi_cs_n`` frame reset
     - pin, SPI
     - released directly by the falling edge, timed as recovery to the first
       rising edge of ``spi_sclk``

Clock gates
~~~~~~~~~~~

Register banks that load in only a few cycles each sit behind a
``trk_clock_gate``, so that their clock pins draw no power between loads.
Every gate has ``scan_en`` as its test enable, so every gated register stays
on a scan chain and shifts with the others. Each enable is decoded from
registers on ``clk_core``, and the latch passes exactly the edge that ends the
cycle in which the enable is high. A gated bank therefore loads on the same
edges as a register with a load enable would.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Unit
     - Bank
     - Enable, in the cycle before the load
   * - channel
     - datapath
     - ``ENABLE`` set, or the NCOs or the code generator running
   * - channel
     - dump registers
     - the channel's epoch replica (stage 4 of the epoch path)
   * - channel ``u_regs``
     - each of the 15 configuration words, ``CONTROL`` to ``SEC_CONFIG``
     - a write to that word
   * - channel ``u_regs``
     - ``CODE_ADDR``
     - a write to ``CODE_ADDR`` or any access to ``CODE_DATA``
   * - channel ``u_regs``
     - first and second read address stage, ``reg_rdata``
     - ``reg_sel``, and one and two cycles after it
   * - partition ``u_regs``
     - forwarded write flag, register and write data
     - the registered request
   * - ``u_top_regs``
     - ``CONTROL``, ``EPOCH_LENGTH``, ``BEAM_SHIFT`` and each ``WEIGHT`` word
     - a write to that word
   * - ``u_top_regs``
     - read data
     - every access
   * - ``u_reg_master``
     - command (write flag, address and write data)
     - a new request while idle
   * - ``u_reg_master``
     - gathered read data
     - every cycle of a request in service
   * - ``u_reg_master``
     - write flag, address and write data to the top registers
     - the issue of a top register access
   * - ``u_beamformer``
     - shift and rounding term of pipeline stages 2, 3 and 4
     - the stage's shift differs from the one in front (``BEAM_SHIFT`` for
       stage 2)

A channel has 21 gates, and the partition 127 with the decode's. The top
has 26. A beamformer stage that loads only when its shift differs from its
input still ends up equal to that input, so each sample keeps the shift
that it entered with, as a write to ``BEAM_SHIFT`` requires.

The port registers on both sides of the partition boundary stay on the free
clock, because each pair must be clocked within 0.2 ns (R11). The top's
tree does not balance a gated branch with the free one, and in the flat
timing of trials X5 and X7 the register master's gated read data and request
registers were clocked 0.86 and 1.18 ns after the partitions' port
registers. A gate at the partition's inputs, enabled from ``reg_req``, sat
0.56 ns early in the partition's tree in trial X8, where its latch counts as
the port's register.

Every new gate also opens while the reset of its unit is low. A reset that
is already low when a simulation starts gives no falling edge, so the
registers behind a closed gate would take their reset value only from a
clock edge. Sign-off's gate-level runs start from random values, and
without this term the channel configuration kept them (design review G2).
The clear itself is asynchronous, so the term makes no difference in
silicon, and it is inactive in shift because ``rst_n`` is held high.

The banks were chosen from the power split of release 1.1 (run W2). There,
the registers on the free clock that change in under 1% of the core cycles
drew 22.0 of the partition's 65.95 mW, 12.5 mW of it in the channel
configuration, and 7.0 of the top's own 30.1 mW. The same split shows why
other banks stay on their clocks. The integrators load in every cycle, and
the BIST state draws 0.28 mW, less than a gate's own tree would. A gate on
the DOUT register would need the BIST's access strobe as well as the
channel's, for 1.1 mW a partition.

The clock tree stage builds a tree behind each gate. At the top the gated
clock nets are named to the tree builder together with the roots, because it
builds no tree behind a gate whose net it is not given.

Pipeline
--------

Front end
~~~~~~~~~

The front end captures ``sample_data`` on ``clk_sample`` in registers at the
northwest corner of the core and writes each 24-bit word into an asynchronous
FIFO of eight words. The core side starts reading at half full and then reads
one word in two core cycles, so it presents one sample per antenna in each
core cycle. The sample clock is frequency-locked to half the core clock,
so the level stays near four words and only the phase wander between the
clocks moves it. Underflow and overflow are described in the Tiller-TRK
interface, section Sample FIFO.

The mixer shifts each antenna by a quarter of the sample rate, which turns
each sample into a purely real or purely imaginary value. Samples are two's
complement, and the mixer output is a signed 4-bit value, because the negation
of -4 is +4.

The beamformer multiplies each antenna by one 8-bit complex weight per beam (16
weights in top registers), sums the four antennas and requantizes each beam to
4-bit I and Q. Since each mixer value has a single nonzero part, each weight
product reduces to two real 4 x 8 products. The products and the four-input
adder tree take a full pipeline stage, and the rounding shift and the
saturation at least one more, ahead of the beamformer output register.

Beam bus
~~~~~~~~

The beam bus is ``beam_data[31:0]`` with ``beam_valid``, one word per core
cycle, with beam ``k`` in bits ``8k+7:8k`` (I above Q). It runs east from the
beamformer along the horizontal arm and then north and south along the vertical
arm to the four partitions. It is registered at these stages:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Stage
     - Register
     - Place
   * - 1
     - beamformer output
     - middle of the west column
   * - 2
     - arm pipeline stage
     - horizontal arm, on the way east
   * - 3
     - replica, one per partition
     - vertical arm, beside the beam pins of that partition
   * - 4
     - partition input register
     - along the pin edge of the partition
   * - 5
     - channel beam register, one per channel, 8 bits
     - in the channel

A beam word reaches all channel beam registers four core cycles after it
enters the beamformer output register, the same latency for all 24 channels.

The channel selects its beam as the bus is registered in stage 5, so it keeps
the 8 bits of one beam instead of the whole word. The select is the ``BEAM``
field that ``CONTROL`` holds from that edge on (``beam_select_next``), which
in the cycle of a write to ``CONTROL`` is the field being written. Each slot
therefore gets the same sample as it would from a register of all 32 bits
followed by the select. The beam register runs on the channel's datapath
clock, so in a stopped channel it keeps the byte of the last select that it
was clocked with. It is clocked with the current select before the
correlators take their first sample.

Channel
~~~~~~~

A channel takes one complex sample in each core cycle. The carrier NCO (32
bits) indexes a 16-entry sine and cosine table for the wipe-off. The code NCO
(32 bits) steps the code generator on each carry out of its phase. The
generator forms the product of two 14-bit LFSRs, each with separate taps, output
mask, initial state and reload count, or reads the chip from the channel SRAM
(up to 8,192 chips). A secondary code, from a 32-chip register or in LFSR mode
from the otherwise idle SRAM, and a BOC(1,1) subcarrier modulate the chip. A
nine-entry delay line gives five taps from very early to very late, and five
complex correlators feed ten 24-bit integrators. The behaviour is defined slot
by slot in the Tiller-TRK interface, section Channel processing.

From release 2.2 each correlator flags an addition in which the integrator
and the term (the sign-extended 8-bit term with the negate carry-in) share a
sign that the 24-bit sum does not have. That is the case exactly when the
exact sum lies outside the signed 24-bit range. Each correlator holds its flag
for its I and Q integrators in a sticky register (``wrapped``) on the
datapath clock, which the epoch replica clears in the same cycle as the
integrators. Its dump register ``dump_wrap`` takes ``wrapped`` OR the present
flag on the dump clock, so it includes the last slot of the epoch, whose sum
the integrators dump but do not keep. ``DUMP_STATUS`` reads the OR of the five
dump registers as ``WRAP`` (Tiller-TRK interface, section Epochs and dumps).
The change adds ten flops to each channel, five of them on the dump clock.
The flags stay with their correlators because the sum's sign bit is one of
the latest signals of the cycle, and the ten integrators of a channel lie up
to 470 um apart in the 2.1 layout: one OR of all ten into a single channel
flop missed setup by 0.9 ns in the ECO stage.

The datapath runs on a ``trk_clock_gate`` whose test enable is ``scan_en``. It
is enabled while the channel is armed or running. The configuration words,
``CODE_ADDR``, the read address stages and ``reg_rdata`` have gates of their
own (section Clock gates). The DOUT register runs on the free clock. It sits
right at the SRAM output pins and loads the raw SRAM output in each cycle, so
it keeps working during BIST. A register write takes effect on the edge after the
``reg_sel`` cycle. A host access to ``CODE_DATA`` has priority over the code
fetch.

The code fetch queues up to four chips ahead of the channel, and a start
from the SRAM waits for the first of them. A write while ``ENABLE`` is 0,
which includes the write that arms the channel, starts the queue over from
chip 0. A write to an armed or running channel leaves the queue as it is, so
a write that the interface allows just before an epoch cannot put off the
start.

Epoch path
~~~~~~~~~~

The timebase at the east end of the horizontal arm counts the epoch length. Its
strobe reaches the dump registers through four register stages:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Stage
     - Register
     - Place
   * - 1
     - timebase strobe
     - east end of the horizontal arm
   * - 2
     - replica, one per partition
     - vertical arm, beside the ``epoch_strobe`` pin of that partition
   * - 3
     - partition input register
     - along the pin edge of the partition
   * - 4
     - ``epoch_replica``, one per channel
     - in the channel, as the enable of its dump clock gate

The dump registers load on the edge after stage 4, which is the same edge on
which the integrators restart, in the same cycle in all 24 channels. Each stage
drives only the registers of the next. The fan-out to the 8,592 dump flops of
the trial netlist (358 per channel) is carried by the gated clock trees below
the 24 dump clock gates, and the replica also clears the 264 integrator and
count registers of its channel as a data net. Synthesis must keep each replica as a separate register.

The partition epoch count increments on the edge at which stage 3 is high, so
it already holds the new number when the dumps load. The same strobe raises
``irq`` and ``epoch``, each stretched to eight core cycles.

SPI and register bus
~~~~~~~~~~~~~~~~~~~~

The SPI slave works in mode 0 on ``clk_spi``. A frame holds a command byte, a
16-bit address and 32 data bits, as defined in the Tiller-TRK interface,
section SPI frames. At the request point (bit 23 of a read, bit 55 of a write)
the command, address and data are loaded into a holding register on the same
edge on which the request toggle flips. A ``trk_sync_bit`` carries the toggle into ``clk_core``,
where the register bus master serves a top register or passes the request to
one partition. The master flips the acknowledge toggle when the answer is in,
and the read data returns to the SPI domain over that toggle.

The bit counter, the shift register and the command decode are the frame
logic. They are held in reset while ``rst_n`` is low or ``spi_cs_n`` is high.
The request toggle, the holding register and the acknowledge synchronizer are
reset by ``rst_n`` alone, so a frame that ends does not disturb a request in
flight.

Each partition has a separate request and acknowledge pair, registered at both
ends and again in the vertical arm. One request is outstanding at a time. A
partition acknowledges each request after a fixed number of cycles, whatever
it decodes to, as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Partition activity
   * - 0
     - ``reg_req`` is high at the partition port
   * - 1
     - the input register holds the request, and ``u_regs`` decodes it
   * - 2
     - ``reg_sel`` of the addressed channel is high for one cycle
   * - 5
     - the channel ``reg_rdata`` is valid
   * - 6
     - ``reg_ack`` and ``reg_rdata`` are high and valid at the partition port

A request to a missing channel, to a channel in soft reset or to an SRAM in BIST
is answered in cycle 6 like any other, with zero data, and sets ``REG_ERROR``.
``reg_we``, ``reg_addr`` and ``reg_wdata`` are read only in the cycle of
``reg_req``, and the next ``reg_req`` may come in the cycle after ``reg_ack``.

The slot in which a write first acts is given in the Tiller-TRK interface,
section Requests that meet.

Memory BIST
~~~~~~~~~~~

Each partition has one BIST controller, which drives the BIST port
(``A_BIST_*``, with ``A_BIST_EN`` set) of its six SRAMs at once with the March
test given in the Tiller-TRK interface, section Memory BIST. A write to the top
register ``BIST_START`` starts all four controllers over the register bus. A
controller starts only while every channel of its partition is in soft reset,
and otherwise reports the start as refused. Done and a fail bit per SRAM are in
the common registers of the partition.

The SRAM wrapper follows the datasheet. It ties ``A_BIST_CLK`` to the
``A_CLK`` net, because ``A_DOUT`` is timed only from ``A_CLK``, and it holds
``A_MEN`` and ``A_BIST_MEN`` low for one cycle before and after each change of
``A_BIST_EN``. ``A_DLY`` is tied to 1 and both bit masks to all ones. The SRAM
clock and the DOUT register stay clocked during BIST, and the controller
compares from the DOUT register one cycle after the read. BIST must pass in
simulation of the final netlist.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Path
     - Released
   * - ``rst_n``
     - asynchronous to all registers, through ``trk_reset_sync`` in
       ``clk_core`` and ``clk_sample``
     - synchronously in each of those domains, directly in the SPI handshake
       registers
   * - ``FE_RESET``
     - top register, through ``trk_reset_gate`` to the front end in both
       domains
     - on the core clock in the core domain, through the reset synchronizer in
       the sample domain
   * - ``CHANNEL_RESET``
     - partition common register, through one ``trk_reset_gate`` per channel
       (``chan_rst_n``)
     - on the core clock
   * - ``spi_cs_n`` high
     - SPI frame logic only
     - directly by the falling edge of ``spi_cs_n``

The minimum length of each reset, and what it does alone, are given in the
Tiller-TRK interface, section Resets. No port accepts a transfer while the logic
behind it is in reset. The sample pins are ignored while ``FE_RESET`` is set, a
channel in soft reset refuses its register requests, and the SPI slave ignores
``spi_sclk`` while ``spi_cs_n`` is high.

The top synchronizes ``rst_n`` before it reaches the partitions, so the
partition ``rst_n`` port is released synchronously to ``clk_core``. In test mode
it is the raw chip reset. Inside a channel, ``rst_n`` clears only the DOUT
register and ``chan_rst_n`` clears the rest.

The SPI frame logic leaves reset on the falling edge of ``spi_cs_n`` and not
through a synchronizer, because a synchronizer on ``clk_spi`` would need the
first two rising edges of the frame and lose command bits 7 and 6. The release
is timed as a recovery check against the first rising edge of ``spi_sclk``.
The host keeps ``spi_cs_n`` high while ``rst_n`` rises.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, released synchronously by the top
   * - ``beam_data``, ``beam_valid``
     - in
     - 32, 1
     - beam bus
   * - ``epoch_strobe``
     - in
     - 1
     - epoch, one cycle high
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - register request and write
   * - ``reg_addr``
     - in
     - 9
     - channel (bits 8:6, 7 for the common registers) and register (bits 5:0)
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - scan chains, with ``scan_out`` tied low in the RTL until stitching

Each input goes straight into a register and each output comes from one.

Outline
~~~~~~~

Utilization is counted on the routed block, after scan, the clock tree and
repair, which add 15 to 20% to the synthesized cell area. The outline is
therefore sized from 1.2 times the synthesized area (planned figures):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area
   * - synthesized cells
     - 0.484 mm²
   * - cells after scan, clock tree and repair (x 1.2)
     - 0.581 mm²
   * - six SRAMs of 416.64 x 118.78 um
     - 0.297 mm²
   * - cells and SRAMs
     - 0.878 mm²
   * - area at 63% utilization (0.878 / 0.63)
     - 1.393 mm²
   * - outline, 1310.40 x 1065.96 um
     - 1.397 mm²

The width holds a row of three SRAMs with 10 um between them (1269.92 um) and a
strip of 40.48 um along the east edge for the common logic, and the height
follows from the area. Both are whole placement sites (0.48 um) and rows
(3.78 um, so 282 rows). The outline is set again from the placed and repaired
area of the trial, and the size that the routed partition reaches becomes a die
area goal of the top at RTL freeze.

The trial (run P1) synthesized 0.646 mm² of cells, not 0.484 mm², and
placement grew them by 1.22 times. The first routed outline was
(1.26 x 0.646 + 0.297) / 0.63 = 1.79 mm², or 1310.40 x 1379.70 um, and the
routed block reached 62.0% (runs P2 to P6), below the specification's 63%.

Release 1.1 sized the outline from the routed block of P5, whose cells came
to 1.258 times the synthesized area, to 355 rows and 1310.40 x 1349.46 um,
and its routed block reached 63.83% (run P7).

Release 2.0 synthesizes 0.607 mm² of cells, with the clock gates and the
narrower beam registers. Its routed cells in trial X3 came to 1.269 times
that area, the trees behind the clock gates and the ECO stage included. The
floorplan gives the core as many rows as bring (1.269 x 0.607 + 0.297) mm²
to 63.5%, the middle of the band of 63% to 64% that the routed block must
reach: 341 rows, an outline of 1310.40 x 1296.54 um (1.699 mm²). The routed
block reached 63.11% in release 2.0 (run P11) and reaches 63.48% in release
2.1 (run P12), whose ECO stage sizes no cell down. Both lie in the band, so
the outline stays.

Macros and pins
~~~~~~~~~~~~~~~

The six SRAMs sit in two rows of three, flush with the north and south edges
and starting at the west edge. Channels 0 to 2 have the north row, in R0, so
the pins on the bottom edge of each SRAM face south into the logic. Channels 3
to 5 have the south row, in MX, so their pins face north. Each channel sits
between its SRAM and the mid-line of the partition, with its DOUT register at
the SRAM pins.

All signal pins are on the east edge (in the R0 frame of the partition),
grouped by interface, on Metal3. Metal4 is vertical and cannot take pins on
that edge. Each pin gets four Metal3 tracks (1.68 um) and each interface group
is 20 um from the next, so the 120 signal pins take about 300 um of the edge,
and Metal5 as a second pin layer is not needed. The clock and reset pins sit at
the middle of the edge, so the clock tree starts at the centre of the logic. The common logic of the
partition (input registers, register decode, BIST controller and epoch
replicas) sits along the pin edge.

Partition grid
~~~~~~~~~~~~~~

The partition routes signals on Metal1 to Metal5. Metal1, Metal3 and Metal5 are
horizontal, so a Metal5 strap cannot feed the Metal1 rails. The rails are fed
instead by stacked vias from vertical TopMetal1 straps, which are the supply
pins of the block. Horizontal Metal5 straps sit only over the SRAMs, where they
cross the vertical Metal4 supply pins of the SRAMs and join TopMetal1. Metal5
over the logic is left to signals.

Top floorplan
-------------

The four partitions sit 2 x 2 around a cross-shaped spine, each turned so that
its pin edge faces the vertical arm. Core coordinates have their origin at the
southwest corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 22 18 35 25

   * - Instance
     - Orientation
     - Lower left corner (planned)
     - Pin edge faces
   * - ``u_part_nw``
     - R0
     - (420.00, 1288.98) um
     - east
   * - ``u_part_ne``
     - MY
     - (1930.56, 1288.98) um
     - west
   * - ``u_part_sw``
     - MX
     - (420.00, 22.68) um
     - east
   * - ``u_part_se``
     - R180
     - (1930.56, 22.68) um
     - west

The keep-out is the 400 x 400 um square at the southwest corner of the core,
for the process and total-dose monitor of another group. It carries a hard
placement blockage, routing blockages on every layer and no grid. It forces a
west column of 420 um (the keep-out and 20 um) between the west edge of the
core and the west partitions. The column holds the sample capture, the FIFO and
the mixer at its north end, next to ``sample_clk`` and both rows of sample
pads, the beamformer and its weight registers in the middle beside the mouth of
the horizontal arm, and the keep-out at its south end.

The arms are about 200 um wide (planned), to be set from the top area of the
trial and the routing demand of the partition buses. The horizontal arm
(y = 1088.64 to 1288.98 um) carries the beam bus east, and holds the register bus
master and the top registers, and at its east end the SPI slave, the timebase
and the ``irq`` and ``epoch`` output registers near the east pads. The vertical
arm (x = 1730.40 to 1930.56 um) holds the beam bus, register bus and epoch replicas
and their repeaters along the four pin edges. The top area is budgeted by
region from the trial netlist, so that each arm holds logic along its length.
A stretch between partitions with no logic is at most 50 um wide.

The core and die follow from the partition outline, with every length rounded
up to whole sites across and whole rows up (planned):

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Size
     - Sum
     - Result
   * - core width
     - 420.00 (west column) + 2 x 1310.40 + 200.16 (arm) + 20.16 (east
       margin)
     - 3261.12 um
   * - core height
     - 2 x 1065.96 + 200.34 (arm) + 2 x 22.68 (north and south margins)
     - 2377.62 um
   * - die
     - core + 360 um on each side (40 um for the core ring, 180 um pad cells,
       70 um bond pads and 70 um for the seal ring), 362.88 um up and down
     - 3981.12 x 3103.38 um

The trial (run T1) replaced these planned sizes. Its top logic is
0.22 mm², so arms of 200 um could not be filled along their width, and the
arms are 100 um wide. With the routed partition of release 2.0, 1296.54 um
tall, the core is 3161.28 x 2740.50 um and the die 3881.28 x 3466.26 um
(13.454 mm²). Release 1.1, whose partition was 1349.46 um tall, had a die of
3881.28 x 3572.10 um.

This leaves about 2.0 mm² of core outside the partitions and the keep-out. The
arms take 1.0 mm² of it, the west column 0.84 mm² and the margins the rest.
The top cells are planned at 0.466 mm² synthesized and 0.54 to 0.56 mm² after
repair.

The top routes signals on Metal1 to TopMetal1, with TopMetal1 only outside the
partitions, and never on TopMetal2. Over a partition the top has no signal
layer, so all top nets run in the spine.

Pads
~~~~

Each pad cell is 80 um wide, and a 10 um filler stands between any two pads,
because some supply pads break the spacing rules where they abut another pad.
The core supply pairs sit where the grid meets the ring, at both ends of the
vertical arm, on the east and west sides that feed the TopMetal2 straps, and
near the northeast and southwest corners.

.. list-table::
   :header-rows: 1
   :widths: 12 76 12

   * - Edge
     - Order
     - Pads
   * - north
     - from the northwest corner eastward: ``sample_clk``, ``sample_data[0]``
       to ``sample_data[11]`` and an IO supply pair, then a core supply pair
       centred on the vertical arm and a core supply pair at the northeast end
     - 19
   * - west
     - from the northwest corner southward: ``sample_data[12]`` to
       ``sample_data[23]`` and an IO supply pair, then a core supply pair level
       with the middle of ``u_part_sw``
     - 16
   * - east
     - centred on the horizontal arm, from south to north: ``rst_n``,
       ``spi_miso``, ``irq``, ``epoch``, an IO supply pair, ``clk_core``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``scan_en`` and
       ``test_mode``, then a core supply pair level with the middle of
       ``u_part_se``
     - 14
   * - south
     - from west to east: a core supply pair at the southwest end, a core
       supply pair centred on the vertical arm and an IO supply pair under the
       middle of ``u_part_se``
     - 6

A core supply pair is one ``sg13g2_IOPadVdd`` and one ``sg13g2_IOPadVss``, and
an IO supply pair one ``sg13g2_IOPadIOVdd`` and one ``sg13g2_IOPadIOVss``. The
19 pads of the north edge take about 1.7 mm of its 3.6 mm between the corner
cells, so the chip is core-limited, and filler cells close the gaps between the
pads. Each pad has a 70 um bond pad on its outer side.

Power plan
----------

Six core VDD and six VSS pads feed the grid, two pairs on each of the north and
south edges and one pair on each of the east and west edges. The top grid has a
core ring on TopMetal1 and TopMetal2, horizontal TopMetal2 straps over the
whole core that cross the vertical TopMetal1 supply pins of the partitions, and
in the spine vertical TopMetal1 straps with stacked vias to the Metal1 rails of
the top cells. The keep-out has no straps.

The static IR drop limit is 2% per rail at 1.25 times the peak-workload power.
Static drop scales with current, so this is 1.6% at the power of the workload
itself, which is what the sign-off run measures. Because the drops of the two
levels add, the limit is divided between them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - At 1.25 times peak power
     - At peak power
     - At peak power, of 1.20 V
   * - top
     - 1.5%
     - 1.2%
     - 14.4 mV
   * - partition
     - 0.5%
     - 0.4%
     - 4.8 mV
   * - chip
     - 2.0%
     - 1.6%
     - 19.2 mV

Release 2.0 sets two goals below these limits: a top drop of at most 0.9% on
each rail at peak power, and a chip drop of at most 1.4% on each rail at 1.25
times peak power.

The partition drop is measured with voltage sources at the points where the top
TopMetal2 straps cross the TopMetal1 pins of the partition, and the top drop up
to those same points, so that the two shares add up to the drop at the cells.

The supply current density must stay under 70% of the DC limits
(``DCCURRENTDENSITY``) of the technology LEF at 1.25 times the peak-workload
power, on every grid layer and via.

Top grid
~~~~~~~~

The grid stage of the top finds the partitions and the arms in the floorplan
and places every strap relative to them, so the grid follows the partition
outline. It draws the following:

* a core ring of each net, 14 um wide, in the 40 um between the core and the pads, on
  TopMetal2 along the north and south sides and TopMetal1 along the east and
  west, with VSS inside and VDD outside, the order of the pads' own buses
* vertical TopMetal1 spine straps of 4 um every 40 um, VDD 6 um and VSS 26 um
  from the west edge of the core, which stop at every partition edge and run
  on through the margins to the ring
* in the vertical arm, VSS straps of 4 um on its axis and 40 um either side,
  and between them two VDD straps of 28 um, 4 um from the VSS straps and
  under the 30 um above which the kit requires slits
* horizontal TopMetal2 chip straps of 10 um every 40 um over the whole core,
  partitions included, VDD 6 um and VSS 26 um above the lower edge of the
  core, within the partitions' height less the 5 um that the kit recommends
  beside wide TopMetal2 lines
* in the north and the south margin between the partitions and the core
  edge, one TopMetal2 strap of each net

The two VDD arm straps carry the current of the chip straps over the
partitions from the north and south pads, which sets their width. A VDD arm
strap runs on through the ring to the VDD pads unless a VSS pad lies within
4 um of it, and there it stops at the core edge. On the 2.0 floorplan the
western one reaches the VDD pads at both ends of the arm, and the eastern one
stops at the core edge.

The margin straps give every spine strap that crosses a margin a TopMetal2
strap of its net, so that no TopMetal1 strap ends without one. The VDD strap
lies 1 um inside the core edge, 5 um from the inner VSS ring, and is 8.34 um
wide in the 22.68 um margin. The VSS strap lies 5 um from it on the partition
side and reaches on over the partition edge, up to 5 um from the nearest chip
strap and within 30 um in all, so that it also feeds the partition's edge
rows. On the 2.0 floorplan it is 21.66 um wide in the south margin, 13.32 um
of it over the partitions, and 10.16 um wide in the north margin.

The Metal1 rails of the top cells join the TopMetal1 straps through stacked
vias of at most ten columns, also under the 28 um arm straps, so that the
Metal2 to Metal5 tracks beside them stay free for the wires along the arm.
Every crossing of TopMetal1 and TopMetal2 of one net has TopVia2. Over a
partition the top draws only the TopVia2 arrays where its chip straps cross
the partition's TopMetal1 pins.

Release 1.1 removed each TopMetal1 strap that reached the ring but no
TopMetal2 strap of its net, and added the margin straps, the stubs and the
wide arm straps by a metal-only ECO on the final database of its top. The
grid stage of release 2.0 draws them itself, so no grid ECO runs, and both
VDD arm straps are 28 um wide over the whole arm.

Two checks hold the routed top to this grid. ``make top-check-straps`` fails
when a TopMetal1 strap meets no TopMetal2 strap of its net, and
``make top-check-straps-fault`` shows it failing on a copy of the layout
without the TopMetal2 strap that alone joins the most TopMetal1 straps.
``make top-check-drawn`` reads the final GDS and fails on any drawn shape in
the keep-out, the grid's included, and ``make top-check-keepout-fault`` draws
a VDD strap into the keep-out of a copy and shows both this check and the
floorplan check failing on it.

Power and drop
~~~~~~~~~~~~~~

Power is measured on the sign-off workload run (``test=workload``), over the
window in which all 24 channels track noise-like samples and the dumps are
read at each epoch. This is the peak workload, because noise-like samples
toggle every correlator and integrator in every cycle and no mode of the
chip clocks more logic. It is measured at the typical corner (1.20 V,
25 °C), where the drop limits are set. The dynamic power at the fast
corner's 1.32 V is (1.32 / 1.20)² = 1.21 times as high, which the factor of
1.25 applied to the drop and current density covers, and the slow corner's
1.08 V draws less. The run prints the start of tracking as the figure
``tracking_start_ns`` and the epoch that stops the channels as
``tracking_end_ns``, which ``[power] from_ns`` and ``to_ns`` name. The window
holds 13 epochs of 9,216 core cycles. Before it the run only configures the
channels over SPI, and after it the stopped channels are read back, so on
the layout of run P5 a window to the end of the run gave 46 mW per partition
instead of 64 mW.

The partition is powered from the activity of ``u_part_nw`` in the chip
bench (``bench.instance`` of the partition's design description). At the top
each partition counts with the power of its own whole run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power
     - Clock tree
     - Registers
     - SRAMs
   * - partition
     - 46.18 mW
     - 9.76 mW
     - 26.50 mW
     - 0.35 mW
   * - top, own cells
     - 25.78 mW
     - 5.99 mW
     - 12.43 mW
     -
   * - chip
     - 210.5 mW
     -
     -
     -

The totals come from the sign-off runs P12 and T11 of release 2.1, and the
split from ``make power-split`` on the same runs. The goal is at most
250 mW for the chip, within 5 mW of release 2.0's 209.2 mW. The top's own
cells draw 0.93 mW more than in 2.0 (T10, 24.85 mW), almost all of it in the
clock tree, which came out with larger buffers on the top's new placement.
Release 1.1 drew 293.9 mW, 65.95 mW in each partition and 30.1 mW in the
top's own cells.

At 1.20 V the chip draws 175 mA, and 219 mA at 1.25 times,
about 37 mA for each core supply pad.

Feed points
~~~~~~~~~~~

The partition is fed at the TopVia2 arrays of the top, where its TopMetal2
straps cross the partition's TopMetal1 pins, given in partition coordinates
as ``[power] sources``. The pattern over ``u_part_sw`` and ``u_part_se``
(MX, R180) is used, because the 40 um strap pitch of the top does not
divide the partition height and, on the layout of T5, it gave the higher
drop of the two patterns by 0.001 points. The committed list of release 2.0
has 550 points on VDD and 594 on VSS.

The top is fed where the joints from its core ring meet the core-side supply
pin of each of the twelve core supply pads, on TopMetal2 for VDD and on
TopMetal1 or TopMetal2 for VSS. A north or south VSS pad joins the inner ring
through four TopMetal1 bars of at most 24 um across its pin span, and a VDD
pad there through three TopMetal2 bars of 18.3 um, because metal wider than
30 um needs slits. Each bar is a feed point. With only the one spine strap in
each VSS pad's span, an earlier layout dropped 1.226% on VSS, and one Metal1
rail carried 100.6% of its current limit. The east and west supply pads are
placed on the strap pitch, so that each takes two straps of its net. The
committed list of release 2.0 has 16 feed points on VDD and 20 on VSS.

Both lists are generated from the routed top DEF by
``scripts/feed_points.py`` (``make feed-points``), and ``make signoff`` stops
when the committed lists differ from the layout (``make feed-points-check``).

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 10 10 44

   * - Level
     - Net
     - Drop
     - Limit
     - Goal
     - Worst point
   * - partition
     - VDD
     - 0.069%
     - 0.4%
     -
     - ``clkbuf_leaf_75_clk_core`` (1287.82, 559.93)
   * - partition
     - VSS
     - 0.061%
     - 0.4%
     -
     - ``_28779_`` (965.76, 578.05)
   * - top
     - VDD
     - 0.555%
     - 1.2%
     - 0.9%
     - ``clkbuf_5_1__f__1004_`` (2099.50, 2430.99)
   * - top
     - VSS
     - 0.543%
     - 1.2%
     - 0.9%
     - ``boundary_diode_153`` (2095.92, 2434.32)
   * - chip, at 1.25 times
     - VDD
     - 0.780%
     - 2.0%
     - 1.4%
     - the top's worst point with the partition's added
   * - chip, at 1.25 times
     - VSS
     - 0.755%
     - 2.0%
     - 1.4%
     - the same

The partition and top rows are at peak power, from the sign-off runs
P12 and T11. The chip rows add the partition's worst drop to the top's and
scale the sum by 1.25.

The supply current density check (``make current-density-partition`` and
``make current-density-top``) reads the current of every grid segment and via
from the drop run (``ir/NET.current.csv``), scales it by 1.25 and compares it
with 70% of ``DCCURRENTDENSITY`` in the technology LEF, per um of width for
wires and per cut for vias. Widths and cut counts come from the run's
layout. The supply pins of standard cells and pads are the cells' own metal
and are reported but not judged. The pins of a hardened partition are its
grid and are judged at the top too, since the top's current passes along
them between its TopMetal2 straps.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Worst item
     - Share of its limit
   * - partition
     - VDD Metal1, 0.44 um wide, (815.90, 582.12) to (816.16, 582.12)
     - 22.5%
   * - top
     - VDD Metal1, 0.44 um wide, (2086.00, 381.78) to (2120.56, 381.78)
     - 54.3%

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 °C) and hold at the slow and
the fast corner (1.32 V, −40 °C), with 5% on-chip variation on cells and nets
at both. The SRAM has no fast library at −40 °C, so its 1.32 V, −55 °C library
stands in at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Budget
   * - setup
     - slow corner with OCV, 200 ps uncertainty
   * - hold
     - slow and fast corners with OCV, 50 ps uncertainty
   * - metal fill
     - with the fill counted as grounded metal at sign-off's capacitance
       scaling, at least +0.15 ns of functional setup slack at the slow
       corner, at each level and flat, shift setup of at least 0, and hold
       of at least 0 in both modes (goals of release 2.1)
   * - placed slack
     - within 5% of the period (0.33 ns) at the first placement, with scan
       flops, clock gates, OCV and uncertainty
   * - SRAM read
     - 5.19 ns clock to ``A_DOUT`` at slow, 5.45 ns with OCV (planned)
   * - SRAM inputs
     - hold of up to 0.91 ns at slow and 0.36 ns at fast, setup of at most
       0.41 ns (planned), SRAM clock pins about 0.6 ns ahead of their
       registers
   * - NCO loops
     - carrier and code phase adds in one cycle, chip carry one cycle ahead
   * - partition ports
     - at most 40% of the period (2.63 ns) on each side of the boundary, trees
       within 0.2 ns of each other at the port registers
   * - sample inputs
     - 1.0 to 6.0 ns from ``sample_clk`` at the pin
   * - SPI
     - ``spi_mosi`` and ``spi_cs_n`` 16 ns, ``spi_miso`` 18 ns, to
       ``spi_sclk`` at the pin
   * - SPI read turnaround
     - acknowledge back within 30 core cycles (200 ns) of the request toggle
   * - ``irq``, ``epoch``
     - 10 ns from their register to the pin (maximum delay)
   * - shift ports
     - scan inputs and ``scan_en`` 2 to 10 ns, scan outputs 10 ns, to
       ``clk_core`` at 40 ns
   * - board
     - each port driven by ``sg13g2_buf_8`` and loaded with 10 pF

Metal fill
   The sign-off parasitics leave out the metal fill, which is added to the
   GDS after routing. ``make fill-parasitics`` counts it as grounded metal,
   an upper bound, at sign-off's capacitance scaling and holds the layouts
   to the budget above. In release 2.1 it costs at most 0.208 ns of
   functional setup at the slow corner, in the partition (Tiller-TRK
   hand-off, section Metal fill in the parasitics). The ECO stage of each
   level repairs setup with the fill of its routed layout counted, so the
   budget holds on the filled layout.

SRAM read
   A period of 6.578 ns less 200 ps of uncertainty leaves 6.378 ns, and the
   read takes 5.45 ns of it, so 0.93 ns remain for the wire and the setup of
   the capturing register. That is why ``A_DOUT`` goes straight into the DOUT
   register beside the pins. The early SRAM clock below adds 0.6 ns to this
   margin. If placed timing still misses, the read becomes a two-cycle path
   whose load enable is proved by a testbench assertion.

SRAM inputs
   A register beside the SRAM gives about 0.37 ns clock to Q at slow, well
   short of the 0.91 ns hold of the address, control, data and mask pins. The
   SRAM clock pins are therefore clocked about 0.6 ns ahead of their registers
   by a separate branch of the tree, which leaves 0.6 + 0.37 − 0.91 −
   0.05 = 0.01 ns at slow, and delay cells close whatever the layout leaves.
   Input setup is at most 0.41 ns, so the register to SRAM path still has
   6.578 − 0.6 − 0.2 − 0.41 = 5.37 ns. These hold times apply at short slews.
   The kit tables rise with slew, so the nets into the SRAM must stay short.

NCO loops
   The carrier and code phase adds are one-cycle loops, with a 32-bit adder of
   8 to 10 gate levels. The carry out of the code phase, which steers the code
   generator, is computed a cycle ahead from the registered phase and held in a
   register, so the generator does not start at the end of an adder.

Partition ports
   With 40% on each side, 20% (1.32 ns) remains for uncertainty and skew. The
   top tree is balanced to the insertion delay that the partition timing view
   gives, so that the top replica registers and the partition port registers
   are within 0.2 ns of each other. The shortest boundary path, one clock to Q
   and a short wire, must then exceed that skew, the hold time and 50 ps at
   both corners. Flat timing across the boundary confirms it.

Sample inputs
   Data changes between 1.0 and 6.0 ns after the rising edge of ``sample_clk``
   at the pins, so 7.16 ns of the 13.157 ns period remain for the pads, the
   wire and the setup. Hold is met only if the clock path from the pin, through
   its pad and tree, is at most about 1 ns longer than the data path. That is
   why the capture registers sit at the northwest corner next to ``sample_clk``
   and both rows of sample pads.

SPI
   The host launches ``spi_mosi`` on the falling edge of ``spi_sclk``, so an
   input delay of 16 ns leaves 4 ns of the half period for the pad and the
   setup. The release of the frame reset is timed the same way, as recovery
   in about 3 ns of those 4 ns. ``spi_miso`` is launched on the rising edge, a
   full cycle before the host captures it, so 22 ns remain for the clock pad,
   the register and the output pad into 10 pF.

SPI read turnaround
   The request toggle of a read flips on rising edge 23 of the frame, and
   VALID is launched on edge 30. The acknowledge toggle passes the two-flop
   synchronizer on edges 28 and 29, so it must arrive before edge 28, which is
   200 ns or 30 core cycles after the request. Those cycles cover the request
   synchronizer, the register bus master, the bus registers and the six-cycle
   partition answer. A later acknowledge gives VALID = 0.

``irq`` and ``epoch``
   The host samples these outputs asynchronously, so they have no output delay
   to a clock. A maximum delay of 10 ns bounds the path from the register to
   the pin instead, and the eight-cycle width covers the sampling by the
   host.

Shift ports and board
   The shift budgets apply to the 40 ns shift clock on ``clk_core``. Each port
   is timed with an ``sg13g2_buf_8`` driver and a 10 pF load.

Post-route ECO stage
--------------------

Each level ends its layout with an ECO stage on the routed database, between
routing and the finish stage, which reads its result
(``flow/trk_partition/eco.tcl`` and ``flow/tiller_trk/eco.tcl``, procedures
in ``flow/lib/eco.tcl``). The stage extracts the routed block with the kit's
rules and scales the capacitance by 1.12 for the slow corner and 0.88 for
the fast corner, as sign-off does, so that its slack, slews and loads match
those of sign-off. The partition is timed in functional mode with
``scan_en`` free, and the top in both modes. The stage then takes these
steps:

1. The metal fill of the routed layout is drawn into the database as wires
   of one grounded net, and the block is extracted again. Make streams and
   fills the routed DEF beside the stage as it does the finished one
   (``routed_fill.txt`` of the partition, ``route_fill.txt`` of the top,
   with the chip's fill over the partitions up to 20 um inside their
   edges). The fill net is then taken out, and the timer keeps these
   parasitics for every net that no repair touches.
2. Slew, capacitance and fanout are repaired with 12% of each limit in hand,
   then setup to the repair margin and hold to the margins of the routing
   stage, without moving any cell but the repaired ones. No cell is sized
   down and no buffer is removed.
3. The new and resized cells are legalized with every other cell locked,
   every net whose pins changed loses its wires, and the router lays out
   those nets again, with the clock nets as first nets that give way last.
4. Antennas, wiring and the router's DRC are checked and the block is
   extracted again, without fill. Steps 2 and 3 repeat for nets over a
   limit, in at most three rounds.

The clock network is held throughout. Every clock net, its drivers and its
sinks are marked dont_touch, so the registers keep their size, and the stage
fails if a clock net gains or loses a pin. It also fails on a router marker,
an antenna or wiring fault, or a limit violation that remains after the last
round, and on a line of the limit report that it cannot parse.
``make partition-eco-limit-fault`` plants a slew limit of 1 ps after the
last round and shows the stage failing on it.

The repair margin is 0.25 ns of setup slack with the fill counted: the
0.15 ns goal and 0.1 ns for nets that the repairs time on estimated wires
and the router then lays out with detours. The fill of the routed layout is
an upper bound, and it differs from the finished layout's only around the
nets that the stage routes again. Release 2.0's stage also sized cells down
and removed buffers where slack allowed. That saved no vectorless power and
took 0.157 ns of the partition's setup with fill (analysis F1), so release
2.1 dropped it.

Each level's ``reports/eco.rpt`` gives the cells resized, added and removed,
the nets routed again, the rounds, the limit violations left, the clock nets
that the router rewired, the router markers and antenna violations, and
setup WNS, hold WNS and power before the stage, on the routed layout with
its fill, and after the stage. Power is the timer's own estimate, with every
input toggling in one cycle in ten.

Test structure
--------------

Full scan uses the mux-scan flops of the library. Each partition has three
chains. At the top, chain ``k`` runs from ``sample_data[k]`` through the top
flops of chain ``k`` and then through chain ``k`` of the partitions in the order
NW, NE, SW, SE, to its output pad (``irq``, ``epoch`` and ``spi_miso`` for
chains 0, 1 and 2).

* A lockup latch sits wherever a chain passes from one clock tree to another,
  between the top and a partition, between partitions, and between the core,
  sample and SPI trees of the top.
* ``scan_en`` is distributed by a buffer tree, and it is timed in ``shift``.
* Every clock gate has ``scan_en`` as its test enable, so every gated clock
  runs while a pattern shifts.
* The SRAMs are covered by the memory BIST, not by scan. Scan does not control
  the SRAM contents, so patterns mask the DOUT registers after capture.

A scan shift check runs on each level's routed netlist with ``test_mode``,
``scan_en`` and ``rst_n`` high, and at the top with ``spi_cs_n`` high, its idle
level. It traces every chain from its output back to its input and fails on a
flop whose asynchronous clear or preset is not held by those settings or is
held active, so no reset from a synchronizer, a soft-reset bit or the frame
logic can act on a chain. It then simulates a pattern of ones, zeros and a
pseudo-random sequence through every chain, which takes both values through
the reset synchronizers' and soft-reset registers' flops, since they are on
the chains too. A deliberate fault at each level (``make scan-reset-fault``)
takes the test-mode bypass away from one reset source, a channel's soft reset
in the partition and the ``spi_cs_n`` frame reset at the top, and the check
must fail on it.

Fill
----

The final GDS is filled with the project's own tiled fill (the PDK's fill
script did not finish on this die), and fill must stay out of the monitor
keep-out. Each partition's GDS carries its own metal fill inside its outline,
and the top's fill only tops it up there. Before fill, no-fill shapes are drawn over the whole
keep-out on every filled layer: the ``nofill`` datatype (23) of Activ, GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2. The NoMetFiller layer alone is not
enough, because Activ and GatPoly fill ignore it. After the merge, a check reads
the final GDS and fails if any fill shape (datatype 22 of those layers) lies in
the keep-out (``make top-check-fill``).
