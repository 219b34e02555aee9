# Chip top synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)
puts "synth: $top into $out"

# Read the kit, the pads and the partition's abstract view last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text
# Sign-off pairs registers by name with the RTL, so none may be joined,
# dropped as constant or held inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units of the spine apart
# The floorplan puts each unit into its own placement region by instance
# name, so every gate must carry the path of its unit.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# Read and link the design
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Map
puts "synth: mapping"
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 10 > $out/paths.rpt
puts "synth: done"
