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
It stops at once if one of those files is missing.

The chip's views are built from the top in ``build/tiller_trk`` and its own
sign-off run in ``build/signoff/tiller_trk``, judged by
``signoff/tiller_trk.toml``. The partition's views are those that the top's
sign-off run read. The figures in this document are those of release 2.1,
from the partition's run P12 and the top's run T11, which passed with the
release bars in one ``make release RUN_NAME=P12-T11``. The hand-off folders
were built in that run, and their manifests name it. From release 2.2 the
hand-off is built from the ECO levels (``build/trk_partition_wrap``,
``build/tiller_trk_wrap`` and their runs under
``signoff/trk_partition_wrap.toml`` and ``signoff/tiller_trk_wrap.toml``),
and its manifests name the release's runs.

To hand off another top, set ``HANDOFF_TOP_BUILD``, ``HANDOFF_TOP_RUN_DIR``
and ``HANDOFF_TOP_CONFIG`` to its folder, its sign-off run and its
configuration. The power reports follow the same variables. Give the name of
the run that built the layouts, as the run table names it, so that the
manifests carry it:

::

   make handoff HANDOFF_RUN=NAME THREADS=2

You can point ``BUILD`` at a finished build elsewhere. Only the folders
``handoff/`` and ``power/`` are written inside it. In release 2.0 the whole
hand-off took about 1 minute 50 s, with the layout sessions on four threads.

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
     - the final netlist with supply ports, for LVS at the next level, proved
       equal to the database that the LVS of sign-off compared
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

Netlists with supply ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The LVS check of sign-off extracts the GDS and holds every pin of every
instance, and every port, to the net that the database of its run gives it.
That database is the DEF that the run read. ``make handoff`` writes the
``.pg.v`` from the level's final database and then compares it with the
database that the LVS of the level's sign-off run compared, as the run
dumped it. Every instance must be there with the same master, every pin of
its master on the same net, supply pins included, and every port on the
same net. A net of the netlist takes the database net of the same name, or
else that of its first pin, and no database net may be split among several
nets of the netlist. The run's verdict must be SIGNOFF PASS, its LVS check
must have passed, and its dump must hold the instances and ports that the
check reports as compared. Any difference fails the hand-off.

.. list-table:: Netlists with supply ports against the LVS of runs P12 and T11
   :header-rows: 1
   :widths: 20 16 24 14 12 14

   * - Level
     - Instances
     - Pin connections
     - Supply pins
     - Nets
     - Ports
   * - ``trk_partition``
     - 99,065
     - 337,590
     - 198,136
     - 37,796
     - 122
   * - ``tiller_trk``
     - 107,264
     - 270,127
     - 214,982
     - 15,691
     - 39

On the layouts of release 2.1, no net names had to be mapped
between the netlists. The partition instances of the chip's netlist are
compared at their pins, as LVS treats them. ``make handoff-netlist-fault`` moves the first ``VDD`` pin of a
cell in a copy of the chip's ``.pg.v`` to ``VSS`` and shows the comparison
failing on it.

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
board designer. It is written from the flat chip, that is the top's final
netlist with the partition's final netlist under each of the four instances
and sign-off's extraction of both levels at the corner of the view. The
partition's own timing views are not read for it, because they hold the
layout flow's extraction, which on the layouts of release 1.1 left the
``clk_core`` insertion delays up to 57.5 ps short of flat timing at the slow
corner. Each corner is written in a
session of its own, with the standard cell, I/O and SRAM views of that corner
alone, because a session with several corners would give every view the slow
delays. The pads are timed from the kit's I/O library, as sign-off times
them, with the chip's functional constraints. The supply ports are taken
from the top's final database, because the netlists have none.

On the layouts of release 2.0 a session links the top's 107,441 cell
instances and 99,494 in each partition, 505,417 in all, and writes the model
in 10 to 12 s. With the partitions inside the model, the minimum period of
``clk_core`` includes their register-to-register paths. It is 6.323 ns at the
slow corner, 3.942 ns at the typical corner and 2.636 ns at the fast corner.
A model that
read the partition's timing views instead saw the top's paths alone and gave
5.568, 3.384 and 2.226 ns on the release 1.0 top (T8).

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
     - minimum period, pulse width, earliest and latest insertion delay

