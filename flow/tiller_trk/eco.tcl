# Chip top ECO

source flow/tiller_trk/setup.tcl
source flow/lib/eco.tcl
flow_begin $block eco
set ::clock_tree_built 1

# Open the routed chip in both modes
# As in the other stages, each mode at the slow and the fast corner is a
# scene of its own. A scene of the functional mode at the typical corner
# serves the power figures alone.
dict set liberty typ [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $abstract_dir/${partition}_typ.lib]
flow_note "read route in both modes"
read_db $build_dir/route.odb
foreach corner {slow fast typ} {
  foreach lib [dict get $liberty $corner] {
    read_liberty $lib
  }
}
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
  }
}
define_scene func_typ -mode func -liberty [dict get $liberty typ]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
unset_case_analysis [get_ports scan_en]
source $rc_settings
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]

# Extract the routed chip
# The stage times the same extracted wires as the finish stage, at
# sign-off's capacitance scaling.
proc extract_layout {name} {
  flow_note "extract parasitics"
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  read_scaled_spef $::build_dir/$name.spef {func_typ func_slow shift_slow func_fast shift_fast}
}
extract_layout eco_route

# Power activity
# Power is compared by the vectorless activity of the timer, with every
# input toggling in one cycle in ten and the registers' outputs propagated
# from there. It gives the change that the stage makes, and sign-off
# measures the workload's own power later.
set_power_activity -input -activity 0.1

# Record setup, hold and power
# Setup is read at the slow corner and hold at the fast one in both modes,
# as sign-off does, and power at the typical corner. The partitions count
# in the power only as far as their timing views give it.
proc record_figures {when} {
  foreach mode {func shift} {
    dict set ::figures $when ${mode}_setup [worst_slack -max -scene ${mode}_slow]
    dict set ::figures $when ${mode}_hold [worst_slack -min -scene ${mode}_fast]
  }
  dict set ::figures $when power [total_power func_typ]
  flow_note [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), shift mode %.3f and %.3f ns, power %.2f mW (typical)" \
    $when [dict get $::figures $when func_setup] [dict get $::figures $when func_hold] \
    [dict get $::figures $when shift_setup] [dict get $::figures $when shift_hold] [dict get $::figures $when power]]
}
set figures [dict create]
record_figures before

# Time the routed chip with its fill
# The fill of the routed chip, made beside this stage, is counted in the
# extraction that the repairs start from, and taken out again before the
# router's incremental session begins. The timer keeps the extracted
# parasitics of every net that no repair touches.
set fill_net [draw_fill $build_dir/route_fill.txt]
extract_layout eco_route_fill
odb::dbNet_destroy $fill_net
record_figures filled

# Snapshot the routed chip
set cells_before [cell_states]
set pins_before [net_pins]
set clock_wiring_before [clock_wiring]
hold_clock_network

# Global routing capacity as in routing
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
global_route -start_incremental

# Setup margin
# Sign-off must see at least 0.15 ns of setup slack with the fill counted.
# The repairs aim 0.1 ns above that, for the nets that they time on
# estimated wires and that the router then lays out with detours.
set setup_margin 0.25

# Repair slew, load, setup and hold
# Slew, capacitance and fanout come first, with 12% of each limit in hand
# because the changed nets are timed on estimated wires. Then setup is
# repaired to the margin, then hold with the wider margin of the test
# clocks, as in routing, which is taken back after the repair. The repairs
# size nothing down and remove no buffer, since such recovery saved no
# measurable power in release 2.0. They move no cells but their own and do
# not place the chip again.
proc repair_remains {} {
  flow_note "repair design"
  repair_design -slew_margin 12 -cap_margin 12
  flow_note "repair setup"
  repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves -skip_placing_again -skip_size_down \
    -skip_buffer_removal
  widen_test_clock_hold
  flow_note "repair hold"
  repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -skip_placing_again -skip_size_down
  set_mode shift
  set core [get_clocks clk_core]
  set test [get_clocks {clk_sample_shift clk_spi_shift}]
  unset_clock_uncertainty -hold -from $core -to $test
  unset_clock_uncertainty -hold -from $test -to $core
  set_mode func
}
repair_remains

# Count slew, capacitance and fanout violations
# The pads that face the board are left out, because their Liberty limits
# lie below any board load and sign-off lists them.
proc limit_violations {} {
  set pins {}
  foreach pin [limit_violators] {
    set cell [$::chip findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    if {![string match PAD* [[$cell getMaster] getType]]} {
      lappend pins $pin
    }
  }
  return $pins
}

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
set violations [limit_violations]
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
  set violations [limit_violations]
}
plant_limit_fault
set violations [limit_violations]
set rerouted [lsort -unique $rerouted]
flow_note "[llength $violations] limit violations after $round rounds"
lassign [count_changes $cells_before] resized added removed
flow_note "$resized cells resized, $added added, $removed removed, [llength $rerouted] nets rerouted"

# Time the saved chip
record_figures after
report_stage eco_timing
report_scenes $build_dir/reports/eco_timing.rpt
flow_note [format "replica and partition port registers within %.3f ns" [report_boundary]]

# Write the stage report
set file [open $build_dir/reports/eco.rpt w]
puts $file "Chip top ECO"
puts $file [format "%-28s %10d" "cells resized" $resized]
puts $file [format "%-28s %10d" "cells added" $added]
puts $file [format "%-28s %10d" "cells removed" $removed]
puts $file [format "%-28s %10d" "nets rerouted" [llength $rerouted]]
puts $file [format "%-28s %10d" "repair and route rounds" $round]
puts $file [format "%-28s %10d" "limit violations" [llength $violations]]
puts $file [format "%-28s %10d" "clock nets rewired" $clock_rewired]
puts $file [format "%-28s %10d" "router markers" $markers]
puts $file [format "%-28s %10d" "antenna violations" $antennas]
puts $file [format "%-28s %10s %10s %10s" "" before filled after]
foreach {key label format} {
  func_setup "setup WNS slow (ns)" %10.3f
  func_hold "hold WNS fast (ns)" %10.3f
  shift_setup "shift setup WNS slow (ns)" %10.3f
  shift_hold "shift hold WNS fast (ns)" %10.3f
  power "power typical (mW)" %10.2f
} {
  puts $file [format "%-28s $format $format $format" $label [dict get $figures before $key] \
    [dict get $figures filled $key] [dict get $figures after $key]]
}
puts $file "Before and after are without fill, filled is the routed chip with its fill as grounded metal."
puts $file "Power is vectorless, inputs at 0.1 transitions per cycle, at the typical corner, the partitions by their views."
close $file
flow_note "report into $build_dir/reports/eco.rpt"

# Fail on what the stage left
if {$markers || $antennas || $wiring || $violations ne {}} {
  error "eco: $markers router markers, $antennas antenna violations, $wiring wiring faults and [llength $violations] limit violations remain"
}
flow_note "done"
