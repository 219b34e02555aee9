include = "signoff/trk_partition.limits.toml"
design = "designs/trk_partition.json"

[files]
synth = "build/trk_partition/synth.v"
def = "build/trk_partition/final.def"
gds = "build/trk_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/trk_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_partition_shift.sdc"]

# Each side of the boundary takes at most 40% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_8"
load_ff = 20
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low"

# The shared bench holds the chip top, whose pad cells come from the I/O
# library at the core voltage of each corner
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

# A stuck data bit in every code SRAM, which the memory BIST must report
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"
