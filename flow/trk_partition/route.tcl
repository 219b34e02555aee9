# Partition routing

source flow/trk_partition/setup.tcl
flow_begin $block route
set ::clock_tree_built 1
open_stage cts {slow fast} $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# Global routing capacity
# A crowded Metal2 slows detailed routing most, so its capacity is cut
# hardest, and the upper layers keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
# The router stops with an error while any overflow remains, and the
# congestion report then shows where.
run_hook global_route_pre
flow_note "global route"
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair antennas on the global routes
flow_note "repair antennas"
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

# Time the global routes
estimate_parasitics -global_routing
report_stage global_route

# Repair what the global routes broke
set sram_clock_pins [macro_pins $sram $sram_clock_names]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
flow_note "repair timing on the global routes"
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
unset_clock_uncertainty -hold $sram_clock_pins
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route_repaired

# Route in detail
run_hook detailed_route_pre
flow_note "detailed route"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
flow_note "antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]"

save_stage routed
flow_note "done"
