# Partition ECO

source flow/trk_partition/setup.tcl
source flow/lib/eco.tcl
flow_begin $block eco
set ::clock_tree_built 1
open_stage routed {slow fast typ} $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
set chip [ord::get_db_block]

# Extract the routed block
# The stage times the same extracted wires as the finish stage, at
# sign-off's capacitance scaling.
proc extract_layout {name} {
  flow_note "extract parasitics"
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  read_scaled_spef $::build_dir/$name.spef {typ slow fast}
}

# Power activity
# Power is compared by the vectorless activity of the timer, with every
# input toggling in one cycle in ten and the registers' outputs propagated
# from there. It gives the change that the stage makes, and sign-off
# measures the workload's own power later.
set_power_activity -input -activity 0.1

# Record setup, hold and power
# Setup is read at the slow corner and hold at the fast one, as sign-off
# does, and power at the typical corner.
proc record_figures {when} {
  dict set ::figures $when setup [worst_slack -max -scene slow]
  dict set ::figures $when hold [worst_slack -min -scene fast]
  dict set ::figures $when power [total_power typ]
  flow_note [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), power %.2f mW (typical)" $when \
    [dict get $::figures $when setup] [dict get $::figures $when hold] [dict get $::figures $when power]]
}
set figures [dict create]
extract_layout eco_routed
record_figures before

# Time the routed block with its fill
# The fill of the routed layout, made beside this stage, is counted in the
# extraction that the repairs start from. It differs from the finished
# block's fill only around the nets that the stage routes again. The fill
# net is taken out again before the router's incremental session begins,
# while the timer keeps the extracted parasitics of every net that no
# repair touches.
set fill_net [draw_fill $build_dir/routed_fill.txt]
extract_layout eco_routed_fill
odb::dbNet_destroy $fill_net
record_figures filled

# Snapshot the routed block
set cells_before [cell_states]
set pins_before [net_pins]
set clock_wiring_before [clock_wiring]
hold_clock_network

# Global routing capacity as in routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Setup margin
# Sign-off must see at least 0.15 ns of setup slack with the fill counted.
# The repairs aim 0.1 ns above that, for the nets that they time on
# estimated wires and that the router then lays out with detours.
set setup_margin 0.25

# Repair slew, load, setup and hold
# Slew, capacitance and fanout come first, with 12% of each limit in hand
# because the changed nets are timed on estimated wires. Then setup is
# repaired to the margin, then hold with the SRAM inputs' wider margin, as
# in routing. The repairs size nothing down and remove no buffer, since
# such recovery saved no measurable power in release 2.0 and cost setup
# slack that the fill then took. They move no cells but their own and do
# not place the block again.
set sram_clock_pins [macro_pins $sram $sram_clock_names]
proc repair_remains {} {
  flow_note "repair design"
  repair_design -slew_margin 12 -cap_margin 12
  flow_note "repair setup"
  repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves -skip_placing_again -skip_size_down \
    -skip_buffer_removal
  set_clock_uncertainty -hold $::sram_hold_uncertainty $::sram_clock_pins
  flow_note "repair hold"
  repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -skip_placing_again -skip_size_down
  unset_clock_uncertainty -hold $::sram_clock_pins
}
repair_remains

# Route, check, save and extract
# Each round is saved before its extraction, which drops the router's
# patches. The router's detours can take a changed net over a limit that
# its estimate met, so such nets are repaired on the extracted wires and
# routed again, for at most three rounds.
set rerouted [route_changes $cells_before $pins_before]
set clock_rewired [clock_rewired]
lassign [check_routing] antennas wiring markers
save_stage eco
extract_layout eco
set violations [limit_violators]
set round 1
while {$violations ne {} && $round < 3} {
  incr round
  flow_note "round $round for [llength $violations] limit violations: [lrange $violations 0 4]"
  set round_cells [cell_states]
  set round_pins [net_pins]
  global_route -start_incremental
  repair_remains
  lappend rerouted {*}[route_changes $round_cells $round_pins]
  set clock_rewired [clock_rewired]
  lassign [check_routing] antennas wiring markers
  save_stage eco
  extract_layout eco
  set violations [limit_violators]
}
plant_limit_fault
set violations [limit_violators]
set rerouted [lsort -unique $rerouted]
flow_note "[llength $violations] limit violations after $round rounds"
lassign [count_changes $cells_before] resized added removed
flow_note "$resized cells resized, $added added, $removed removed, [llength $rerouted] nets rerouted"

# Time the saved block
record_figures after
report_stage eco_timing

# Write the stage report
set file [open $build_dir/reports/eco.rpt w]
puts $file "Partition ECO"
puts $file [format "%-30s %10d" "cells resized" $resized]
puts $file [format "%-30s %10d" "cells added" $added]
puts $file [format "%-30s %10d" "cells removed" $removed]
puts $file [format "%-30s %10d" "nets rerouted" [llength $rerouted]]
puts $file [format "%-30s %10d" "repair and route rounds" $round]
puts $file [format "%-30s %10d" "limit violations" [llength $violations]]
puts $file [format "%-30s %10d" "clock nets rewired" $clock_rewired]
puts $file [format "%-30s %10d" "router markers" $markers]
puts $file [format "%-30s %10d" "antenna violations" $antennas]
puts $file [format "%-30s %10s %10s %10s" "" before filled after]
foreach {key label format} {
  setup "setup WNS slow (ns)" %10.3f
  hold "hold WNS fast (ns)" %10.3f
  power "power typical (mW)" %10.2f
} {
  puts $file [format "%-30s $format $format $format" $label [dict get $figures before $key] \
    [dict get $figures filled $key] [dict get $figures after $key]]
}
puts $file "Before and after are without fill, filled is the routed block with its fill as grounded metal."
puts $file "Power is vectorless, inputs at 0.1 transitions per cycle, at the typical corner."
close $file
flow_note "report into $build_dir/reports/eco.rpt"

# Fail on what the stage left
if {$markers || $antennas || $wiring || $violations ne {}} {
  error "eco: $markers router markers, $antennas antenna violations, $wiring wiring faults and [llength $violations] limit violations remain"
}
flow_note "done"