The constraints bound ``irq`` and ``epoch`` at 10 ns from their registers
with an exception that the model cannot hold, so their arcs give the plain
delay from the clock pin to the pad. ``scan_en`` and ``test_mode`` have no
arcs, because functional mode holds them.

The timing model writer states every supply at the core voltage of its
corner. ``make handoff`` therefore sets ``IOVDD`` and ``IOVSS`` to the
voltages of the kit's I/O library of the same corner, and relates every signal
pin to them, because each port is the bond pad of an I/O cell. It stops if
the written model lacks one of the four supplies or is of another corner.

.. list-table:: Supplies of the chip's Liberty
   :header-rows: 1
   :widths: 16 44 13 13 14

   * - View
     - I/O library
     - ``VDD``
     - ``IOVDD``
     - ``VSS``, ``IOVSS``
   * - ``_slow.lib``
     - ``sg13g2_io_slow_1p08V_3p0V_125C``
     - 1.08 V
     - 3.0 V
     - 0 V
   * - ``_typ.lib``
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
     - 1.20 V
     - 3.3 V
     - 0 V
   * - ``_fast.lib``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``
     - 1.32 V
     - 3.6 V
     - 0 V

Pad arcs against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-pad-arcs`` compares every arc of the chip's Liberty with the
same quantity timed on the flat chip, that is the top's netlist with the
partition's netlist under each instance and the sign-off extraction of both
levels at the same corner, in functional mode with the chip constraints. It
reads the flat chip as the model writer does, so it checks what the writer
makes of each path and how the tables read at the constraints' point, at
every corner of the hand-off. A setup or hold arc is the data delay from the
port less the clock delay from the clock pad, plus the register's own check,
worst over every register that the port reaches. A clock-to-out arc runs from the clock pad to the output
port, and an insertion delay from the clock pad to the latest or earliest
register clock pin. Each arc is read at the slews that the constraints'
driving cell gives the ports (0.06 to 0.21 ns) and at their 10 pF load.
The minimum period and pulse width hold no pad arc and are not compared.

The checks of the model include the 5% derates of the chip constraints. Its
delays do not, because your timer applies its own derates to the delays of
the chip cell, so set your late and early cell derates before you use them.

The tables are read by linear interpolation between their index points. At
the constraints' slews and load, the change of slope in the tables allows an
error of up to 46 ps at the slow corner (the clock-to-out tables, whose 10 pF
falls between index points at 6 and 14 pF), 32 ps at the typical corner and
24 ps at the fast corner, so the check allows 50 ps.

The check fails when an arc differs by more than that. The largest
differences on the layouts of release 2.1 are these.

.. list-table:: Chip Liberty against flat timing, layouts and sign-off extractions of runs P12 and T11
   :header-rows: 1
   :widths: 10 10 18 18 44

   * - Corner
     - Arcs
     - Checks and clock-to-out
     - Insertion delays
     - Largest difference
   * - slow
     - 129
     - 11.5 ps
     - 12.5 ps
     - latest ``sample_clk`` fall, 1.726 ns in the model, 1.714 ns flat
   * - typical
     - 129
     - 7.1 ps
     - 4.6 ps
     - late ``clk_core`` rise to ``epoch`` fall, 4.142 ns in the model,
       4.135 ns flat
   * - fast
     - 129
     - 3.9 ps
     - 3.0 ps
     - late ``spi_sclk`` rise to ``spi_miso`` fall, 2.393 ns in the model,
       2.389 ns flat

The ``clk_core`` insertion delays agree within 12.5 ps at the slow corner,
4.6 ps at the typical corner and 3.0 ps at the fast corner. Allow that much
when you balance them against other clocks.

``make handoff-pad-arcs-fault`` scales the late clock-to-out tables of
``spi_miso`` by 1.1 in a copy of the slow view, and the check reports the arc
0.645 ns apart.

Metal fill in the parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPEF files hold the routed wires alone. Metal fill is added to each
level's GDS after routing, so neither the layout flow's extraction nor that
of sign-off sees it. ``make fill-parasitics`` measures what the fill costs.
It reads the fill shapes of each level's final GDS, adds them to the level's
final database as wires of one extra net tied to ground, and extracts the
level again with the layout flow's rules, scaled as sign-off scales its own
(1.12 times the capacitance at the slow corner, 0.88 at the fast one). Each
level is then timed in both modes at the slow and fast corners, with the
constraints and timing views of its finish stage, and the chip is timed
flat with the filled parasitics of both levels, as ``make flat-timing``
times it. Functional mode holds ``scan_en`` low, as the constraints and
sign-off hold it. The same sessions without the fill give the reference,
which must match each level's finish report within 10 ps.

