include = "signoff/tiller_trk.limits.toml"
design = "designs/tiller_trk.json"

[files]
synth = "build/tiller_trk/synth.v"
def = "build/tiller_trk/final.def"
gds = "build/tiller_trk/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "trk_partition"
lef = "build/trk_partition/abstract/trk_partition.lef"
gds = "build/trk_partition/final.gds"
lib = { slow = "build/trk_partition/abstract/trk_partition_slow.lib", fast = "build/trk_partition/abstract/trk_partition_fast.lib", typical = "build/trk_partition/abstract/trk_partition_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tiller_trk_func.sdc"]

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

# A stuck data bit in every code SRAM, which the memory BIST must report
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"
