Tiller-TRK interface
====================

Tiller-TRK correlates one GNSS band from four antenna elements in 24 tracking
channels. This document gives what you see at the chip's pins and registers,
fully enough to write a testbench from. The channels sit in four copies of the
partition ``trk_partition`` (NW, NE, SW and SE, numbered 0 to 3), six channels
each, so channel ``g = 6 * p + c`` is channel ``c`` of partition ``p``.

Clocks
------

================ ================ ============ ==========================================
Clock            Pin              Frequency    Use
================ ================ ============ ==========================================
``clk_core``     ``clk_core``     152 MHz      all logic except the two domains below
``clk_sample``   ``sample_clk``   76 MHz       sample capture and the FIFO write side
``clk_spi``      ``spi_sclk``     25 MHz max   SPI shift register and its handshake side
================ ================ ============ ==========================================

The three clocks are asynchronous to each other. The sample clock is
frequency-locked to the core clock at exactly half its frequency, with an
unknown phase. In scan shift (``test_mode`` = 1) the core clock drives every
register, at 25 MHz. ``spi_sclk`` is high and low for at least 20 ns each.

Chip pins
---------

======================= ===== ===========================================================
Pin                     Dir   Function
======================= ===== ===========================================================
``sample_clk``          in    forwarded sample clock, data valid 1.0 to 6.0 ns after its
                              rising edge
``sample_data[23:0]``   in    two samples per antenna each sample clock (see below)
``clk_core``            in    core clock, shift clock in test mode
``rst_n``               in    chip reset, active low
``spi_sclk``            in    SPI clock, mode 0
``spi_cs_n``            in    SPI chip select, active low
``spi_mosi``            in    SPI data in, sampled on rising ``spi_sclk``
``spi_miso``            out   SPI data out; ``scan_out[2]`` in test mode
``irq``                 out   epoch interrupt, 8 core cycles high; ``scan_out[0]`` in test mode
``epoch``               out   epoch marker, 8 core cycles high; ``scan_out[1]`` in test mode
``scan_en``             in    scan enable, 0 in functional mode
``test_mode``           in    1 selects scan test, 0 in functional mode
======================= ===== ===========================================================

In test mode ``sample_data[2:0]`` are the scan inputs ``scan_in[2:0]``.

Samples
-------

Bit ``a * 6 + s * 3 + b`` of ``sample_data`` is bit ``b`` of sample ``s`` of
antenna ``a``. Each sample is a 3-bit two's complement number from -4 to +3.
Sample ``s`` = 0 is the earlier of the pair. The chip captures ``sample_data``
on every rising edge of ``sample_clk`` while the front end is out of reset.

The front end numbers the samples that it passes on as ``n`` = 0, 1, 2, and so
on, two for each captured word, starting with the first word read after the
front end leaves reset. The mixer shifts the band by a quarter of the sample
rate. Sample ``x`` of an antenna becomes the complex value ``m``:

============= ==============
``n mod 4``   ``m``
============= ==============
0             ``( x,  0)``
1             ``( 0, -x)``
2             ``(-x,  0)``
3             ``( 0,  x)``
============= ==============

Each part of ``m`` lies in -4 to +4, which needs four bits, so the mixer output
is a signed 4-bit value. The value -4 gives +4 exactly.

Beams
-----

Beam ``k`` (0 to 3) is the sum over the four antennas of ``w[k][a] * m[a]``,
with ``w[k][a] = (wr, wi)`` from register ``WEIGHT``, both 8-bit two's
complement, and the complex product
``I = wr * mr - wi * mi`` and ``Q = wr * mi + wi * mr``. Each sum is shifted
right arithmetically by ``BEAM_SHIFT`` of the beam with rounding,
``r = (sum + h) >>> shift`` with ``h = 2**(shift - 1)`` for a shift above 0
and 0 otherwise, and then saturated to -7 to +7. The beam bus carries beam
``k`` in bits ``8k+7:8k``, I in the upper four bits and Q in the lower four,
both two's complement. One beam word passes every core cycle while the front
end runs. It is marked not valid while the front end is in reset, before
reading starts, and after a FIFO underflow.