A grounded fill shape turns every coupling to it into capacitance to ground.
Real fill floats and adds less, so the figures below are an upper bound on
the cost of fill.

The partition is extracted with its own fill and with the chip's fill over
all four of its instances at once, and once more with its own fill alone.
The chip's fill tops up the partition's in its gaps and differs from one
instance to the next. It changes no worst slack of the partition. The top
is extracted with the whole chip's fill, less what lies more than 20 um
inside a partition. The partition's obstructions keep the top's wires
outside its outline, so fill further inside cannot couple to them. Fill
raises the summed net capacitance by 21.5% in the partition (296.5 to
360.2 pF) and by 5.7% in the top (319.6 to 337.7 pF).

.. list-table:: Worst slack without fill and its change with fill, layouts of runs P12 and T11, in ns
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Level
     - Mode
     - Corner
     - Setup
     - Change
     - Hold
     - Change
   * - partition
     - func
     - slow
     - +0.707
     - -0.208
     - +0.224
     - -0.032
   * - partition
     - func
     - fast
     - +2.528
     - -0.037
     - +0.067
     - -0.004
   * - partition
     - shift
     - slow
     - +19.381
     - -0.366
     - +0.224
     - -0.032
   * - partition
     - shift
     - fast
     - +22.068
     - -0.112
     - +0.067
     - -0.004
   * - top
     - func
     - slow
     - +0.344
     - -0.073
     - +0.354
     - +0.007
   * - top
     - func
     - fast
     - +2.933
     - -0.011
     - +0.116
     - +0.002
   * - top
     - shift
     - slow
     - +2.396
     - -0.118
     - +0.354
     - +0.007
   * - top
     - shift
     - fast
     - +6.979
     - -0.032
     - +0.116
     - +0.002
   * - flat chip
     - func
     - slow
     - +0.344
     - -0.073
     - +0.323
     - +0.014
   * - flat chip
     - func
     - fast
     - +2.933
     - -0.011
     - +0.103
     - +0.001
   * - flat chip
     - shift
     - slow
     - +2.396
     - -0.167
     - +0.323
     - +0.014
   * - flat chip
     - shift
     - fast
     - +6.954
     - -0.082
     - +0.103
     - +0.001

In functional mode fill costs at most 0.208 ns of setup slack, at the
partition's slow corner. Shift mode loses up to 0.366 ns, and hold changes
by at most 0.032 ns. With the fill counted, functional setup at the slow
corner is +0.498 ns in the partition, +0.271 ns at the top and +0.271 ns
flat, and the check holds each of them to at least +0.15 ns. If you place
the partition with a fill of your own, allow 0.21 ns of functional setup at
the slow corner for it, the largest cost measured here.

``make fill-parasitics`` takes about 3 minutes on four threads, most of it
in reading the chip's fill, and writes its table into
``build/fill_rc/fill_rc.tsv``. It fails when a metal of a level holds no
fill, when the reference departs from the finish report, when the fill adds
no capacitance, when functional setup with fill at the slow corner is under
+0.15 ns, or when any other worst slack with fill is negative. It also
fails when a fill shape touches a wire of the database, as it does on a GDS
that was streamed before the database last changed.
``make fill-parasitics-fault`` sizes the buffers and inverters of the
partition's ten worst paths of each path group down to drive 1 in a copy of
its layout, routes and fills the copy again, and the check fails on its
setup with fill.
``make fill-parasitics-nofill-fault`` gives the check the partition's
stream from before its fill, and it fails there too. The check measures the
top in ``build/tiller_trk`` by default. Set ``FILL_RC_TOP`` to the folder of
another top to measure that one.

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
content differs from what the sign-off run read. The run name is
``RUN_NAME`` from make's command line, which ``make release`` requires
(``make release RUN_NAME=P12-T11``). Other builds take the name of the build
folder. You can check a received
file with ``sha256sum`` against its entry.

``signed_off`` compares files with the inputs that sign-off recorded. The
``.def`` and ``.gds`` of each level must equal those that the level's own
sign-off run judged. The partition's ``.lef``, its three Liberty views and
its ``.gds`` must equal those that the top's sign-off run read, as its
configuration names them.

