Tiller-TRK hand-off
===================

Chip integration receives each level of Tiller-TRK as a folder of files that
its own tools read, without the scripts of this repository or the sign-off
command. ``make handoff`` builds these folders from the finished build of the
last ``make signoff``, under ``build/handoff/trk_partition`` and
``build/handoff/tiller_trk``. The folders are built and never committed.

Building the folders
--------------------

Run ``make signoff`` first, then ``make handoff``. The hand-off reads the
routed and filled databases, the partition's abstract and the sign-off runs
under ``build/signoff/``, and it never starts a layout stage or a sign-off run.
It stops at once if one of those files is missing. Give the name of the run
that built the layouts, as the run table names it, so that the manifests
carry it:

::

   make handoff HANDOFF_RUN=P9/T8 THREADS=2

You can point ``BUILD`` at a finished build elsewhere. Only the folders
``handoff/`` and ``power/`` are written inside it. The whole hand-off takes
about a minute and a quarter on two threads.

Views
-----

Every file of a level starts with the level's name. The short corner names
stand for the corners of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - File
     - ``trk_partition``
     - ``tiller_trk``
   * - ``.odb``, ``.def``
     - the database after the finish stage, with fill cells
     - the same
   * - ``.gds``
     - the filled layout, with the SRAMs and the metal fill inside the
       outline
     - the chip with partitions, pads, seal ring and fill
   * - ``.lef``
     - the abstract that the top read
     - the chip abstract with its bond pads and keep-out
   * - ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing views that the top read
     - the timing at the pads, for the board
   * - ``.v``
     - the final netlist, proved equal to the RTL
     - the same
   * - ``.pg.v``
     - the final netlist with supply ports, for LVS at the next level
     - the same
   * - ``_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the parasitics of sign-off's extraction
     - the same
   * - ``_func.sdc``, ``_shift.sdc``
     - the constraints of each mode, written by the timer
     - the same
   * - ``ir_drop.rpt``, ``current_density.rpt``
     - the power reports below
     - the same, with the chip's drop
   * - ``manifest.json``
     - every file with its size and SHA-256
     - the same

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Library corner
     - Extraction
   * - slow
     - 1.08 V, 125 C
     - maximum RC, the nominal rules with 1.12 times the capacitance
   * - typ
     - 1.20 V, 25 C
     - nominal RC
   * - fast
     - 1.32 V, -40 C
     - minimum RC, the nominal rules with 0.88 times the capacitance

The ``.odb`` file is the place-and-route tool's own database, which OpenROAD
cannot read. Read the ``.def`` with the technology and cell LEF of the kit's
place-and-route platform, and with the kit's SRAM LEF for the partition, or the
partition's ``.lef`` and the platform's I/O and bond pad LEF for the chip.

The three SPEF files come from one extraction. The slow and fast files scale
its capacitance through their ``C_UNIT`` line (1.12 and 0.88 PF), so your
reader must honour that line.

Both netlists list every instance of the layout, fill cells included, so that
they match the DEF one to one. The netlist with supply ports joins each cell's
``VDD`` and ``VSS`` pins, and the pads' ``IOVDD`` and ``IOVSS`` pins, to the
level's supply nets. The chip's port nets run from pad to bond pad by
abutment, so the chip's SPEF has no wire for them.

Constraints
~~~~~~~~~~~

The partition's source constraints place their port budgets with a helper of
the sign-off installation, against the mean clock arrival of the registers.
The handed-off SDC is therefore written by the timer on the final layout, with
the sign-off parasitics of the slow corner, and it holds only resolved numbers
and named objects. Each port delay of the partition is referred with
``-reference_pin`` to the clock pin of the register whose arrival lies nearest
the mean, so your timer counts each port delay from that register's clock
arrival at each corner. Clocks are propagated, because the tree is built.

Read the SDC of one mode at a time. Functional mode holds ``test_mode`` and
``scan_en`` at 0, and shift mode runs every tree from ``clk_core`` at 40 ns.

Chip timing views
~~~~~~~~~~~~~~~~~

The chip's Liberty describes Tiller-TRK as one cell in functional mode, for a
board designer. Each corner is written in a session of its own, with the
chip's SPEF of that corner and the partition's timing view of that corner,
because a session with several corners would give every view the slow delays.
The pads are timed from the kit's I/O library, as sign-off times them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Related pin
     - Arcs
   * - ``sample_data[23:0]``
     - ``sample_clk``
     - setup and hold on the rising edge
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - setup and hold on the rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - delay from the rising edge
   * - ``irq``, ``epoch``
     - ``clk_core``
     - delay from the rising edge
   * - ``rst_n``
     - each clock
     - setup on the rising edge
   * - ``clk_core``, ``sample_clk``, ``spi_sclk``
     -
     - minimum period and pulse width

The constraints bound ``irq`` and ``epoch`` at 10 ns from their registers
with an exception that the model cannot hold, so their arcs give the plain
delay from the clock pin to the pad. ``scan_en`` and ``test_mode`` have no
arcs, because functional mode holds them. The model states every supply at
the core voltage of its corner, although the pads' ``IOVDD`` is that of the
I/O library (3.0, 3.3 and 3.6 V).

Abstracts
~~~~~~~~~