Sample FIFO
-----------

The captured words pass to the core clock through an asynchronous FIFO of
eight words. The core side starts reading when the FIFO holds four words and
then reads one word every second core cycle, so one sample per antenna is
presented every core cycle. Starting at half full leaves the write side at
least one word of margin and the read side four, through any phase of the
sample clock. The FIFO tolerates a wander of the sample clock's phase of up
to 13 ns either way from its phase when reading started. A write into a
full FIFO sets ``FIFO_OVERFLOW`` and stops writing. A read from an empty FIFO
sets ``FIFO_UNDERFLOW`` and stops reading, so the beam bus becomes not valid.
Both bits are sticky. To restart the front end after either, set and clear
``FE_RESET``.

Channel processing
------------------

A channel takes one beam sample in every core cycle, called a slot. The
channel's state is defined slot by slot below, and the reference model in
``model/`` implements exactly this description.

Start and stop. Writing ``ENABLE`` = 1 arms the channel. At the next epoch the
channel starts: its slot counter ``k`` becomes 0, the carrier phase ``phi``, the
code phase ``psi``, the chip index ``c`` and the secondary index ``j`` become 0,
both LFSRs take their ``INIT`` values and their reload counters become 0,
every delay line entry becomes +1, and the integrators and sample count become
0. Writing ``ENABLE`` = 0 stops the channel at the next epoch, after that
epoch's dump. A channel that is not running makes its dumps like any other,
with zero integrations and a sample count of 0, and its phase dumps repeat the
phases at which it stopped (0 after a reset). ``ARMED`` reads 1 from the write
of ``ENABLE`` = 1 until the channel starts, and ``RUNNING`` reads 1 from the
start until the epoch at which it stops.

Steps 3 to 5 below happen in every slot of a running channel, whether its
sample is valid or not, so the NCOs and the code keep time through gaps in the
beam bus. ``BEAM`` may change at any time and applies from the next slot. Change the
other ``CONTROL`` fields, ``MEM_BASE``, ``SEC_CODE`` and the code memory only
while the channel is stopped, and write ``ENABLE`` = 1 last. A channel whose
``ENABLE`` = 1 reaches its register (the edge after ``reg_sel``) at least ten
core cycles before ``epoch_strobe`` is high at the partition port starts at
that epoch, and one whose ``ENABLE`` = 0 reaches it as early stops at that
epoch. A later write acts at one of the epochs within those ten cycles or at
the first after them, which ``ARMED`` and ``RUNNING`` show. Change
``CODE_LENGTH``, the LFSR registers and ``SEC_CONFIG`` only while the channel
is stopped too. A change while it runs takes effect at once, and a length
below the present count is reached only after the count wraps (at ``2**14``
for chips, ``2**8`` for ``j``). Chips from the SRAM are the exception: after a
change of ``CODE_LENGTH`` in memory mode, or of ``SEC_CONFIG`` with the
secondary code in the SRAM, made after the write that armed the channel, they
are undefined until the channel is stopped and armed again.

The beam sample that falls in a given slot is fixed by the pipeline and is
the same for every channel. You cannot see it from the host, because the
sample clock's phase against the core clock is unknown.

In each slot of a running channel, in this order:

1. The code value ``g`` is formed from the state at the start of the slot:
   ``g = chip * sec * boc``. The chip is ``out(s1) xor out(s2)`` in LFSR mode,
   where ``out(s)`` is the parity of ``s & OUTPUT``, or in memory mode the SRAM
   bit at chip address ``(MEM_BASE + c) mod 8192`` (word bits 12:5 of the
   address, bit 4:0 within the word). ``sec`` is the secondary chip ``j`` if
   ``SEC_ENABLE`` is 1, else 0. ``boc`` is ``psi[31]`` if ``BOC_ENABLE`` is 1,
   else 0. These are logical bits combined by exclusive OR, and a logical 0
   stands for +1 and a logical 1 for -1.