``supply_netlist`` names the sign-off run whose LVS the ``.pg.v`` stands on,
with its folder, verdict, LVS result and the counts of the comparison above.
The ``.pg.v`` must be the file that was compared, and the run must be the
level's own sign-off run of the manifest. ``make handoff`` fails on any difference,
and ``make handoff-manifest-fault`` shows it failing on a partition folder
whose LEF has lost its obstructions.

Power reports
-------------

``make power-reports`` writes the drop and current density reports of each
level into its hand-off folder, and ``make handoff`` runs it. The figures are
those of the sign-off runs, at 1.25 times the peak-workload power. The figures
below are those of runs P12 and T11.

The peak workload is the tracking window of the sign-off workload run
(``test=workload``, functional mode, 2,248,002 to 3,036,099 ns), in which all
24 channels track noise-like samples on every antenna while the dumps are
read at each epoch. Every correlator and integrator then toggles in every
cycle, while the configuration before the window and the read-back after it
draw less. Sign-off measures this power at the typical corner (1.20 V, 25 C),
so the drop and current are those of the typical corner. The chip draws
210.49 mW there, of which each partition takes 46.18 mW. The goal is at
most 250 mW, against the 293.92 mW of release 1.1 and the 209.21 mW of
release 2.0.

The drop analysis is static and resistive, so the drop is linear in the
current. The drop at 1.25 times the power is therefore 1.25 times the drop
that sign-off reports, and the reports scale it so. The partition is fed at
the top's TopVia2 arrays over its TopMetal1 straps (550 points on ``VDD``,
594 on ``VSS``), and the top at the core-side pins of its twelve core supply
pads (16 and 20 points). Each report lists its feed points.

.. list-table:: Static drop at 1.25 times the peak-workload power, of 1.20 V, runs P12 and T11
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
     - 1.034 mV
     - 0.0861%
     - 0.5%
     - ``clkbuf_leaf_75_clk_core`` (1287.82, 559.93)
   * - partition
     - VSS
     - 0.919 mV
     - 0.0766%
     - 0.5%
     - ``_28779_`` (965.76, 578.05)
   * - top
     - VDD
     - 8.328 mV
     - 0.6940%
     - 1.5%
     - ``clkbuf_5_1__f__1004_`` (2099.50, 2430.99)
   * - top
     - VSS
     - 8.139 mV
     - 0.6782%
     - 1.5%
     - ``boundary_diode_153`` (2095.92, 2434.32)
   * - chip
     - VDD
     - 9.361 mV
     - 0.7801%
     - 2.0%
     - the top's worst point with the partition's added
   * - chip
     - VSS
     - 9.057 mV
     - 0.7548%
     - 2.0%
     - the same

The chip's figure adds the partition's worst drop from its feed points to the
top's worst drop. That bounds the drop at any cell, because no feed point of
a partition lies lower than the top's worst point.

Releases 2.0 and 2.1 also have goals below these limits: a top drop of at most 0.9% on
each rail at the workload's power, which is 1.125% at 1.25 times, and a chip
drop of at most 1.4% on each rail at 1.25 times.

Current density is judged per um of width for grid wires and per cut for
vias, against 70% of ``DCCURRENTDENSITY`` in the kit's technology LEF. The
table gives the worst item of each layer over both rails, as a share of that
70%. The reports give the rail, the density and the place of each.

.. list-table:: Current density at 1.25 times the peak-workload power, runs P12 and T11
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Partition
     - Top
   * - Metal1
     - 22.5% (VDD)
     - 54.3% (VDD)
   * - Via1 to Via4
     - 4.0% (VDD)
     - 8.3% (VDD)
   * - Metal4
     - 0.1% (VDD)
     -
   * - Metal5
     - 0.0% (VDD)
     - 6.6% (VDD)
   * - TopVia1
     - 2.8% (VDD)
     - 11.9% (VDD)
   * - TopMetal1
     - 0.5% (VDD)
     - 36.2% (VSS)
   * - TopVia2
     -
     - 29.2% (VSS)
   * - TopMetal2
     -
     - 20.6% (VDD)

The supply pins of standard cells and pads are the cells' own metal and are
listed in the reports but not judged. The top's figures include the current
that passes along the partitions' TopMetal1 pins between its TopMetal2 straps.
