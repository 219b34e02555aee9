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
