include = "signoff/tiller_trk.limits.toml"
design = "designs/tiller_trk_wrap.json"

# The chip revision in ID and the partitions of the ECO level, as a functional
# ECO on the routed top of release 2.1. The functional constraints add the
# rise of spi_cs_n 1 ns after the last rising edge of spi_sclk.
[files]
synth = "build/tiller_trk_wrap/synth.v"
def = "build/tiller_trk_wrap/final.def"
gds = "build/tiller_trk_wrap/final.gds"

# Every cell, pad and partition of release 2.1 stays in place with its clock
# tree
[frozen]
start = "build/tiller_trk/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds two cells (named wrap_*) that give the ID register's two low bits their new values and moves no cell of release 2.1; no metal layer is frozen, since the router lays out the changed nets again"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "trk_partition"
lef = "build/trk_partition_wrap/abstract/trk_partition.lef"
gds = "build/trk_partition_wrap/final.gds"
# The partition's own run is that of its wrap configuration
report = "build/signoff/trk_partition_wrap/report.json"
lib = { slow = "build/trk_partition_wrap/abstract/trk_partition_slow.lib", fast = "build/trk_partition_wrap/abstract/trk_partition_fast.lib", typical = "build/trk_partition_wrap/abstract/trk_partition_typ.lib" }

[[mode]]
name = "func"
sdc = ["build/wrap/constraints/tiller_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiller_trk_shift.sdc"]

# Pad cells are timed from the I/O library at the core voltage of each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The board's 10 pF lies beyond the output pads' Liberty limits, though
# within the range of their tables
[[timing.macro_pin]]
name = ["u_pad_irq.u_cell/pad", "u_pad_epoch.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "the board load of 10 pF exceeds the pad's 2.63 pF Liberty limit but lies within its 30 pF tables"

# A stuck data bit in every code SRAM, which the memory BIST must report. The
# patched sources are made again from the faulty RTL.
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
build = "make wrap-sources"
fails = "bench"

# The bench of release 2.2 on the RTL of 2.1, which reads ID 0x54524B01 and
# has no DUMP_STATUS
[[fault]]
name = "release_2_1_rtl"
build = "cp -r rtl/. build/wrap/rtl/"
fails = "bench"

# WRAP stuck at 0, set by the last slot alone, and not restarted at the dump
[[fault]]
patch = "tests/faults/wrap_stuck_zero.patch"
fails = "bench:run/test=wrap"

[[fault]]
patch = "tests/faults/wrap_last_slot.patch"
fails = "bench:run/test=wrap"

[[fault]]
patch = "tests/faults/wrap_no_restart.patch"
fails = "bench:run/test=wrap"

# Integrators that saturate in place of wrapping, and WRAP kept through
# CHANNEL_RESET
[[fault]]
patch = "tests/faults/wrap_saturate.patch"
fails = "bench:run/test=wrap"

[[fault]]
patch = "tests/faults/wrap_reset_kept.patch"
fails = "bench:run/test=wrap"

# Every write flags the code fetch, as in release 2.1, so a write just
# before the epoch puts off an armed channel's start
[[fault]]
patch = "tests/faults/armed_clear_every_write.patch"
fails = "bench:run/test=armed"

# The pad ring's cells and bond pads have no LEF among the kit's default views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain passes a lockup latch where it leaves one clock tree for another, so that shift holds across the skew between the trees"

# Test mode resets and static inputs
# In test mode rst_n reaches every register straight, past the reset
# synchronizers and soft resets, and the tester holds it high through a shift.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every asynchronous reset straight from rst_n, which the tester holds high for the whole shift, so no register leaves reset during it"

[[crossing]]
scheme = "static"
from = ["spi_mosi"]
modes = ["shift"]
reason = "in shift the SPI registers load their scan inputs, and the tester holds spi_mosi steady"

# Chip reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
modes = ["func"]
reason = "rst_n is released while spi_cs_n is high, so the frame logic stays in reset and every SPI handshake register, the acknowledge synchronizer included, has its reset value at its input and keeps it on a spi_sclk edge near the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is released to the core and sample clocks through two-stage reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_top_regs.fe_reset"]
modes = ["func"]
reason = "FE_RESET is a core register that resets the sample domain through that domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["func"]
reason = "the SPI frame logic is reset while spi_cs_n is high and released directly by its falling edge, which the constraints time as a recovery check against the first rising edge of spi_sclk"

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow"]
reason = "sticky overflow flag of the write side, a level that stays set until a front-end reset"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, at least two core cycles earlier"

