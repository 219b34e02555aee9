Tiller-TRK integration notes
============================

Tiller-TRK is a 24-channel GNSS correlator die in IHP SG13G2 with a full pad
ring. It takes 3-bit samples from four antenna elements with their forwarded
76 MHz clock, runs its core at 152 MHz, and is controlled over an SPI slave
with an epoch interrupt. These notes are for you if you place the die, or
place its partition inside the top. The pin functions and registers are in the
Tiller-TRK interface, and the floorplan, pad order and budgets in the Tiller-TRK
specification.

Pins
----

The sample pads and ``sample_clk`` are on the north and west edges, with
``sample_clk`` at their common corner. The SPI, ``clk_core``, ``rst_n``,
``irq``, ``epoch`` and the test pins are on the east edge. The south edge has
supply pads only. The exact order is in the Tiller-TRK specification, section
Top floorplan, Pads.

Route ``sample_data`` and ``sample_clk`` as one group of matched length, since
the input budget is set against ``sample_clk`` at the pins. The sample clock
must be frequency-locked to half the core clock. Each port is timed with a
driver like ``sg13g2_buf_8`` and a 10 pF load, so a board that loads a pin more
heavily needs a separate timing check.

For functional use, tie ``test_mode`` and ``scan_en`` low. ``irq`` and
``epoch`` are pulses of eight core cycles (about 53 ns), so connect them to an
edge-triggered input or sample them faster than that.

Supply pads
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Edge
     - Core (VDD, VSS)
     - IO (IOVDD, IOVSS)
   * - north
     - two pairs
     - one pair
   * - south
     - two pairs
     - one pair
   * - east
     - one pair
     - one pair
   * - west
     - one pair
     - one pair

The core supply is 1.20 V nominal, and the IO supply is what the IO library of
the PDK states for its pads (3.3 V nominal). Bond every core supply pad. The
IR drop budget assumes all twelve, and the grid is only checked with all of
them connected.

Keep-out
--------

The 400 x 400 um square at the southwest corner of the core is reserved for the
process and total-dose monitor of another group. This design puts nothing
there: no cells, no routing on any layer, no grid and no fill. The fill is kept
out by no-fill shapes over the whole square, and a check of the final GDS for
fill there is planned but not yet built. Only the monitor layout itself may go
in the square, merged into the final GDS by its owners. No pad or pin of this
design is reserved for the monitor.

Partition abstract
------------------

The partition ``trk_partition`` is hardened once and placed four times, as
``u_part_nw`` (R0), ``u_part_ne`` (MY), ``u_part_sw`` (MX) and ``u_part_se``
(R180), so that each pin edge faces the vertical arm. Place it in no other
orientation, because its pins are on one edge only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - LEF
     - outline of 1310.40 x 1065.96 um (planned), signal pins on Metal3 along the
       east edge, supply pins as vertical TopMetal1 straps, and obstructions
       over the whole block on Metal1 to Metal5 and on TopMetal1 between the
       straps
   * - Liberty
     - one timing view for each corner (slow and fast), with the clock
       insertion delay to which the top tree is balanced
   * - netlist
     - the final gate netlist, for flat timing and gate-level simulation
   * - SPEF
     - parasitics of the routed block, for flat timing
   * - SDC
     - the constraints of each mode (``func`` and ``shift``)
   * - GDS
     - the layout, merged into the top GDS

The top routes no signal over a partition. Its horizontal TopMetal2 straps
cross the TopMetal1 supply pins of the partition, and the partition IR drop
budget starts at those crossings. Balance the top clock tree to the insertion
delay of the timing view, so that the registers on both sides of the boundary
are within the skew that the specification allows.

Bring-up
--------

You reach the registers with SPI frames, as described in the Tiller-TRK
interface, sections SPI frames and Register map. Channel ``c`` of partition
``p`` starts at address ``0x1000 + 0x200 * p + 0x40 * c``, and the common
registers of partition ``p`` at ``0x11C0 + 0x200 * p``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Action
     - Registers
   * - 1
     - Release ``rst_n`` with ``spi_cs_n`` held high, then read ``ID`` to check
       the link.
     - ``ID`` (0x0000)
   * - 2
     - Clear ``FE_RESET`` and set ``IRQ_ENABLE``, then wait until
       ``FE_RUNNING`` reads 1.
     - ``CONTROL`` (0x0001), ``STATUS`` (0x0002)
   * - 3
     - Program the beam weights and shifts, and the epoch length if it is not
       the default.
     - ``WEIGHT`` (0x0010 to 0x001F), ``BEAM_SHIFT`` (0x0006),
       ``EPOCH_LENGTH`` (0x0003)
   * - 4
     - Release the ``CHANNEL_RESET`` bits of the channels that you use.
     - ``CHANNEL_RESET`` (0x11C1, 0x13C1, 0x15C1, 0x17C1)
   * - 5
     - Load the codes: LFSR taps, outputs, initial states and lengths, or the
       memory code through ``CODE_ADDR`` and ``CODE_DATA``, then the code
       length, secondary code and NCO words.
     - channel registers 0x01 to 0x10
   * - 6
     - Enable the channels. Each one is armed at once and starts at the next
       epoch.
     - channel ``CONTROL`` (0x00)
   * - 7
     - On each ``irq``, read the dumps and check bits 31:24 of each word for a
       read that straddles an epoch.
     - channel registers 0x20 to 0x2D

To run the memory BIST, do it between steps 3 and 4, while every channel is
still in soft reset, because a partition refuses the start otherwise. Write
``BIST_START``, wait until ``DONE`` is set in ``BIST_CONTROL`` of each
partition, and check ``FAIL``. BIST overwrites the code memories, so load the
codes after it.

Reading all fourteen dump words of all 24 channels takes 336 read frames, about
0.87 ms at 25 MHz with the shortest gaps between frames. That fits in the
default epoch of 1 ms, but a shorter epoch leaves time for only some of the
channels.