2. If the beam sample of this slot is valid, it is wiped off with the carrier
   table at index ``i = phi[31:28]``: ``I' = I * cos[i] + Q * sin[i]`` and
   ``Q' = Q * cos[i] - I * sin[i]``, with ``cos[i] = round(7 * cos(2 pi (i +
   0.5) / 16))`` and ``sin[i] = round(7 * sin(2 pi (i + 0.5) / 16))``. Each of
   the five taps of the delay line (VE = ``d[0]``, E = ``d[2]``, P = ``d[4]``,
   L = ``d[6]``, VL = ``d[8]``, as they stand at the start of the slot)
   multiplies ``(I', Q')`` by +1 or -1, and the ten integrators add the
   results. The sample count adds 1. An invalid sample adds nothing.
3. ``phi`` becomes ``phi + CARRIER_FREQ`` modulo ``2**32``. ``psi`` becomes
   ``psi + CODE_FREQ`` modulo ``2**32``.
4. If ``psi[31:30]`` changed (a quarter-chip tick), the delay line shifts:
   ``d[i] = d[i-1]`` for ``i`` = 8 down to 1, and ``d[0] = g``.
5. If the addition of step 3 carried out of bit 31, the code advances one chip.
   If ``c + 1`` equals ``CODE_LENGTH``, then ``c`` becomes 0, both LFSRs take
   their ``INIT`` values, both reload counters become 0, and ``j`` advances
   (to 0 when ``j`` equals ``SEC_LENGTH - 1``). Otherwise ``c`` becomes ``c + 1``, and for
   each LFSR, if its reload counter plus 1 equals its ``LENGTH`` it takes its
   ``INIT`` value and its counter becomes 0, else it steps and its counter adds 1.

An LFSR step shifts the 14-bit state up by one place and puts the parity of
``s & TAPS`` into bit 0: ``s = {s[12:0], ^(s & TAPS)}``. Bit ``i`` of the state
is stage ``i + 1`` of the usual shift register drawings, so GPS C/A G1
(``1 + x^3 + x^10``, output from stage 10) has ``TAPS`` = 0x0204 and
``OUTPUT`` = 0x0200.

The secondary chip ``j`` is bit ``j mod 32`` of ``SEC_CODE`` when
``SEC_SOURCE`` is 0 or in memory mode, and otherwise the SRAM bit at chip
address ``(SEC_BASE + j) mod 8192``. ``CODE_FREQ`` is below ``2**30``, so the
code runs at most a quarter chip each slot and at most one tick happens in a
slot.

Each 24-bit integrator wraps modulo ``2**24``. The largest product that one
slot can add is ``7 * (|cos[i]| + |sin[i]|)``, which is 56 at the table
indices 0, 3, 4, 7, 8, 11, 12 and 15 and 70 at the others. A started channel
with ``CARRIER_FREQ`` 0 stays at index 0, where a full-scale coherent input
(beam samples of (7, 7) and a constant code) adds ``7 * 7 + 7 * 1`` = 56 to each
I integrator in every slot. The integrator then wraps in the 149,797th slot of
an integration, since 56 * 149,797 = 8,388,632 exceeds ``2**23 - 1`` and
56 * 149,796 = 8,388,576 does not. Samples of (-7, -7) wrap it below ``-2**23``
in the same slot. A product of 70 holds only at the indices where the table
reaches it. An input that adds 70 in every slot, which needs the carrier phase
to stay at one of those indices, wraps an integrator after about 120,000 slots
(119,838). ``WRAP`` shows a wrap in the dumps (section Epochs and dumps).

Epochs and dumps
----------------

The timebase counts ``EPOCH_LENGTH + 1`` core cycles for each epoch. At each
epoch every channel copies its integrators, its sample count and its phases to
the dump registers, in the same core cycle in all 24 channels, and the
integrators restart with the next slot. An integration therefore holds
``EPOCH_LENGTH + 1`` slots (149,797 for an ``EPOCH_LENGTH`` of 149,796), and
more across a write of ``EPOCH_LENGTH``, which restarts the count. The
dump made at the ``e``-th epoch after reset carries ``e mod 256`` in bits 31:24
of every dump word but ``CARRIER_PHASE`` and ``CODE_PHASE``, so you can see
when a read of several dumps straddles an epoch. ``EPOCH_COUNT`` at the top
and in each partition reads the same number.