# SPI request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request_toggle", "u_reg_master.ack_toggle"]
reason = "request and acknowledge toggles of the SPI handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi.request_write", "u_spi.request_address", "u_spi.request_wdata"]
reason = "the SPI holding register is loaded before the request toggle flips and stays until the acknowledge returns, and the core copies it only when the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_master.response_rdata"]
reason = "the read data is held from the acknowledge toggle until the next request, and the SPI side loads it only once the synchronized acknowledge matches its request"

# Scan chain into the partitions
[[crossing]]
scheme = "static"
from = ["scan_lockup_*"]
to = ["u_part_nw.scan_in"]
reason = "the partition's scan inputs are read only while scan_en is high, and functional mode holds scan_en low"

# Scan stitched in the layout
[[inserted]]
hold = { scan_en = 0, "u_part_nw/scan_in*" = 0 }
stage = "layout"
reason = "the top's own flops become scan flops and join the chains after placement, between sample_data[2:0] and the first partition's scan_in, which the partition reads only while scan_en is high"

# Targets of release 2.2
# Chip power at the typical corner over the tracking window, each partition
# counted with its own run's power, within 2 mW of release 2.1 (210.5 mW,
# run T11)
[[goal]]
figure = "power_mw"
min = 208.5
max = 212.5

# The top's drop at the workload's power, on its worse rail
[[goal]]
figure = "ir_drop_pct"
max = 0.9

# The chip's drop at 1.25 times the workload's power, with the partition's
# worse rail typed in from the whole partition run of trial X6 (0.081%).
# The power report of make power-reports adds the two levels rail by rail
# from the runs themselves.
[[goal]]
figure = "chip_drop_pct"
value = "1.25 * (ir_drop_pct + 0.081)"
max = 1.4

# Functional setup margin for metal fill, shift setup, and hold in both modes
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0

# Workload power over tracking, fed at the twelve core supply pads
[power]
# The window covers the epochs in which all 24 channels track
from_ns = "tracking_start_ns"
to_ns = "tracking_end_ns"
# Generated by scripts/feed_points.py from the top layout (make feed-points). Do not edit by hand.
# Centre of the overlap of each ring joint with the core-side supply pin of a core supply pad,
# on the joint's layer, in die coordinates, ordered by pad name and then along the pad's edge
sources.VDD = [
  ["TopMetal2", 3592.000, 1128.880], ["TopMetal2", 3592.000, 1168.880], ["TopMetal2", 2072.668, 3177.000], ["TopMetal2", 2096.000, 3177.000],
  ["TopMetal2", 2119.332, 3177.000], ["TopMetal2", 3397.668, 3177.000], ["TopMetal2", 3421.000, 3177.000], ["TopMetal2", 3444.332, 3177.000],
  ["TopMetal2", 791.668, 289.000], ["TopMetal2", 815.000, 289.000], ["TopMetal2", 838.332, 289.000], ["TopMetal2", 2072.668, 289.000],
  ["TopMetal2", 2096.000, 289.000], ["TopMetal2", 2119.332, 289.000], ["TopMetal2", 289.000, 968.880], ["TopMetal2", 289.000, 1008.880],
]
sources.VSS = [
  ["TopMetal2", 3572.000, 1228.880], ["TopMetal2", 3572.000, 1268.880], ["TopMetal1", 2154.668, 3157.000], ["TopMetal1", 2174.000, 3157.000],
  ["TopMetal1", 2193.332, 3157.000], ["TopMetal1", 2218.000, 3157.000], ["TopMetal1", 3476.500, 3157.000], ["TopMetal1", 3496.000, 3157.000],
  ["TopMetal1", 3513.640, 3157.000], ["TopMetal1", 3533.780, 3157.000], ["TopMetal1", 873.500, 309.000], ["TopMetal1", 896.000, 309.000],
  ["TopMetal1", 913.000, 309.000], ["TopMetal1", 937.500, 309.000], ["TopMetal1", 2154.668, 309.000], ["TopMetal1", 2174.000, 309.000],
  ["TopMetal1", 2193.332, 309.000], ["TopMetal1", 2218.000, 309.000], ["TopMetal2", 309.000, 1068.880], ["TopMetal2", 309.000, 1108.880],
]
# End of the generated feed points
