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

# Workload power over tracking, fed where the top's TopMetal2 straps cross the
# partition's TopMetal1 pins

[power]
# The window covers the epochs in which all 24 channels track
from_ns = "tracking_start_ns"
to_ns = "tracking_end_ns"
# The top's TopVia2 arrays over u_part_sw and u_part_se (MX, R180), in partition
# coordinates. They give a drop 0.001 points above the pattern of u_part_nw and
# u_part_ne, whose rows lie 14.82 um lower.
sources.VDD = [
  ["TopMetal1", 59.100, 36.380], ["TopMetal1", 59.100, 76.380], ["TopMetal1", 59.100, 116.380], ["TopMetal1", 59.100, 156.380],
  ["TopMetal1", 59.100, 196.380], ["TopMetal1", 59.100, 236.380], ["TopMetal1", 59.100, 276.380], ["TopMetal1", 59.100, 316.380],
  ["TopMetal1", 59.100, 356.380], ["TopMetal1", 59.100, 396.380], ["TopMetal1", 59.100, 436.380], ["TopMetal1", 59.100, 476.380],
  ["TopMetal1", 59.100, 516.380], ["TopMetal1", 59.100, 556.380], ["TopMetal1", 59.100, 596.380], ["TopMetal1", 59.100, 636.380],
  ["TopMetal1", 59.100, 676.380], ["TopMetal1", 59.100, 716.380], ["TopMetal1", 59.100, 756.380], ["TopMetal1", 59.100, 796.380],
  ["TopMetal1", 59.100, 836.380], ["TopMetal1", 59.100, 876.380], ["TopMetal1", 59.100, 916.380], ["TopMetal1", 59.100, 956.380],
  ["TopMetal1", 59.100, 996.380], ["TopMetal1", 59.100, 1036.380], ["TopMetal1", 59.100, 1076.380], ["TopMetal1", 59.100, 1116.380],
  ["TopMetal1", 59.100, 1156.380], ["TopMetal1", 59.100, 1196.380], ["TopMetal1", 59.100, 1236.380], ["TopMetal1", 59.100, 1276.380],
  ["TopMetal1", 59.100, 1316.380], ["TopMetal1", 59.100, 1356.380], ["TopMetal1", 134.700, 36.380], ["TopMetal1", 134.700, 76.380],
  ["TopMetal1", 134.700, 116.380], ["TopMetal1", 134.700, 156.380], ["TopMetal1", 134.700, 196.380], ["TopMetal1", 134.700, 236.380],
  ["TopMetal1", 134.700, 276.380], ["TopMetal1", 134.700, 316.380], ["TopMetal1", 134.700, 356.380], ["TopMetal1", 134.700, 396.380],
  ["TopMetal1", 134.700, 436.380], ["TopMetal1", 134.700, 476.380], ["TopMetal1", 134.700, 516.380], ["TopMetal1", 134.700, 556.380],
  ["TopMetal1", 134.700, 596.380], ["TopMetal1", 134.700, 636.380], ["TopMetal1", 134.700, 676.380], ["TopMetal1", 134.700, 716.380],
  ["TopMetal1", 134.700, 756.380], ["TopMetal1", 134.700, 796.380], ["TopMetal1", 134.700, 836.380], ["TopMetal1", 134.700, 876.380],
  ["TopMetal1", 134.700, 916.380], ["TopMetal1", 134.700, 956.380], ["TopMetal1", 134.700, 996.380], ["TopMetal1", 134.700, 1036.380],
  ["TopMetal1", 134.700, 1076.380], ["TopMetal1", 134.700, 1116.380], ["TopMetal1", 134.700, 1156.380], ["TopMetal1", 134.700, 1196.380],
  ["TopMetal1", 134.700, 1236.380], ["TopMetal1", 134.700, 1276.380], ["TopMetal1", 134.700, 1316.380], ["TopMetal1", 134.700, 1356.380],
  ["TopMetal1", 210.300, 36.380], ["TopMetal1", 210.300, 76.380], ["TopMetal1", 210.300, 116.380], ["TopMetal1", 210.300, 156.380],
  ["TopMetal1", 210.300, 196.380], ["TopMetal1", 210.300, 236.380], ["TopMetal1", 210.300, 276.380], ["TopMetal1", 210.300, 316.380],
  ["TopMetal1", 210.300, 356.380], ["TopMetal1", 210.300, 396.380], ["TopMetal1", 210.300, 436.380], ["TopMetal1", 210.300, 476.380],
  ["TopMetal1", 210.300, 516.380], ["TopMetal1", 210.300, 556.380], ["TopMetal1", 210.300, 596.380], ["TopMetal1", 210.300, 636.380],
  ["TopMetal1", 210.300, 676.380], ["TopMetal1", 210.300, 716.380], ["TopMetal1", 210.300, 756.380], ["TopMetal1", 210.300, 796.380],
  ["TopMetal1", 210.300, 836.380], ["TopMetal1", 210.300, 876.380], ["TopMetal1", 210.300, 916.380], ["TopMetal1", 210.300, 956.380],
  ["TopMetal1", 210.300, 996.380], ["TopMetal1", 210.300, 1036.380], ["TopMetal1", 210.300, 1076.380], ["TopMetal1", 210.300, 1116.380],
  ["TopMetal1", 210.300, 1156.380], ["TopMetal1", 210.300, 1196.380], ["TopMetal1", 210.300, 1236.380], ["TopMetal1", 210.300, 1276.380],
  ["TopMetal1", 210.300, 1316.380], ["TopMetal1", 210.300, 1356.380], ["TopMetal1", 285.900, 36.380], ["TopMetal1", 285.900, 76.380],
  ["TopMetal1", 285.900, 116.380], ["TopMetal1", 285.900, 156.380], ["TopMetal1", 285.900, 196.380], ["TopMetal1", 285.900, 236.380],
  ["TopMetal1", 285.900, 276.380], ["TopMetal1", 285.900, 316.380], ["TopMetal1", 285.900, 356.380], ["TopMetal1", 285.900, 396.380],
  ["TopMetal1", 285.900, 436.380], ["TopMetal1", 285.900, 476.380], ["TopMetal1", 285.900, 516.380], ["TopMetal1", 285.900, 556.380],
  ["TopMetal1", 285.900, 596.380], ["TopMetal1", 285.900, 636.380], ["TopMetal1", 285.900, 676.380], ["TopMetal1", 285.900, 716.380],
  ["TopMetal1", 285.900, 756.380], ["TopMetal1", 285.900, 796.380], ["TopMetal1", 285.900, 836.380], ["TopMetal1", 285.900, 876.380],
  ["TopMetal1", 285.900, 916.380], ["TopMetal1", 285.900, 956.380], ["TopMetal1", 285.900, 996.380], ["TopMetal1", 285.900, 1036.380],
  ["TopMetal1", 285.900, 1076.380], ["TopMetal1", 285.900, 1116.380], ["TopMetal1", 285.900, 1156.380], ["TopMetal1", 285.900, 1196.380],
  ["TopMetal1", 285.900, 1236.380], ["TopMetal1", 285.900, 1276.380], ["TopMetal1", 285.900, 1316.380], ["TopMetal1", 285.900, 1356.380],
  ["TopMetal1", 361.500, 36.380], ["TopMetal1", 361.500, 76.380], ["TopMetal1", 361.500, 116.380], ["TopMetal1", 361.500, 156.380],
  ["TopMetal1", 361.500, 196.380], ["TopMetal1", 361.500, 236.380], ["TopMetal1", 361.500, 276.380], ["TopMetal1", 361.500, 316.380],
  ["TopMetal1", 361.500, 356.380], ["TopMetal1", 361.500, 396.380], ["TopMetal1", 361.500, 436.380], ["TopMetal1", 361.500, 476.380],
  ["TopMetal1", 361.500, 516.380], ["TopMetal1", 361.500, 556.380], ["TopMetal1", 361.500, 596.380], ["TopMetal1", 361.500, 636.380],
  ["TopMetal1", 361.500, 676.380], ["TopMetal1", 361.500, 716.380], ["TopMetal1", 361.500, 756.380], ["TopMetal1", 361.500, 796.380],
  ["TopMetal1", 361.500, 836.380], ["TopMetal1", 361.500, 876.380], ["TopMetal1", 361.500, 916.380], ["TopMetal1", 361.500, 956.380],
  ["TopMetal1", 361.500, 996.380], ["TopMetal1", 361.500, 1036.380], ["TopMetal1", 361.500, 1076.380], ["TopMetal1", 361.500, 1116.380],
  ["TopMetal1", 361.500, 1156.380], ["TopMetal1", 361.500, 1196.380], ["TopMetal1", 361.500, 1236.380], ["TopMetal1", 361.500, 1276.380],
  ["TopMetal1", 361.500, 1316.380], ["TopMetal1", 361.500, 1356.380], ["TopMetal1", 437.100, 36.380], ["TopMetal1", 437.100, 76.380],
  ["TopMetal1", 437.100, 116.380], ["TopMetal1", 437.100, 156.380], ["TopMetal1", 437.100, 196.380], ["TopMetal1", 437.100, 236.380],
  ["TopMetal1", 437.100, 276.380], ["TopMetal1", 437.100, 316.380], ["TopMetal1", 437.100, 356.380], ["TopMetal1", 437.100, 396.380],
  ["TopMetal1", 437.100, 436.380], ["TopMetal1", 437.100, 476.380], ["TopMetal1", 437.100, 516.380], ["TopMetal1", 437.100, 556.380],
  ["TopMetal1", 437.100, 596.380], ["TopMetal1", 437.100, 636.380], ["TopMetal1", 437.100, 676.380], ["TopMetal1", 437.100, 716.380],
  ["TopMetal1", 437.100, 756.380], ["TopMetal1", 437.100, 796.380], ["TopMetal1", 437.100, 836.380], ["TopMetal1", 437.100, 876.380],
  ["TopMetal1", 437.100, 916.380], ["TopMetal1", 437.100, 956.380], ["TopMetal1", 437.100, 996.380], ["TopMetal1", 437.100, 1036.380],
  ["TopMetal1", 437.100, 1076.380], ["TopMetal1", 437.100, 1116.380], ["TopMetal1", 437.100, 1156.380], ["TopMetal1", 437.100, 1196.380],
  ["TopMetal1", 437.100, 1236.380], ["TopMetal1", 437.100, 1276.380], ["TopMetal1", 437.100, 1316.380], ["TopMetal1", 437.100, 1356.380],
  ["TopMetal1", 512.700, 36.380], ["TopMetal1", 512.700, 76.380], ["TopMetal1", 512.700, 116.380], ["TopMetal1", 512.700, 156.380],
  ["TopMetal1", 512.700, 196.380], ["TopMetal1", 512.700, 236.380], ["TopMetal1", 512.700, 276.380], ["TopMetal1", 512.700, 316.380],
  ["TopMetal1", 512.700, 356.380], ["TopMetal1", 512.700, 396.380], ["TopMetal1", 512.700, 436.380], ["TopMetal1", 512.700, 476.380],
  ["TopMetal1", 512.700, 516.380], ["TopMetal1", 512.700, 556.380], ["TopMetal1", 512.700, 596.380], ["TopMetal1", 512.700, 636.380],
  ["TopMetal1", 512.700, 676.380], ["TopMetal1", 512.700, 716.380], ["TopMetal1", 512.700, 756.380], ["TopMetal1", 512.700, 796.380],
  ["TopMetal1", 512.700, 836.380], ["TopMetal1", 512.700, 876.380], ["TopMetal1", 512.700, 916.380], ["TopMetal1", 512.700, 956.380],
  ["TopMetal1", 512.700, 996.380], ["TopMetal1", 512.700, 1036.380], ["TopMetal1", 512.700, 1076.380], ["TopMetal1", 512.700, 1116.380],
  ["TopMetal1", 512.700, 1156.380], ["TopMetal1", 512.700, 1196.380], ["TopMetal1", 512.700, 1236.380], ["TopMetal1", 512.700, 1276.380],
  ["TopMetal1", 512.700, 1316.380], ["TopMetal1", 512.700, 1356.380], ["TopMetal1", 588.300, 36.380], ["TopMetal1", 588.300, 76.380],
  ["TopMetal1", 588.300, 116.380], ["TopMetal1", 588.300, 156.380], ["TopMetal1", 588.300, 196.380], ["TopMetal1", 588.300, 236.380],
  ["TopMetal1", 588.300, 276.380], ["TopMetal1", 588.300, 316.380], ["TopMetal1", 588.300, 356.380], ["TopMetal1", 588.300, 396.380],
  ["TopMetal1", 588.300, 436.380], ["TopMetal1", 588.300, 476.380], ["TopMetal1", 588.300, 516.380], ["TopMetal1", 588.300, 556.380],
  ["TopMetal1", 588.300, 596.380], ["TopMetal1", 588.300, 636.380], ["TopMetal1", 588.300, 676.380], ["TopMetal1", 588.300, 716.380],
  ["TopMetal1", 588.300, 756.380], ["TopMetal1", 588.300, 796.380], ["TopMetal1", 588.300, 836.380], ["TopMetal1", 588.300, 876.380],
  ["TopMetal1", 588.300, 916.380], ["TopMetal1", 588.300, 956.380], ["TopMetal1", 588.300, 996.380], ["TopMetal1", 588.300, 1036.380],
  ["TopMetal1", 588.300, 1076.380], ["TopMetal1", 588.300, 1116.380], ["TopMetal1", 588.300, 1156.380], ["TopMetal1", 588.300, 1196.380],
  ["TopMetal1", 588.300, 1236.380], ["TopMetal1", 588.300, 1276.380], ["TopMetal1", 588.300, 1316.380], ["TopMetal1", 588.300, 1356.380],
  ["TopMetal1", 663.900, 36.380], ["TopMetal1", 663.900, 76.380], ["TopMetal1", 663.900, 116.380], ["TopMetal1", 663.900, 156.380],
  ["TopMetal1", 663.900, 196.380], ["TopMetal1", 663.900, 236.380], ["TopMetal1", 663.900, 276.380], ["TopMetal1", 663.900, 316.380],
  ["TopMetal1", 663.900, 356.380], ["TopMetal1", 663.900, 396.380], ["TopMetal1", 663.900, 436.380], ["TopMetal1", 663.900, 476.380],
  ["TopMetal1", 663.900, 516.380], ["TopMetal1", 663.900, 556.380], ["TopMetal1", 663.900, 596.380], ["TopMetal1", 663.900, 636.380],
  ["TopMetal1", 663.900, 676.380], ["TopMetal1", 663.900, 716.380], ["TopMetal1", 663.900, 756.380], ["TopMetal1", 663.900, 796.380],
  ["TopMetal1", 663.900, 836.380], ["TopMetal1", 663.900, 876.380], ["TopMetal1", 663.900, 916.380], ["TopMetal1", 663.900, 956.380],
  ["TopMetal1", 663.900, 996.380], ["TopMetal1", 663.900, 1036.380], ["TopMetal1", 663.900, 1076.380], ["TopMetal1", 663.900, 1116.380],
  ["TopMetal1", 663.900, 1156.380], ["TopMetal1", 663.900, 1196.380], ["TopMetal1", 663.900, 1236.380], ["TopMetal1", 663.900, 1276.380],
  ["TopMetal1", 663.900, 1316.380], ["TopMetal1", 663.900, 1356.380], ["TopMetal1", 739.500, 36.380], ["TopMetal1", 739.500, 76.380],
  ["TopMetal1", 739.500, 116.380], ["TopMetal1", 739.500, 156.380], ["TopMetal1", 739.500, 196.380], ["TopMetal1", 739.500, 236.380],
  ["TopMetal1", 739.500, 276.380], ["TopMetal1", 739.500, 316.380], ["TopMetal1", 739.500, 356.380], ["TopMetal1", 739.500, 396.380],
  ["TopMetal1", 739.500, 436.380], ["TopMetal1", 739.500, 476.380], ["TopMetal1", 739.500, 516.380], ["TopMetal1", 739.500, 556.380],
  ["TopMetal1", 739.500, 596.380], ["TopMetal1", 739.500, 636.380], ["TopMetal1", 739.500, 676.380], ["TopMetal1", 739.500, 716.380],
  ["TopMetal1", 739.500, 756.380], ["TopMetal1", 739.500, 796.380], ["TopMetal1", 739.500, 836.380], ["TopMetal1", 739.500, 876.380],
  ["TopMetal1", 739.500, 916.380], ["TopMetal1", 739.500, 956.380], ["TopMetal1", 739.500, 996.380], ["TopMetal1", 739.500, 1036.380],
  ["TopMetal1", 739.500, 1076.380], ["TopMetal1", 739.500, 1116.380], ["TopMetal1", 739.500, 1156.380], ["TopMetal1", 739.500, 1196.380],
  ["TopMetal1", 739.500, 1236.380], ["TopMetal1", 739.500, 1276.380], ["TopMetal1", 739.500, 1316.380], ["TopMetal1", 739.500, 1356.380],
  ["TopMetal1", 815.100, 36.380], ["TopMetal1", 815.100, 76.380], ["TopMetal1", 815.100, 116.380], ["TopMetal1", 815.100, 156.380],
  ["TopMetal1", 815.100, 196.380], ["TopMetal1", 815.100, 236.380], ["TopMetal1", 815.100, 276.380], ["TopMetal1", 815.100, 316.380],
  ["TopMetal1", 815.100, 356.380], ["TopMetal1", 815.100, 396.380], ["TopMetal1", 815.100, 436.380], ["TopMetal1", 815.100, 476.380],
  ["TopMetal1", 815.100, 516.380], ["TopMetal1", 815.100, 556.380], ["TopMetal1", 815.100, 596.380], ["TopMetal1", 815.100, 636.380],
  ["TopMetal1", 815.100, 676.380], ["TopMetal1", 815.100, 716.380], ["TopMetal1", 815.100, 756.380], ["TopMetal1", 815.100, 796.380],
  ["TopMetal1", 815.100, 836.380], ["TopMetal1", 815.100, 876.380], ["TopMetal1", 815.100, 916.380], ["TopMetal1", 815.100, 956.380],
  ["TopMetal1", 815.100, 996.380], ["TopMetal1", 815.100, 1036.380], ["TopMetal1", 815.100, 1076.380], ["TopMetal1", 815.100, 1116.380],
  ["TopMetal1", 815.100, 1156.380], ["TopMetal1", 815.100, 1196.380], ["TopMetal1", 815.100, 1236.380], ["TopMetal1", 815.100, 1276.380],
  ["TopMetal1", 815.100, 1316.380], ["TopMetal1", 815.100, 1356.380], ["TopMetal1", 890.700, 36.380], ["TopMetal1", 890.700, 76.380],
  ["TopMetal1", 890.700, 116.380], ["TopMetal1", 890.700, 156.380], ["TopMetal1", 890.700, 196.380], ["TopMetal1", 890.700, 236.380],
  ["TopMetal1", 890.700, 276.380], ["TopMetal1", 890.700, 316.380], ["TopMetal1", 890.700, 356.380], ["TopMetal1", 890.700, 396.380],
  ["TopMetal1", 890.700, 436.380], ["TopMetal1", 890.700, 476.380], ["TopMetal1", 890.700, 516.380], ["TopMetal1", 890.700, 556.380],
  ["TopMetal1", 890.700, 596.380], ["TopMetal1", 890.700, 636.380], ["TopMetal1", 890.700, 676.380], ["TopMetal1", 890.700, 716.380],
  ["TopMetal1", 890.700, 756.380], ["TopMetal1", 890.700, 796.380], ["TopMetal1", 890.700, 836.380], ["TopMetal1", 890.700, 876.380],
  ["TopMetal1", 890.700, 916.380], ["TopMetal1", 890.700, 956.380], ["TopMetal1", 890.700, 996.380], ["TopMetal1", 890.700, 1036.380],
  ["TopMetal1", 890.700, 1076.380], ["TopMetal1", 890.700, 1116.380], ["TopMetal1", 890.700, 1156.380], ["TopMetal1", 890.700, 1196.380],
  ["TopMetal1", 890.700, 1236.380], ["TopMetal1", 890.700, 1276.380], ["TopMetal1", 890.700, 1316.380], ["TopMetal1", 890.700, 1356.380],
  ["TopMetal1", 966.300, 36.380], ["TopMetal1", 966.300, 76.380], ["TopMetal1", 966.300, 116.380], ["TopMetal1", 966.300, 156.380],
  ["TopMetal1", 966.300, 196.380], ["TopMetal1", 966.300, 236.380], ["TopMetal1", 966.300, 276.380], ["TopMetal1", 966.300, 316.380],
  ["TopMetal1", 966.300, 356.380], ["TopMetal1", 966.300, 396.380], ["TopMetal1", 966.300, 436.380], ["TopMetal1", 966.300, 476.380],
  ["TopMetal1", 966.300, 516.380], ["TopMetal1", 966.300, 556.380], ["TopMetal1", 966.300, 596.380], ["TopMetal1", 966.300, 636.380],
  ["TopMetal1", 966.300, 676.380], ["TopMetal1", 966.300, 716.380], ["TopMetal1", 966.300, 756.380], ["TopMetal1", 966.300, 796.380],
  ["TopMetal1", 966.300, 836.380], ["TopMetal1", 966.300, 876.380], ["TopMetal1", 966.300, 916.380], ["TopMetal1", 966.300, 956.380],
  ["TopMetal1", 966.300, 996.380], ["TopMetal1", 966.300, 1036.380], ["TopMetal1", 966.300, 1076.380], ["TopMetal1", 966.300, 1116.380],
  ["TopMetal1", 966.300, 1156.380], ["TopMetal1", 966.300, 1196.380], ["TopMetal1", 966.300, 1236.380], ["TopMetal1", 966.300, 1276.380],
  ["TopMetal1", 966.300, 1316.380], ["TopMetal1", 966.300, 1356.380], ["TopMetal1", 1041.900, 36.380], ["TopMetal1", 1041.900, 76.380],
  ["TopMetal1", 1041.900, 116.380], ["TopMetal1", 1041.900, 156.380], ["TopMetal1", 1041.900, 196.380], ["TopMetal1", 1041.900, 236.380],
  ["TopMetal1", 1041.900, 276.380], ["TopMetal1", 1041.900, 316.380], ["TopMetal1", 1041.900, 356.380], ["TopMetal1", 1041.900, 396.380],
  ["TopMetal1", 1041.900, 436.380], ["TopMetal1", 1041.900, 476.380], ["TopMetal1", 1041.900, 516.380], ["TopMetal1", 1041.900, 556.380],
  ["TopMetal1", 1041.900, 596.380], ["TopMetal1", 1041.900, 636.380], ["TopMetal1", 1041.900, 676.380], ["TopMetal1", 1041.900, 716.380],
  ["TopMetal1", 1041.900, 756.380], ["TopMetal1", 1041.900, 796.380], ["TopMetal1", 1041.900, 836.380], ["TopMetal1", 1041.900, 876.380],
  ["TopMetal1", 1041.900, 916.380], ["TopMetal1", 1041.900, 956.380], ["TopMetal1", 1041.900, 996.380], ["TopMetal1", 1041.900, 1036.380],
  ["TopMetal1", 1041.900, 1076.380], ["TopMetal1", 1041.900, 1116.380], ["TopMetal1", 1041.900, 1156.380], ["TopMetal1", 1041.900, 1196.380],
  ["TopMetal1", 1041.900, 1236.380], ["TopMetal1", 1041.900, 1276.380], ["TopMetal1", 1041.900, 1316.380], ["TopMetal1", 1041.900, 1356.380],
  ["TopMetal1", 1117.500, 36.380], ["TopMetal1", 1117.500, 76.380], ["TopMetal1", 1117.500, 116.380], ["TopMetal1", 1117.500, 156.380],
  ["TopMetal1", 1117.500, 196.380], ["TopMetal1", 1117.500, 236.380], ["TopMetal1", 1117.500, 276.380], ["TopMetal1", 1117.500, 316.380],
  ["TopMetal1", 1117.500, 356.380], ["TopMetal1", 1117.500, 396.380], ["TopMetal1", 1117.500, 436.380], ["TopMetal1", 1117.500, 476.380],
  ["TopMetal1", 1117.500, 516.380], ["TopMetal1", 1117.500, 556.380], ["TopMetal1", 1117.500, 596.380], ["TopMetal1", 1117.500, 636.380],
  ["TopMetal1", 1117.500, 676.380], ["TopMetal1", 1117.500, 716.380], ["TopMetal1", 1117.500, 756.380], ["TopMetal1", 1117.500, 796.380],
  ["TopMetal1", 1117.500, 836.380], ["TopMetal1", 1117.500, 876.380], ["TopMetal1", 1117.500, 916.380], ["TopMetal1", 1117.500, 956.380],
  ["TopMetal1", 1117.500, 996.380], ["TopMetal1", 1117.500, 1036.380], ["TopMetal1", 1117.500, 1076.380], ["TopMetal1", 1117.500, 1116.380],
  ["TopMetal1", 1117.500, 1156.380], ["TopMetal1", 1117.500, 1196.380], ["TopMetal1", 1117.500, 1236.380], ["TopMetal1", 1117.500, 1276.380],
  ["TopMetal1", 1117.500, 1316.380], ["TopMetal1", 1117.500, 1356.380], ["TopMetal1", 1193.100, 36.380], ["TopMetal1", 1193.100, 76.380],
  ["TopMetal1", 1193.100, 116.380], ["TopMetal1", 1193.100, 156.380], ["TopMetal1", 1193.100, 196.380], ["TopMetal1", 1193.100, 236.380],
  ["TopMetal1", 1193.100, 276.380], ["TopMetal1", 1193.100, 316.380], ["TopMetal1", 1193.100, 356.380], ["TopMetal1", 1193.100, 396.380],
  ["TopMetal1", 1193.100, 436.380], ["TopMetal1", 1193.100, 476.380], ["TopMetal1", 1193.100, 516.380], ["TopMetal1", 1193.100, 556.380],
  ["TopMetal1", 1193.100, 596.380], ["TopMetal1", 1193.100, 636.380], ["TopMetal1", 1193.100, 676.380], ["TopMetal1", 1193.100, 716.380],
  ["TopMetal1", 1193.100, 756.380], ["TopMetal1", 1193.100, 796.380], ["TopMetal1", 1193.100, 836.380], ["TopMetal1", 1193.100, 876.380],
  ["TopMetal1", 1193.100, 916.380], ["TopMetal1", 1193.100, 956.380], ["TopMetal1", 1193.100, 996.380], ["TopMetal1", 1193.100, 1036.380],
  ["TopMetal1", 1193.100, 1076.380], ["TopMetal1", 1193.100, 1116.380], ["TopMetal1", 1193.100, 1156.380], ["TopMetal1", 1193.100, 1196.380],
  ["TopMetal1", 1193.100, 1236.380], ["TopMetal1", 1193.100, 1276.380], ["TopMetal1", 1193.100, 1316.380], ["TopMetal1", 1193.100, 1356.380],
  ["TopMetal1", 1268.700, 36.380], ["TopMetal1", 1268.700, 76.380], ["TopMetal1", 1268.700, 116.380], ["TopMetal1", 1268.700, 156.380],
  ["TopMetal1", 1268.700, 196.380], ["TopMetal1", 1268.700, 236.380], ["TopMetal1", 1268.700, 276.380], ["TopMetal1", 1268.700, 316.380],
  ["TopMetal1", 1268.700, 356.380], ["TopMetal1", 1268.700, 396.380], ["TopMetal1", 1268.700, 436.380], ["TopMetal1", 1268.700, 476.380],
  ["TopMetal1", 1268.700, 516.380], ["TopMetal1", 1268.700, 556.380], ["TopMetal1", 1268.700, 596.380], ["TopMetal1", 1268.700, 636.380],
  ["TopMetal1", 1268.700, 676.380], ["TopMetal1", 1268.700, 716.380], ["TopMetal1", 1268.700, 756.380], ["TopMetal1", 1268.700, 796.380],
  ["TopMetal1", 1268.700, 836.380], ["TopMetal1", 1268.700, 876.380], ["TopMetal1", 1268.700, 916.380], ["TopMetal1", 1268.700, 956.380],
  ["TopMetal1", 1268.700, 996.380], ["TopMetal1", 1268.700, 1036.380], ["TopMetal1", 1268.700, 1076.380], ["TopMetal1", 1268.700, 1116.380],
  ["TopMetal1", 1268.700, 1156.380], ["TopMetal1", 1268.700, 1196.380], ["TopMetal1", 1268.700, 1236.380], ["TopMetal1", 1268.700, 1276.380],
  ["TopMetal1", 1268.700, 1316.380], ["TopMetal1", 1268.700, 1356.380], ["TopMetal1", 1291.620, 36.380], ["TopMetal1", 1291.620, 76.380],
  ["TopMetal1", 1291.620, 116.380], ["TopMetal1", 1291.620, 1276.380], ["TopMetal1", 1291.620, 1316.380], ["TopMetal1", 1291.620, 1356.380],
]
sources.VSS = [
  ["TopMetal1", 21.300, 16.380], ["TopMetal1", 21.300, 56.380], ["TopMetal1", 21.300, 96.380], ["TopMetal1", 21.300, 136.380],
  ["TopMetal1", 21.300, 176.380], ["TopMetal1", 21.300, 216.380], ["TopMetal1", 21.300, 256.380], ["TopMetal1", 21.300, 296.380],
  ["TopMetal1", 21.300, 336.380], ["TopMetal1", 21.300, 376.380], ["TopMetal1", 21.300, 416.380], ["TopMetal1", 21.300, 456.380],
  ["TopMetal1", 21.300, 496.380], ["TopMetal1", 21.300, 536.380], ["TopMetal1", 21.300, 576.380], ["TopMetal1", 21.300, 616.380],
  ["TopMetal1", 21.300, 656.380], ["TopMetal1", 21.300, 696.380], ["TopMetal1", 21.300, 736.380], ["TopMetal1", 21.300, 776.380],
  ["TopMetal1", 21.300, 816.380], ["TopMetal1", 21.300, 856.380], ["TopMetal1", 21.300, 896.380], ["TopMetal1", 21.300, 936.380],
  ["TopMetal1", 21.300, 976.380], ["TopMetal1", 21.300, 1016.380], ["TopMetal1", 21.300, 1056.380], ["TopMetal1", 21.300, 1096.380],
  ["TopMetal1", 21.300, 1136.380], ["TopMetal1", 21.300, 1176.380], ["TopMetal1", 21.300, 1216.380], ["TopMetal1", 21.300, 1256.380],
  ["TopMetal1", 21.300, 1296.380], ["TopMetal1", 21.300, 1336.380], ["TopMetal1", 21.300, 1375.540], ["TopMetal1", 96.900, 16.380],
  ["TopMetal1", 96.900, 56.380], ["TopMetal1", 96.900, 96.380], ["TopMetal1", 96.900, 136.380], ["TopMetal1", 96.900, 176.380],
  ["TopMetal1", 96.900, 216.380], ["TopMetal1", 96.900, 256.380], ["TopMetal1", 96.900, 296.380], ["TopMetal1", 96.900, 336.380],
  ["TopMetal1", 96.900, 376.380], ["TopMetal1", 96.900, 416.380], ["TopMetal1", 96.900, 456.380], ["TopMetal1", 96.900, 496.380],
  ["TopMetal1", 96.900, 536.380], ["TopMetal1", 96.900, 576.380], ["TopMetal1", 96.900, 616.380], ["TopMetal1", 96.900, 656.380],
  ["TopMetal1", 96.900, 696.380], ["TopMetal1", 96.900, 736.380], ["TopMetal1", 96.900, 776.380], ["TopMetal1", 96.900, 816.380],
  ["TopMetal1", 96.900, 856.380], ["TopMetal1", 96.900, 896.380], ["TopMetal1", 96.900, 936.380], ["TopMetal1", 96.900, 976.380],
  ["TopMetal1", 96.900, 1016.380], ["TopMetal1", 96.900, 1056.380], ["TopMetal1", 96.900, 1096.380], ["TopMetal1", 96.900, 1136.380],
  ["TopMetal1", 96.900, 1176.380], ["TopMetal1", 96.900, 1216.380], ["TopMetal1", 96.900, 1256.380], ["TopMetal1", 96.900, 1296.380],
  ["TopMetal1", 96.900, 1336.380], ["TopMetal1", 96.900, 1375.540], ["TopMetal1", 172.500, 16.380], ["TopMetal1", 172.500, 56.380],
  ["TopMetal1", 172.500, 96.380], ["TopMetal1", 172.500, 136.380], ["TopMetal1", 172.500, 176.380], ["TopMetal1", 172.500, 216.380],
  ["TopMetal1", 172.500, 256.380], ["TopMetal1", 172.500, 296.380], ["TopMetal1", 172.500, 336.380], ["TopMetal1", 172.500, 376.380],
  ["TopMetal1", 172.500, 416.380], ["TopMetal1", 172.500, 456.380], ["TopMetal1", 172.500, 496.380], ["TopMetal1", 172.500, 536.380],
  ["TopMetal1", 172.500, 576.380], ["TopMetal1", 172.500, 616.380], ["TopMetal1", 172.500, 656.380], ["TopMetal1", 172.500, 696.380],
  ["TopMetal1", 172.500, 736.380], ["TopMetal1", 172.500, 776.380], ["TopMetal1", 172.500, 816.380], ["TopMetal1", 172.500, 856.380],
  ["TopMetal1", 172.500, 896.380], ["TopMetal1", 172.500, 936.380], ["TopMetal1", 172.500, 976.380], ["TopMetal1", 172.500, 1016.380],
  ["TopMetal1", 172.500, 1056.380], ["TopMetal1", 172.500, 1096.380], ["TopMetal1", 172.500, 1136.380], ["TopMetal1", 172.500, 1176.380],
  ["TopMetal1", 172.500, 1216.380], ["TopMetal1", 172.500, 1256.380], ["TopMetal1", 172.500, 1296.380], ["TopMetal1", 172.500, 1336.380],
  ["TopMetal1", 172.500, 1375.540], ["TopMetal1", 248.100, 16.380], ["TopMetal1", 248.100, 56.380], ["TopMetal1", 248.100, 96.380],
  ["TopMetal1", 248.100, 136.380], ["TopMetal1", 248.100, 176.380], ["TopMetal1", 248.100, 216.380], ["TopMetal1", 248.100, 256.380],
  ["TopMetal1", 248.100, 296.380], ["TopMetal1", 248.100, 336.380], ["TopMetal1", 248.100, 376.380], ["TopMetal1", 248.100, 416.380],
  ["TopMetal1", 248.100, 456.380], ["TopMetal1", 248.100, 496.380], ["TopMetal1", 248.100, 536.380], ["TopMetal1", 248.100, 576.380],
  ["TopMetal1", 248.100, 616.380], ["TopMetal1", 248.100, 656.380], ["TopMetal1", 248.100, 696.380], ["TopMetal1", 248.100, 736.380],
  ["TopMetal1", 248.100, 776.380], ["TopMetal1", 248.100, 816.380], ["TopMetal1", 248.100, 856.380], ["TopMetal1", 248.100, 896.380],
  ["TopMetal1", 248.100, 936.380], ["TopMetal1", 248.100, 976.380], ["TopMetal1", 248.100, 1016.380], ["TopMetal1", 248.100, 1056.380],
  ["TopMetal1", 248.100, 1096.380], ["TopMetal1", 248.100, 1136.380], ["TopMetal1", 248.100, 1176.380], ["TopMetal1", 248.100, 1216.380],
  ["TopMetal1", 248.100, 1256.380], ["TopMetal1", 248.100, 1296.380], ["TopMetal1", 248.100, 1336.380], ["TopMetal1", 248.100, 1375.540],
  ["TopMetal1", 323.700, 16.380], ["TopMetal1", 323.700, 56.380], ["TopMetal1", 323.700, 96.380], ["TopMetal1", 323.700, 136.380],
  ["TopMetal1", 323.700, 176.380], ["TopMetal1", 323.700, 216.380], ["TopMetal1", 323.700, 256.380], ["TopMetal1", 323.700, 296.380],
  ["TopMetal1", 323.700, 336.380], ["TopMetal1", 323.700, 376.380], ["TopMetal1", 323.700, 416.380], ["TopMetal1", 323.700, 456.380],
  ["TopMetal1", 323.700, 496.380], ["TopMetal1", 323.700, 536.380], ["TopMetal1", 323.700, 576.380], ["TopMetal1", 323.700, 616.380],
  ["TopMetal1", 323.700, 656.380], ["TopMetal1", 323.700, 696.380], ["TopMetal1", 323.700, 736.380], ["TopMetal1", 323.700, 776.380],
  ["TopMetal1", 323.700, 816.380], ["TopMetal1", 323.700, 856.380], ["TopMetal1", 323.700, 896.380], ["TopMetal1", 323.700, 936.380],
  ["TopMetal1", 323.700, 976.380], ["TopMetal1", 323.700, 1016.380], ["TopMetal1", 323.700, 1056.380], ["TopMetal1", 323.700, 1096.380],
  ["TopMetal1", 323.700, 1136.380], ["TopMetal1", 323.700, 1176.380], ["TopMetal1", 323.700, 1216.380], ["TopMetal1", 323.700, 1256.380],
  ["TopMetal1", 323.700, 1296.380], ["TopMetal1", 323.700, 1336.380], ["TopMetal1", 323.700, 1375.540], ["TopMetal1", 399.300, 16.380],
  ["TopMetal1", 399.300, 56.380], ["TopMetal1", 399.300, 96.380], ["TopMetal1", 399.300, 136.380], ["TopMetal1", 399.300, 176.380],
  ["TopMetal1", 399.300, 216.380], ["TopMetal1", 399.300, 256.380], ["TopMetal1", 399.300, 296.380], ["TopMetal1", 399.300, 336.380],
  ["TopMetal1", 399.300, 376.380], ["TopMetal1", 399.300, 416.380], ["TopMetal1", 399.300, 456.380], ["TopMetal1", 399.300, 496.380],
  ["TopMetal1", 399.300, 536.380], ["TopMetal1", 399.300, 576.380], ["TopMetal1", 399.300, 616.380], ["TopMetal1", 399.300, 656.380],
  ["TopMetal1", 399.300, 696.380], ["TopMetal1", 399.300, 736.380], ["TopMetal1", 399.300, 776.380], ["TopMetal1", 399.300, 816.380],
  ["TopMetal1", 399.300, 856.380], ["TopMetal1", 399.300, 896.380], ["TopMetal1", 399.300, 936.380], ["TopMetal1", 399.300, 976.380],
  ["TopMetal1", 399.300, 1016.380], ["TopMetal1", 399.300, 1056.380], ["TopMetal1", 399.300, 1096.380], ["TopMetal1", 399.300, 1136.380],
  ["TopMetal1", 399.300, 1176.380], ["TopMetal1", 399.300, 1216.380], ["TopMetal1", 399.300, 1256.380], ["TopMetal1", 399.300, 1296.380],
  ["TopMetal1", 399.300, 1336.380], ["TopMetal1", 399.300, 1375.540], ["TopMetal1", 474.900, 16.380], ["TopMetal1", 474.900, 56.380],
  ["TopMetal1", 474.900, 96.380], ["TopMetal1", 474.900, 136.380], ["TopMetal1", 474.900, 176.380], ["TopMetal1", 474.900, 216.380],
  ["TopMetal1", 474.900, 256.380], ["TopMetal1", 474.900, 296.380], ["TopMetal1", 474.900, 336.380], ["TopMetal1", 474.900, 376.380],
  ["TopMetal1", 474.900, 416.380], ["TopMetal1", 474.900, 456.380], ["TopMetal1", 474.900, 496.380], ["TopMetal1", 474.900, 536.380],
  ["TopMetal1", 474.900, 576.380], ["TopMetal1", 474.900, 616.380], ["TopMetal1", 474.900, 656.380], ["TopMetal1", 474.900, 696.380],
  ["TopMetal1", 474.900, 736.380], ["TopMetal1", 474.900, 776.380], ["TopMetal1", 474.900, 816.380], ["TopMetal1", 474.900, 856.380],
  ["TopMetal1", 474.900, 896.380], ["TopMetal1", 474.900, 936.380], ["TopMetal1", 474.900, 976.380], ["TopMetal1", 474.900, 1016.380],
  ["TopMetal1", 474.900, 1056.380], ["TopMetal1", 474.900, 1096.380], ["TopMetal1", 474.900, 1136.380], ["TopMetal1", 474.900, 1176.380],
  ["TopMetal1", 474.900, 1216.380], ["TopMetal1", 474.900, 1256.380], ["TopMetal1", 474.900, 1296.380], ["TopMetal1", 474.900, 1336.380],
  ["TopMetal1", 474.900, 1375.540], ["TopMetal1", 550.500, 16.380], ["TopMetal1", 550.500, 56.380], ["TopMetal1", 550.500, 96.380],
  ["TopMetal1", 550.500, 136.380], ["TopMetal1", 550.500, 176.380], ["TopMetal1", 550.500, 216.380], ["TopMetal1", 550.500, 256.380],
  ["TopMetal1", 550.500, 296.380], ["TopMetal1", 550.500, 336.380], ["TopMetal1", 550.500, 376.380], ["TopMetal1", 550.500, 416.380],
  ["TopMetal1", 550.500, 456.380], ["TopMetal1", 550.500, 496.380], ["TopMetal1", 550.500, 536.380], ["TopMetal1", 550.500, 576.380],
  ["TopMetal1", 550.500, 616.380], ["TopMetal1", 550.500, 656.380], ["TopMetal1", 550.500, 696.380], ["TopMetal1", 550.500, 736.380],
  ["TopMetal1", 550.500, 776.380], ["TopMetal1", 550.500, 816.380], ["TopMetal1", 550.500, 856.380], ["TopMetal1", 550.500, 896.380],
  ["TopMetal1", 550.500, 936.380], ["TopMetal1", 550.500, 976.380], ["TopMetal1", 550.500, 1016.380], ["TopMetal1", 550.500, 1056.380],
  ["TopMetal1", 550.500, 1096.380], ["TopMetal1", 550.500, 1136.380], ["TopMetal1", 550.500, 1176.380], ["TopMetal1", 550.500, 1216.380],
  ["TopMetal1", 550.500, 1256.380], ["TopMetal1", 550.500, 1296.380], ["TopMetal1", 550.500, 1336.380], ["TopMetal1", 550.500, 1375.540],
  ["TopMetal1", 626.100, 16.380], ["TopMetal1", 626.100, 56.380], ["TopMetal1", 626.100, 96.380], ["TopMetal1", 626.100, 136.380],
  ["TopMetal1", 626.100, 176.380], ["TopMetal1", 626.100, 216.380], ["TopMetal1", 626.100, 256.380], ["TopMetal1", 626.100, 296.380],
  ["TopMetal1", 626.100, 336.380], ["TopMetal1", 626.100, 376.380], ["TopMetal1", 626.100, 416.380], ["TopMetal1", 626.100, 456.380],
  ["TopMetal1", 626.100, 496.380], ["TopMetal1", 626.100, 536.380], ["TopMetal1", 626.100, 576.380], ["TopMetal1", 626.100, 616.380],
  ["TopMetal1", 626.100, 656.380], ["TopMetal1", 626.100, 696.380], ["TopMetal1", 626.100, 736.380], ["TopMetal1", 626.100, 776.380],
  ["TopMetal1", 626.100, 816.380], ["TopMetal1", 626.100, 856.380], ["TopMetal1", 626.100, 896.380], ["TopMetal1", 626.100, 936.380],
  ["TopMetal1", 626.100, 976.380], ["TopMetal1", 626.100, 1016.380], ["TopMetal1", 626.100, 1056.380], ["TopMetal1", 626.100, 1096.380],
  ["TopMetal1", 626.100, 1136.380], ["TopMetal1", 626.100, 1176.380], ["TopMetal1", 626.100, 1216.380], ["TopMetal1", 626.100, 1256.380],
  ["TopMetal1", 626.100, 1296.380], ["TopMetal1", 626.100, 1336.380], ["TopMetal1", 626.100, 1375.540], ["TopMetal1", 701.700, 16.380],
  ["TopMetal1", 701.700, 56.380], ["TopMetal1", 701.700, 96.380], ["TopMetal1", 701.700, 136.380], ["TopMetal1", 701.700, 176.380],
  ["TopMetal1", 701.700, 216.380], ["TopMetal1", 701.700, 256.380], ["TopMetal1", 701.700, 296.380], ["TopMetal1", 701.700, 336.380],
  ["TopMetal1", 701.700, 376.380], ["TopMetal1", 701.700, 416.380], ["TopMetal1", 701.700, 456.380], ["TopMetal1", 701.700, 496.380],
  ["TopMetal1", 701.700, 536.380], ["TopMetal1", 701.700, 576.380], ["TopMetal1", 701.700, 616.380], ["TopMetal1", 701.700, 656.380],
  ["TopMetal1", 701.700, 696.380], ["TopMetal1", 701.700, 736.380], ["TopMetal1", 701.700, 776.380], ["TopMetal1", 701.700, 816.380],
  ["TopMetal1", 701.700, 856.380], ["TopMetal1", 701.700, 896.380], ["TopMetal1", 701.700, 936.380], ["TopMetal1", 701.700, 976.380],
  ["TopMetal1", 701.700, 1016.380], ["TopMetal1", 701.700, 1056.380], ["TopMetal1", 701.700, 1096.380], ["TopMetal1", 701.700, 1136.380],
  ["TopMetal1", 701.700, 1176.380], ["TopMetal1", 701.700, 1216.380], ["TopMetal1", 701.700, 1256.380], ["TopMetal1", 701.700, 1296.380],
  ["TopMetal1", 701.700, 1336.380], ["TopMetal1", 701.700, 1375.540], ["TopMetal1", 777.300, 16.380], ["TopMetal1", 777.300, 56.380],
  ["TopMetal1", 777.300, 96.380], ["TopMetal1", 777.300, 136.380], ["TopMetal1", 777.300, 176.380], ["TopMetal1", 777.300, 216.380],
  ["TopMetal1", 777.300, 256.380], ["TopMetal1", 777.300, 296.380], ["TopMetal1", 777.300, 336.380], ["TopMetal1", 777.300, 376.380],
  ["TopMetal1", 777.300, 416.380], ["TopMetal1", 777.300, 456.380], ["TopMetal1", 777.300, 496.380], ["TopMetal1", 777.300, 536.380],
  ["TopMetal1", 777.300, 576.380], ["TopMetal1", 777.300, 616.380], ["TopMetal1", 777.300, 656.380], ["TopMetal1", 777.300, 696.380],
  ["TopMetal1", 777.300, 736.380], ["TopMetal1", 777.300, 776.380], ["TopMetal1", 777.300, 816.380], ["TopMetal1", 777.300, 856.380],
  ["TopMetal1", 777.300, 896.380], ["TopMetal1", 777.300, 936.380], ["TopMetal1", 777.300, 976.380], ["TopMetal1", 777.300, 1016.380],
  ["TopMetal1", 777.300, 1056.380], ["TopMetal1", 777.300, 1096.380], ["TopMetal1", 777.300, 1136.380], ["TopMetal1", 777.300, 1176.380],
  ["TopMetal1", 777.300, 1216.380], ["TopMetal1", 777.300, 1256.380], ["TopMetal1", 777.300, 1296.380], ["TopMetal1", 777.300, 1336.380],
  ["TopMetal1", 777.300, 1375.540], ["TopMetal1", 852.900, 16.380], ["TopMetal1", 852.900, 56.380], ["TopMetal1", 852.900, 96.380],
  ["TopMetal1", 852.900, 136.380], ["TopMetal1", 852.900, 176.380], ["TopMetal1", 852.900, 216.380], ["TopMetal1", 852.900, 256.380],
  ["TopMetal1", 852.900, 296.380], ["TopMetal1", 852.900, 336.380], ["TopMetal1", 852.900, 376.380], ["TopMetal1", 852.900, 416.380],
  ["TopMetal1", 852.900, 456.380], ["TopMetal1", 852.900, 496.380], ["TopMetal1", 852.900, 536.380], ["TopMetal1", 852.900, 576.380],
  ["TopMetal1", 852.900, 616.380], ["TopMetal1", 852.900, 656.380], ["TopMetal1", 852.900, 696.380], ["TopMetal1", 852.900, 736.380],
  ["TopMetal1", 852.900, 776.380], ["TopMetal1", 852.900, 816.380], ["TopMetal1", 852.900, 856.380], ["TopMetal1", 852.900, 896.380],
  ["TopMetal1", 852.900, 936.380], ["TopMetal1", 852.900, 976.380], ["TopMetal1", 852.900, 1016.380], ["TopMetal1", 852.900, 1056.380],
  ["TopMetal1", 852.900, 1096.380], ["TopMetal1", 852.900, 1136.380], ["TopMetal1", 852.900, 1176.380], ["TopMetal1", 852.900, 1216.380],
  ["TopMetal1", 852.900, 1256.380], ["TopMetal1", 852.900, 1296.380], ["TopMetal1", 852.900, 1336.380], ["TopMetal1", 852.900, 1375.540],
  ["TopMetal1", 928.500, 16.380], ["TopMetal1", 928.500, 56.380], ["TopMetal1", 928.500, 96.380], ["TopMetal1", 928.500, 136.380],
  ["TopMetal1", 928.500, 176.380], ["TopMetal1", 928.500, 216.380], ["TopMetal1", 928.500, 256.380], ["TopMetal1", 928.500, 296.380],
  ["TopMetal1", 928.500, 336.380], ["TopMetal1", 928.500, 376.380], ["TopMetal1", 928.500, 416.380], ["TopMetal1", 928.500, 456.380],
  ["TopMetal1", 928.500, 496.380], ["TopMetal1", 928.500, 536.380], ["TopMetal1", 928.500, 576.380], ["TopMetal1", 928.500, 616.380],
  ["TopMetal1", 928.500, 656.380], ["TopMetal1", 928.500, 696.380], ["TopMetal1", 928.500, 736.380], ["TopMetal1", 928.500, 776.380],
  ["TopMetal1", 928.500, 816.380], ["TopMetal1", 928.500, 856.380], ["TopMetal1", 928.500, 896.380], ["TopMetal1", 928.500, 936.380],
  ["TopMetal1", 928.500, 976.380], ["TopMetal1", 928.500, 1016.380], ["TopMetal1", 928.500, 1056.380], ["TopMetal1", 928.500, 1096.380],
  ["TopMetal1", 928.500, 1136.380], ["TopMetal1", 928.500, 1176.380], ["TopMetal1", 928.500, 1216.380], ["TopMetal1", 928.500, 1256.380],
  ["TopMetal1", 928.500, 1296.380], ["TopMetal1", 928.500, 1336.380], ["TopMetal1", 928.500, 1375.540], ["TopMetal1", 1004.100, 16.380],
  ["TopMetal1", 1004.100, 56.380], ["TopMetal1", 1004.100, 96.380], ["TopMetal1", 1004.100, 136.380], ["TopMetal1", 1004.100, 176.380],
  ["TopMetal1", 1004.100, 216.380], ["TopMetal1", 1004.100, 256.380], ["TopMetal1", 1004.100, 296.380], ["TopMetal1", 1004.100, 336.380],
  ["TopMetal1", 1004.100, 376.380], ["TopMetal1", 1004.100, 416.380], ["TopMetal1", 1004.100, 456.380], ["TopMetal1", 1004.100, 496.380],
  ["TopMetal1", 1004.100, 536.380], ["TopMetal1", 1004.100, 576.380], ["TopMetal1", 1004.100, 616.380], ["TopMetal1", 1004.100, 656.380],
  ["TopMetal1", 1004.100, 696.380], ["TopMetal1", 1004.100, 736.380], ["TopMetal1", 1004.100, 776.380], ["TopMetal1", 1004.100, 816.380],
  ["TopMetal1", 1004.100, 856.380], ["TopMetal1", 1004.100, 896.380], ["TopMetal1", 1004.100, 936.380], ["TopMetal1", 1004.100, 976.380],
  ["TopMetal1", 1004.100, 1016.380], ["TopMetal1", 1004.100, 1056.380], ["TopMetal1", 1004.100, 1096.380], ["TopMetal1", 1004.100, 1136.380],
  ["TopMetal1", 1004.100, 1176.380], ["TopMetal1", 1004.100, 1216.380], ["TopMetal1", 1004.100, 1256.380], ["TopMetal1", 1004.100, 1296.380],
  ["TopMetal1", 1004.100, 1336.380], ["TopMetal1", 1004.100, 1375.540], ["TopMetal1", 1079.700, 16.380], ["TopMetal1", 1079.700, 56.380],
  ["TopMetal1", 1079.700, 96.380], ["TopMetal1", 1079.700, 136.380], ["TopMetal1", 1079.700, 176.380], ["TopMetal1", 1079.700, 216.380],
  ["TopMetal1", 1079.700, 256.380], ["TopMetal1", 1079.700, 296.380], ["TopMetal1", 1079.700, 336.380], ["TopMetal1", 1079.700, 376.380],
  ["TopMetal1", 1079.700, 416.380], ["TopMetal1", 1079.700, 456.380], ["TopMetal1", 1079.700, 496.380], ["TopMetal1", 1079.700, 536.380],
  ["TopMetal1", 1079.700, 576.380], ["TopMetal1", 1079.700, 616.380], ["TopMetal1", 1079.700, 656.380], ["TopMetal1", 1079.700, 696.380],
  ["TopMetal1", 1079.700, 736.380], ["TopMetal1", 1079.700, 776.380], ["TopMetal1", 1079.700, 816.380], ["TopMetal1", 1079.700, 856.380],
  ["TopMetal1", 1079.700, 896.380], ["TopMetal1", 1079.700, 936.380], ["TopMetal1", 1079.700, 976.380], ["TopMetal1", 1079.700, 1016.380],
  ["TopMetal1", 1079.700, 1056.380], ["TopMetal1", 1079.700, 1096.380], ["TopMetal1", 1079.700, 1136.380], ["TopMetal1", 1079.700, 1176.380],
  ["TopMetal1", 1079.700, 1216.380], ["TopMetal1", 1079.700, 1256.380], ["TopMetal1", 1079.700, 1296.380], ["TopMetal1", 1079.700, 1336.380],
  ["TopMetal1", 1079.700, 1375.540], ["TopMetal1", 1155.300, 16.380], ["TopMetal1", 1155.300, 56.380], ["TopMetal1", 1155.300, 96.380],
  ["TopMetal1", 1155.300, 136.380], ["TopMetal1", 1155.300, 176.380], ["TopMetal1", 1155.300, 216.380], ["TopMetal1", 1155.300, 256.380],
  ["TopMetal1", 1155.300, 296.380], ["TopMetal1", 1155.300, 336.380], ["TopMetal1", 1155.300, 376.380], ["TopMetal1", 1155.300, 416.380],
  ["TopMetal1", 1155.300, 456.380], ["TopMetal1", 1155.300, 496.380], ["TopMetal1", 1155.300, 536.380], ["TopMetal1", 1155.300, 576.380],
  ["TopMetal1", 1155.300, 616.380], ["TopMetal1", 1155.300, 656.380], ["TopMetal1", 1155.300, 696.380], ["TopMetal1", 1155.300, 736.380],
  ["TopMetal1", 1155.300, 776.380], ["TopMetal1", 1155.300, 816.380], ["TopMetal1", 1155.300, 856.380], ["TopMetal1", 1155.300, 896.380],
  ["TopMetal1", 1155.300, 936.380], ["TopMetal1", 1155.300, 976.380], ["TopMetal1", 1155.300, 1016.380], ["TopMetal1", 1155.300, 1056.380],
  ["TopMetal1", 1155.300, 1096.380], ["TopMetal1", 1155.300, 1136.380], ["TopMetal1", 1155.300, 1176.380], ["TopMetal1", 1155.300, 1216.380],
  ["TopMetal1", 1155.300, 1256.380], ["TopMetal1", 1155.300, 1296.380], ["TopMetal1", 1155.300, 1336.380], ["TopMetal1", 1155.300, 1375.540],
  ["TopMetal1", 1230.900, 16.380], ["TopMetal1", 1230.900, 56.380], ["TopMetal1", 1230.900, 96.380], ["TopMetal1", 1230.900, 136.380],
  ["TopMetal1", 1230.900, 176.380], ["TopMetal1", 1230.900, 216.380], ["TopMetal1", 1230.900, 256.380], ["TopMetal1", 1230.900, 296.380],
  ["TopMetal1", 1230.900, 336.380], ["TopMetal1", 1230.900, 376.380], ["TopMetal1", 1230.900, 416.380], ["TopMetal1", 1230.900, 456.380],
  ["TopMetal1", 1230.900, 496.380], ["TopMetal1", 1230.900, 536.380], ["TopMetal1", 1230.900, 576.380], ["TopMetal1", 1230.900, 616.380],
  ["TopMetal1", 1230.900, 656.380], ["TopMetal1", 1230.900, 696.380], ["TopMetal1", 1230.900, 736.380], ["TopMetal1", 1230.900, 776.380],
  ["TopMetal1", 1230.900, 816.380], ["TopMetal1", 1230.900, 856.380], ["TopMetal1", 1230.900, 896.380], ["TopMetal1", 1230.900, 936.380],
  ["TopMetal1", 1230.900, 976.380], ["TopMetal1", 1230.900, 1016.380], ["TopMetal1", 1230.900, 1056.380], ["TopMetal1", 1230.900, 1096.380],
  ["TopMetal1", 1230.900, 1136.380], ["TopMetal1", 1230.900, 1176.380], ["TopMetal1", 1230.900, 1216.380], ["TopMetal1", 1230.900, 1256.380],
  ["TopMetal1", 1230.900, 1296.380], ["TopMetal1", 1230.900, 1336.380], ["TopMetal1", 1230.900, 1375.540], ["TopMetal1", 1306.500, 16.380],
  ["TopMetal1", 1306.500, 56.380], ["TopMetal1", 1306.500, 96.380], ["TopMetal1", 1306.500, 136.380], ["TopMetal1", 1306.500, 176.380],
  ["TopMetal1", 1306.500, 216.380], ["TopMetal1", 1306.500, 256.380], ["TopMetal1", 1306.500, 296.380], ["TopMetal1", 1306.500, 336.380],
  ["TopMetal1", 1306.500, 376.380], ["TopMetal1", 1306.500, 416.380], ["TopMetal1", 1306.500, 456.380], ["TopMetal1", 1306.500, 496.380],
  ["TopMetal1", 1306.500, 536.380], ["TopMetal1", 1306.500, 576.380], ["TopMetal1", 1306.500, 616.380], ["TopMetal1", 1306.500, 656.380],
  ["TopMetal1", 1306.500, 696.380], ["TopMetal1", 1306.500, 736.380], ["TopMetal1", 1306.500, 776.380], ["TopMetal1", 1306.500, 816.380],
  ["TopMetal1", 1306.500, 856.380], ["TopMetal1", 1306.500, 896.380], ["TopMetal1", 1306.500, 936.380], ["TopMetal1", 1306.500, 976.380],
  ["TopMetal1", 1306.500, 1016.380], ["TopMetal1", 1306.500, 1056.380], ["TopMetal1", 1306.500, 1096.380], ["TopMetal1", 1306.500, 1136.380],
  ["TopMetal1", 1306.500, 1176.380], ["TopMetal1", 1306.500, 1216.380], ["TopMetal1", 1306.500, 1256.380], ["TopMetal1", 1306.500, 1296.380],
  ["TopMetal1", 1306.500, 1336.380], ["TopMetal1", 1306.500, 1375.540],
]