``WRAP`` (bit 0 of ``DUMP_STATUS``) is 1 in a dump when at least one addition
to any of the channel's ten integrators, in the integration that this dump
closes, had an exact result outside the signed 24-bit range (``-2**23`` to
``2**23 - 1``). That integration is the slots whose sums the dump takes, from
the slot after the previous dump (or the channel's start) up to and including
the last slot of the epoch. An invalid sample adds nothing and cannot set
``WRAP``. ``WRAP`` is copied to the dump in the same core cycle as the
integrators and restarts with them, so it belongs to the sums of the same dump.
A channel that is not running dumps ``WRAP`` = 0. Chip reset and the
channel's ``CHANNEL_RESET`` clear it with the other dump registers.

``irq`` (when ``IRQ_ENABLE`` is 1) and ``epoch`` go high at each epoch for
eight core cycles. ``irq`` follows ``IRQ_ENABLE`` in every cycle, so a write
of ``IRQ_ENABLE`` during a pulse cuts it short or starts it late. The dumps are loaded four core cycles after the timebase
strobe, well before any SPI read that the interrupt can start.

SPI frames
----------

The interface is SPI mode 0: ``spi_sclk`` idles low, and the chip samples
``spi_mosi`` on each rising edge while ``spi_cs_n`` is low. Bit ``i`` of a
frame is the one sampled at the ``i``-th rising edge after ``spi_cs_n`` falls,
counting from 0. All fields go most significant bit first.

============= ====== =========================================================
Bits          Field  Meaning
============= ====== =========================================================
0 to 7        CMD    0x02 write, 0x03 read, any other value ignores the frame
8 to 23       ADDR   register address
24 to 55      DATA   write data (write frame)
24 to 30      (none) dummy bits (read frame)
31            VALID  read frame, from the chip: 1 when the data that follows is valid
32 to 63      DATA   read frame, from the chip: read data
============= ====== =========================================================

The chip launches each ``spi_miso`` bit on the rising edge before the one at
which you sample it, so bit 31 is launched at edge 30. ``spi_miso`` is 0 in
every other bit. A write takes effect once bit 55 is in, and a read is issued
once bit 23 is in. A frame cut short before that point does nothing. A read
cut short after bit 23 is carried out and its data is lost. Bits past the end
of a frame are ignored. Keep ``spi_cs_n`` high for at least 40 ns between
frames, and let it fall at least 20 ns before the first rising edge of
``spi_sclk``. It may rise 1 ns after the last rising edge. A read that is
refused (a missing channel, a channel in soft reset, ``CODE_DATA`` during
BIST) returns VALID = 1 with zero data.

One request is outstanding at a time. A frame whose request point comes while
the previous request is still outstanding is dropped, and a read then returns
VALID = 0. Every request is served within 13 core cycles, so at 25 MHz no frame
is dropped.

Register map
------------

Addresses are 16-bit word addresses. Each register is 32 bits, and bits not
listed read 0 and ignore writes. Unlisted registers inside a partition (common
or channel) read 0 and ignore writes without an error. A write returns zero
read data. Channel register 0x2E (``DUMP_STATUS``) exists from release 2.2. In
releases 1.0 to 2.1 it is unlisted and reads 0.

=================== =====================================================
Address             Target
=================== =====================================================
0x0000 to 0x00FF    top registers
0x1000 to 0x17FF    partition ``p = ADDR[10:9]``, register ``ADDR[8:0]``
=================== =====================================================

An access to any other address, or to an unlisted top register, is answered
(a read with 0) and sets ``ADDR_ERROR``. Inside a partition, ``ADDR[8:6]`` is
the channel (0 to 5) and 7 selects the partition's common registers.
``ADDR[5:0]`` is the register.

Top registers
~~~~~~~~~~~~~

========= ================ ====== ========== =================================================
Address   Name             Access Reset      Bits
========= ================ ====== ========== =================================================
0x0000    ``ID``           RO     0x54524B02 31:8 chip identifier, 7:0 chip revision
0x0001    ``CONTROL``      RW     0x00000001 0 ``FE_RESET``, 1 ``IRQ_ENABLE``
0x0002    ``STATUS``       RO/W1C 0          0 ``FIFO_OVERFLOW``, 1 ``FIFO_UNDERFLOW``,
                                             2 ``ADDR_ERROR``, 3 ``FE_RUNNING`` (RO)
0x0003    ``EPOCH_LENGTH`` RW     151999     23:0 epoch length in core cycles, minus 1
0x0004    ``EPOCH_COUNT``  RO     0          7:0 epochs since reset, modulo 256
0x0005    ``BIST_START``   WO     0          0 start the memory BIST in all four partitions,
                                             reads 0
0x0006    ``BEAM_SHIFT``   RW     0          ``4k+3:4k`` requantization shift of beam ``k``
0x0010+   ``WEIGHT``       RW     0          at ``0x0010 + 4k + a``: 15:8 ``wr``, 7:0 ``wi``
========= ================ ====== ========== =================================================

The low byte of ``ID`` is the chip revision. It is 0x02 from release 2.2 and
0x01 in releases 1.0 to 2.1 (``ID`` = 0x54524B01), so you can read it to tell
whether ``DUMP_STATUS`` exists.

``FE_RESET`` holds the front end (capture, FIFO, mixer and beamformer pipeline)
in reset. ``FE_RUNNING`` is 1 while the FIFO is being read, from the start of
reading until reset or an underflow. ``FIFO_OVERFLOW`` and ``FIFO_UNDERFLOW``
stay 1 while their cause lasts, so a write of 1 clears them only once
``FE_RESET`` has cleared the front end.

A write of ``EPOCH_LENGTH`` restarts the epoch count without making an epoch,
so the next epoch comes ``EPOCH_LENGTH + 1`` core cycles after the write. An
epoch that would have ended in the cycle of the restart is not made. After
reset the first epoch comes 152,000 core cycles after the core leaves reset,
unless ``EPOCH_LENGTH`` is written before then.

Partition common registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``ADDR[8:0]`` = 0x1C0 + offset.

====== ================== ====== ========== ===================================================
Offset Name               Access Reset      Bits
====== ================== ====== ========== ===================================================
0      ``PART_ID``        RO     0x54520006 31:16 0x5452, 3:0 channels in the partition
1      ``CHANNEL_RESET``  RW     1 for each ``c`` soft reset of channel ``c``, bits of missing
                                 channel    channels read 0
                                 present
                                 (0x3F)
2      ``PART_STATUS``    RO/W1C 0          0 ``REG_ERROR``
3      ``BIST_CONTROL``   RW     0          write 0 ``START``; read 0 ``RUNNING``, 1 ``DONE``,
                                            2 ``REFUSED``, 3 ``FAIL``, ``8+c`` fail of SRAM ``c``
4      ``EPOCH_COUNT``    RO     0          7:0 epochs since reset, modulo 256
====== ================== ====== ========== ===================================================

Channel registers
~~~~~~~~~~~~~~~~~

========= ================== ====== =====================================================
Register  Name               Access Bits
========= ================== ====== =====================================================
0x00      ``CONTROL``        RW     0 ``ENABLE``, 2:1 ``BEAM``, 3 ``CODE_MODE`` (1 memory),
                                    4 ``BOC_ENABLE``, 5 ``SEC_ENABLE``, 6 ``SEC_SOURCE``
                                    (1 SRAM), 8 ``ARMED`` (RO), 9 ``RUNNING`` (RO)
0x01      ``CARRIER_FREQ``   RW     31:0 carrier phase step per slot
0x02      ``CODE_FREQ``      RW     29:0 code phase step per slot (bits 31:30 read 0)
0x03      ``CODE_LENGTH``    RW     13:0 primary code length in chips
0x04      ``LFSR1_TAPS``     RW     13:0
0x05      ``LFSR1_OUTPUT``   RW     13:0
0x06      ``LFSR1_INIT``     RW     13:0
0x07      ``LFSR1_LENGTH``   RW     13:0 chips between reloads of LFSR 1
0x08      ``LFSR2_TAPS``     RW     13:0
0x09      ``LFSR2_OUTPUT``   RW     13:0
0x0A      ``LFSR2_INIT``     RW     13:0
0x0B      ``LFSR2_LENGTH``   RW     13:0
0x0C      ``MEM_BASE``       RW     12:0 chip address of chip 0 in memory mode
0x0D      ``SEC_CODE``       RW     31:0 secondary code, chip ``j`` in bit ``j``
0x0E      ``SEC_CONFIG``     RW     7:0 ``SEC_LENGTH`` (0 acts as 1), 28:16 ``SEC_BASE``
0x0F      ``CODE_ADDR``      RW     7:0 SRAM word address for ``CODE_DATA``
0x10      ``CODE_DATA``      RW     31:0 SRAM word at ``CODE_ADDR``; each access then
                                    adds 1 to ``CODE_ADDR`` (modulo 256)
0x20      ``VE_I``           RO     31:24 epoch, 23:0 integrator
0x21      ``VE_Q``           RO     as above
0x22–0x29 ``E_I`` … ``VL_Q``  RO     E, P, L and VL in that order, I before Q
0x2A      ``SAMPLE_COUNT``   RO     31:24 epoch, 23:0 samples integrated
0x2B      ``CARRIER_PHASE``  RO     ``phi`` at the first slot after the epoch
0x2C      ``CODE_PHASE``     RO     ``psi`` at the first slot after the epoch
0x2D      ``CODE_CHIP``      RO     31:24 epoch, 23:16 ``j``, 13:0 ``c``, at the same slot
0x2E      ``DUMP_STATUS``    RO     31:24 epoch, 0 ``WRAP`` (release 2.2)
========= ================== ====== =====================================================

Every channel register resets to 0. A ``CODE_LENGTH``, ``LFSR1_LENGTH`` or
``LFSR2_LENGTH`` of 0 never matches, so that counter never reloads.

Register bus
------------

The SPI slave passes each request to the core clock, where the register bus
master serves the top registers or sends the request to one partition. A
partition acknowledges every request exactly six core cycles after the cycle
in which ``reg_req`` is high at its port, and ``reg_rdata`` is valid in the
cycle of ``reg_ack``.

A request to a channel that does not exist, to a channel whose
``CHANNEL_RESET`` bit is 1, or to ``CODE_DATA`` while the BIST runs is
acknowledged with zero data, does nothing else, and sets ``REG_ERROR``. A
write to ``CHANNEL_RESET`` while the BIST runs is ignored and sets
``REG_ERROR``.

Resets
------

=================== ============================================= ==============
Reset               What it clears                                Minimum length
=================== ============================================= ==============
``rst_n`` low       everything                                    30 ns
``FE_RESET``        capture, FIFO, mixer, beamformer pipeline,    53 ns (4 sample
                    FIFO status of the sample side                clock cycles)
``CHANNEL_RESET``   the whole channel, its registers and dumps    1 core cycle
``spi_cs_n`` high   SPI bit counter, shift register, command      40 ns
=================== ============================================= ==============

``rst_n`` clears every register at once. The core and sample domains leave
reset on the second or third rising edge of their clocks after ``rst_n`` rises.
The SPI handshake registers (request toggle, holding register, acknowledge
synchronizer) are cleared by ``rst_n`` alone, never by ``spi_cs_n``, so a frame
ending does not disturb a request in flight. Keep ``spi_cs_n`` high while
``rst_n`` rises. The first frame after ``rst_n`` rises is served in full. No reset changes
the code memories.

``FE_RESET`` is set after ``rst_n``. While it is set, ``sample_data`` is
ignored and the beam bus is not valid. Any two SPI frames are more than 53 ns
apart, so setting and clearing it in two writes meets its minimum length.

Each ``CHANNEL_RESET`` bit is set after ``rst_n``. While it is set the
channel refuses every register request. The first request in the cycle after
the bit clears is served.

While ``spi_cs_n`` is high the frame logic is held in reset, and it leaves
reset directly on the falling edge of ``spi_cs_n``.

In test mode every asynchronous reset comes straight from ``rst_n``, bypassing
the reset synchronizers, ``FE_RESET``, ``CHANNEL_RESET`` and ``spi_cs_n``, so
that no scan register clears another during shift.

Memory BIST
-----------

Writing 1 to ``BIST_START`` starts the controller of every partition. A
controller starts only when every channel of its partition is in soft reset;
otherwise it sets ``REFUSED`` and leaves the other status bits as they were.
An accepted start clears ``DONE``, ``REFUSED``, ``FAIL`` and the fail bits, and a
start while the controller runs is ignored. The controller runs March C- on its six SRAMs at once,
``(w0) up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) (r0)``, with 0 standing
for the word 0x00000000 and 1 for 0xFFFFFFFF, and then sets ``DONE``. Each
SRAM with a read that differed sets its fail bit. The test takes about 2,600
core cycles (17 us). BIST overwrites the code memories, so reload them after it.