The partition's LEF is the abstract that the top placed. It blocks Metal1 to
Metal5 and TopMetal1 over the whole outline, with the signal pins on Metal3
along the east edge and ``VDD`` and ``VSS`` as vertical TopMetal1 straps, so
the top reaches the partition only at its pins and on TopMetal2.

The chip's LEF has the die size, one pin for each of the 35 signal pads and
the four supply nets (six ``VDD``, six ``VSS``, four ``IOVDD`` and four
``IOVSS`` bond pads), all as 70 um squares on TopMetal1, and obstructions on
every routing layer. ``make handoff`` checks that every bond pad of the chip's
DEF stands in the abstract at its place, and that the 400 x 400 um keep-out at
(360, 362.88) um is an obstruction on every routing layer, Metal1 to
TopMetal2. ``make handoff-abstract-fault`` shows the check failing on an
abstract without its obstructions.

Manifest
~~~~~~~~

``manifest.json`` lists every file of the folder with its size and SHA-256,
and records the run name, the commit of the checkout that built the hand-off,
whether that checkout had uncommitted changes, and the source files whose
content differs from what the sign-off run read. You can check a received
file with ``sha256sum`` against its entry.

``signed_off`` compares files with the inputs that sign-off recorded. The
``.def`` and ``.gds`` of each level must equal those that the level's own
sign-off run judged. The partition's ``.lef``, its three Liberty views and
its ``.gds`` must equal those that the top's sign-off run read, as the top's
sign-off configuration names them. ``make handoff`` fails on any difference,
and ``make handoff-manifest-fault`` shows it failing on a partition folder
whose LEF has lost its obstructions.

Power reports
-------------

``make power-reports`` writes the drop and current density reports of each
level into its hand-off folder, and ``make handoff`` runs it. The figures are
those of the sign-off runs, at 1.25 times the peak-workload power. The figures
below come from the release build (runs P9 and T8, commit a656013).

The peak workload is the tracking window of the sign-off workload run
(``test=workload``, functional mode, 2,248,002 to 3,036,099 ns), in which all
24 channels track noise-like samples on every antenna while the dumps are
read at each epoch. Every correlator and integrator then toggles in every
cycle, while the configuration before the window and the read-back after it
draw less. Sign-off measures this power at the typical corner (1.20 V, 25 C),
so the drop and current are those of the typical corner. The chip draws
293.90 mW there, of which each partition takes 65.95 mW.

The drop analysis is static and resistive, so the drop is linear in the
current. The drop at 1.25 times the power is therefore 1.25 times the drop
that sign-off reports, and the reports scale it so. The partition is fed at
the top's TopVia2 arrays over its TopMetal1 straps (585 points on ``VDD``,
612 on ``VSS``), and the top at the core-side pins of its twelve core supply
pads (16 and 19 points). Each report lists its feed points.

.. list-table:: Static drop at 1.25 times the peak-workload power, of 1.20 V
   :header-rows: 1
   :widths: 14 10 14 12 10 40

   * - Level
     - Rail
     - Drop
     - Share
     - Limit
     - Worst place (um)
   * - partition
     - VDD
     - 1.32 mV
     - 0.110%
     - 0.5%
     - ``beam_data_q[13]$_DFF_PN0_`` (1299.8, 634.5)
   * - partition
     - VSS
     - 1.26 mV
     - 0.105%
     - 0.5%
     - ``clkbuf_leaf_1_clk_core`` (958.8, 630.9)
   * - top
     - VDD
     - 17.69 mV
     - 1.475%
     - 1.5%
     - ``clkbuf_leaf_3__1004_`` (2100.1, 2520.8)
   * - top
     - VSS
     - 11.51 mV
     - 0.959%
     - 1.5%
     - ``rebuffer2051`` (757.4, 2033.9)
   * - chip
     - VDD
     - 19.01 mV
     - 1.585%
     - 2.0%
     - the top's worst point with the partition's added
   * - chip
     - VSS
     - 12.77 mV
     - 1.064%
     - 2.0%
     - the same

The chip's figure adds the partition's worst drop from its feed points to the
top's worst drop. That bounds the drop at any cell, because no feed point of
a partition lies lower than the top's worst point.

Current density is judged per um of width for grid wires and per cut for
vias, against 70% of ``DCCURRENTDENSITY`` in the kit's technology LEF. The
table gives the worst item of each layer over both rails, as a share of that
70%. The reports give the rail, the density and the place of each.

.. list-table:: Current density at 1.25 times the peak-workload power
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Partition
     - Top
   * - Metal1
     - 27.5% (VDD rail, 0.193 mA/um)
     - 44.7% (VDD rail, 0.313 mA/um)
   * - Via1 to Via4
     - 5.0%
     - 5.9%
   * - Metal4
     - 0.1%
     -
   * - Metal5
     - 0.0%
     -
   * - TopVia1
     - 3.6%
     - 8.4%
   * - TopMetal1
     - 0.5%
     - 49.0% (VSS strap at the south edge, 5.15 mA/um)
   * - TopVia2
     -
     - 46.6%
   * - TopMetal2
     -
     - 36.8%

The supply pins of standard cells and pads are the cells' own metal and are
listed in the reports but not judged. The top's figures include the current
that passes along the partitions' TopMetal1 pins between its TopMetal2 straps.
