# Chip top placement

source flow/tiller_trk/setup.tcl
flow_begin $block place

# Open the grid at both corners
flow_note "read pdn"
read_db $build_dir/pdn.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $sdc_func
source $rc_settings
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]

# Free the scan enable
# The functional constraints hold scan_en low. Here it is a live input, so
# repair builds its buffer tree and times the shift paths.
unset_case_analysis [get_ports scan_en]

# Target density
# The spine is sparse, and every arm must hold logic along its length. A
# target of 5 points above the cells' share of the free rows spreads each
# unit over its whole region.
set row_area 0.0
foreach row [$chip getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set cell_area [core_cell_area]
set place_density [format %.2f [expr {$cell_area / $row_area + 0.05}]]
flow_note [format "cells fill %.1f%% of the rows, density %s" [expr {100 * $cell_area / $row_area}] $place_density]

# Global placement
run_hook global_place_pre
flow_note "global placement"
global_placement -timing_driven -density $place_density

# Release the placement regions
# The regions have put each unit in its place. Repair, clock tree and hold
# buffers join no region, and the strips of the vertical arm cover its whole
# width, so the regions are taken off before any cell is added. Otherwise
# every new cell of the arm is legalized out into the horizontal arm.
foreach group [$chip getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$chip getRegions] {
  odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fan-out
# test_mode is held constant in both modes, and repair leaves the nets of
# constants alone. Its pad must still drive the whole fan-out within the
# slew limit, so the case analysis is lifted while repair runs.
estimate_parasitics -placement
flow_note "repair design"
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Legalize
flow_note "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup
# Clocks are still ideal, so only setup is repaired here. Hold waits for the
# clock tree, which is balanced to the partitions' insertion delay.
estimate_parasitics -placement
flow_note "repair setup"
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage placed
set handle [open $build_dir/reports/placed.rpt a]
foreach corner {slow fast} {
  foreach check {max min} {
    set line [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $check \
      [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
    flow_note $line
    puts $handle $line
  }
}
close $handle
set cell_area [core_cell_area]
set placed_cells 0
foreach inst [$chip getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    incr placed_cells
  }
}
flow_note [format "placed %d standard cells, %.0f um2, %d scan flops, %d buffers" $placed_cells $cell_area \
  [count_masters sg13g2_sdf*] [count_masters sg13g2_buf_*]]

save_stage placed
flow_note "done"