Requests that meet
------------------

======================================= ==========================================
Case                                    Outcome
======================================= ==========================================
NCO word written in the cycle of an     Slots are numbered by the core cycle at
epoch                                   whose end the channel adds them, so the
                                        last slot of an epoch is the cycle in
                                        which stage 4 is high, two cycles after
                                        ``epoch_strobe`` at the partition port.
                                        A write whose ``reg_req`` is at the port
                                        in cycle 0 changes the lengths and LFSR
                                        words from slot 3, and ``CARRIER_FREQ``
                                        and ``CODE_FREQ`` are first added in
                                        slot 4. The host cannot place a write
                                        against an epoch, so which dump sees it
                                        first is free.
Dump read across an epoch               Each word is the dump of one epoch, shown
                                        by its bits 31:24.
Write of ``CARRIER_FREQ``,              The channel starts at that epoch, and the
``CODE_FREQ``, ``CODE_ADDR`` or         new word acts as in the first row.
``BEAM`` alone to an armed channel
just before the epoch at which it
starts
``CODE_DATA`` access while the channel  The host access goes first and the code
fetches code from its SRAM              fetch follows a cycle later. No chip is lost.
``CODE_DATA`` write to the word that    Each chip comes from the old or the new
the channel is reading                  word, and the order is free.
BIST start while a channel tracks       Refused (``REFUSED`` = 1), nothing changes.
Request to a missing channel            Zero data, ``REG_ERROR`` set.
Request to a channel in soft reset      Zero data, ``REG_ERROR`` set.
``CODE_DATA`` during BIST               Zero data, ``REG_ERROR`` set.
SPI frame cut short                     See SPI frames.
New frame while a request is            The new request is dropped, VALID = 0.
outstanding
``FE_RESET`` during sample traffic      Capture and FIFO clear, beam bus invalid
                                        until the FIFO is half full again.
