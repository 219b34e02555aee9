# Partition placement

source flow/trk_partition/setup.tcl
flow_begin $block place
open_stage pdn slow $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the scan enable
# The functional constraints hold scan_en low. Here it is a live input, so
# repair builds its buffer tree and times the shift paths.
unset_case_analysis [get_ports scan_en]

# Target density
# The placer spreads the cells to 10 points above their share of the free
# rows, which leaves room for the clock tree and repair buffers.
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
lassign [block_areas] cell_area macro_area
set place_density [format %.2f [expr {min(0.92, $cell_area / $row_area + 0.10)}]]
flow_note [format "cells fill %.1f%% of the rows, density %s" [expr {100 * $cell_area / $row_area}] $place_density]

# Global placement
run_hook global_place_pre
flow_note "global placement"
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source scripts/scan_stitch.tcl
flow_note "incremental placement with the chains"
global_placement -incremental -timing_driven -density $place_density

# Buffer the ports
# Each port that switches gets a buffer of its own, so the top sees one
# known load or driver at every pin whatever logic stands beside it. The
# clock port is left to the tree, and test_mode is constant in both modes.
flow_note "buffer the ports"
buffer_ports

# Repair slew, capacitance and fan-out
estimate_parasitics -placement
flow_note "repair design"
repair_design

# Legalize
flow_note "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup
# Clocks are still ideal, so only setup is repaired here. Hold waits for the
# clock tree, which moves the SRAM clock pins ahead of their registers.
estimate_parasitics -placement
run_hook repair_timing_pre
flow_note "repair setup"
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage placed
lassign [block_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
flow_note [format "placed cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
flow_note "buffers [count_masters sg13g2_buf_*], delay cells [count_masters sg13g2_dlygate*]"

save_stage placed
flow_note "done"
