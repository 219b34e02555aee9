# Extraction with metal fill, one level

set level $::env(FILL_LEVEL)
source flow/$level/setup.tcl
source flow/lib/eco.tcl
set level_dir $build_dir
set build_dir $::env(FILL_SESSION)
set shapes $::env(FILL_SHAPES)
flow_begin $block [expr {$shapes eq "" ? "no fill" : "fill"}]
set ::clock_tree_built 1

# Open the final layout
# The top is read in both modes at both corners as its finish stage reads
# it, the partition in one mode at both corners. The layout flow frees
# scan_en in the functional mode for hold repair, and it is held low again
# here, as the constraints and sign-off hold it.
if {$level eq "tiller_trk"} {
  set build_dir $level_dir
  open_modes final
  set build_dir $::env(FILL_SESSION)
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  set_case_analysis 0 [get_ports scan_en]
  set scenes [lmap scene [get_scenes] {get_full_name $scene}]
} else {
  set mode $::env(FILL_MODE)
  flow_note "read final in mode $mode"
  read_db $level_dir/final.odb
  read_corner_views {slow fast}
  read_sdc $::env(FILL_SDC)
  source $rc_settings
  set scenes {slow fast}
}
set chip [ord::get_db_block]

# Add the fill as wires of one ground net
if {$shapes ne ""} {
  draw_fill $shapes
}

# Extract and time at sign-off's capacitance scaling
flow_note "extract parasitics"
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FILL_SPEF)
read_scaled_spef $::env(FILL_SPEF) $scenes $build_dir

# Write the worst slack of every scene
set figures [open $build_dir/figures.tsv w]
set paths $build_dir/paths.rpt
file delete -force $paths
foreach scene $scenes {
  set name [expr {$level eq "tiller_trk" ? $scene : "${mode}_$scene"}]
  set values [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $figures [join [concat $name [lmap value $values {format %.4f $value}]] \t]
  flow_note [format "%-11s setup %7.3f ns (TNS %8.3f), hold %7.3f ns (TNS %8.3f)" $name {*}$values]
  foreach side {max min} {
    report_checks -path_delay $side -scene $scene -group_path_count 1 -format full_clock_expanded -digits 3 >> $paths
  }
}
close $figures

# Write the worst setup paths of the slow scenes with their nets
set worst $build_dir/worst_setup.rpt
file delete -force $worst
foreach scene $scenes {
  if {[string match *slow $scene]} {
    report_checks -path_delay max -scene $scene -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -fields {net capacitance slew fanout input_pins} -format full_clock_expanded -digits 3 >> $worst
  }
}
flow_note "done"