======================================= ==========================================

Test mode
---------

While ``test_mode`` is high, ``clk_core`` clocks every register, and ``irq``,
``epoch`` and ``spi_miso`` show the outputs of scan chains 0, 1 and 2 in every
cycle. They never show the interrupt, the epoch marker or the SPI shift
register. ``sample_clk``, ``spi_sclk`` and ``spi_cs_n`` have no effect.

With ``scan_en`` high, each rising edge of ``clk_core`` moves every chain on by
one flop, and ``spi_mosi`` and the sample pins other than the scan inputs do
not change what the chains carry. The shift reaches every register of every
channel, including a channel that is disabled and so has its clock gate off in
functional mode, because ``scan_en`` opens every channel clock gate. A bit
driven on ``sample_data[k]`` appears at the output of chain ``k`` after as many
rising edges as the chain holds flops, about 10,937 in each chain of the
chip. The exact lengths follow the stitching of the layout and are given in
the integration notes. With ``scan_en`` low, each edge of ``clk_core`` captures the functional
next state, and the channel clock gates follow their functional enables.

The chains are stitched in the layout. Until then the partitions tie their
scan outputs low, so a simulation of the RTL, or of a netlist whose partitions
are not yet stitched, shows 0 on the three outputs for as long as
``test_mode`` is high.

The registers hold scan data when test mode ends. To return to functional
mode, take ``rst_n`` low, then take ``test_mode`` and ``scan_en`` low, and
release ``rst_n`` as after power-up.
