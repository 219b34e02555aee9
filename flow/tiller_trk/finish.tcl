# Chip top finish

source flow/tiller_trk/setup.tcl
flow_begin $block finish
set ::clock_tree_built 1
open_modes eco
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set chip [ord::get_db_block]

# Fill the rows
# Only plain fill cells are used, because the kit's decap cells break the
# Metal1 spacing rule M1.b.
flow_note "fill cells"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check the routed chip
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
set drc_report $build_dir/reports/final_drc.rpt
file delete -force $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "finish: the router's checker wrote no report"
}
set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
flow_note "antenna violations $antennas, router markers $markers"

# Save before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Time the extracted chip at sign-off's capacitance scaling
flow_note "extract parasitics"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_scaled_spef $build_dir/final.spef [lmap scene [get_scenes] {get_full_name $scene}]
report_stage final
report_scenes $build_dir/reports/final.rpt
set boundary [report_boundary]
flow_note [format "replica and partition port registers within %.3f ns" $boundary]
foreach mode {func shift} {
  set_mode $mode
  tee -file $build_dir/reports/final.rpt -append {report_clock_skew -setup}
  tee -file $build_dir/reports/final.rpt -append {report_clock_skew -hold}
}
set_mode func
flow_note [format "cells %.0f um2, %d buffers, %d delay cells, %d diodes" \
  [core_cell_area] [count_masters sg13g2_buf_*] [count_masters sg13g2_dlygate*] [count_masters sg13g2_antennanp]]

# Fail on what the router left
if {$markers || $antennas} {
  error "finish: $markers router markers and $antennas antenna violations remain"
}
flow_note "done"
