# Partition finish

source flow/trk_partition/setup.tcl
flow_begin $block finish
set ::clock_tree_built 1
open_stage eco {slow fast} $sdc_func
unset_case_analysis [get_ports scan_en]

# Fill the rows
# Only plain fill cells are used, because the kit's decap cells break the
# Metal1 spacing rule M1.b.
flow_note "fill cells"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check the routed block
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
set wiring [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
set markers 0
if {[file exists $build_dir/reports/final_drc.rpt]} {
  set report [open $build_dir/reports/final_drc.rpt]
  set markers [regexp -all -line {violation type} [read $report]]
  close $report
}
flow_note "antenna violations $antennas, wiring faults $wiring, router markers $markers"

# Save before extraction, which drops the router's patches
save_stage final

# Time the extracted block at sign-off's capacitance scaling
flow_note "extract parasitics"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_scaled_spef $build_dir/final.spef {slow fast}
report_stage final
foreach scene {slow fast} {
  foreach check {-setup -hold} {
    tee -file $build_dir/reports/final.rpt -append [list report_clock_skew -scene $scene $check]
  }
}
lassign [block_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
flow_note [format "cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
flow_note "done"
