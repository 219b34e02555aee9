# Partition abstract

source flow/trk_partition/setup.tcl
set corner $::env(VIEW_CORNER)
flow_begin $block "abstract $corner"
set view_dir $build_dir/abstract
file mkdir $view_dir

# Constraints for the views
# The timing views take the functional constraints without the driving
# cells, because the model would count the driver into every arc and the top
# has its own drivers.
set source [open $sdc_func]
set text [read $source]
close $source
set view_sdc $view_dir/${block}_views.sdc
set sink [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

# Open the routed block at this corner alone
# The clock tree stands, so the port budgets of the constraints count from
# the registers' mean clock arrival, and the routed parasitics come from
# the finish stage's extraction.
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_timing_views $corner
read_sdc $view_sdc
source $rc_settings
read_spef $build_dir/final.spef

# Time scan_en as a live input, as the layout does
unset_case_analysis [get_ports scan_en]

# Timing view
flow_note "timing view at $corner"
write_timing_model -library_name ${block}_$corner -cell_name $block $view_dir/${block}_$corner.lib

# Physical view, once
# Every layer that the block uses is blocked whole, so the top routes over
# the block only on the layers above Metal5.
if {$corner eq "slow"} {
  flow_note "abstract LEF"
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}
flow_note "done"
