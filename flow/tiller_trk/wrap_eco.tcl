# Chip top wrap ECO

source flow/tiller_trk/setup.tcl
source flow/lib/eco.tcl
source flow/lib/wrap.tcl
flow_begin $block wrap_eco
set ::clock_tree_built 1
set start_dir $::env(ECO_START)

# Open the signed-off chip in both modes
# The partitions are timed by the views of the partition's wrap ECO.
flow_note "read $start_dir/final.odb in both modes"
read_db $start_dir/final.odb
foreach corner {slow fast} {
  foreach lib [dict get $liberty $corner] {
    read_liberty $lib
  }
}
set sdc_func $::env(TOP_SDC)
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
  }
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
unset_case_analysis [get_ports scan_en]
source $rc_settings
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]
set db [ord::get_db]
set scenes {func_slow shift_slow func_fast shift_fast}

# Record setup and hold in both modes
proc record_figures {when} {
  foreach mode {func shift} {
    dict set ::figures $when "$mode setup WNS slow (ns)" [worst_slack -max -scene ${mode}_slow]
    dict set ::figures $when "$mode hold WNS fast (ns)" [worst_slack -min -scene ${mode}_fast]
  }
  flow_note "$when: [dict get $::figures $when]"
}
set figures [dict create]
read_scaled_spef $start_dir/final.spef $scenes $build_dir
record_figures before

# Take the fill cells out
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
set clock_wiring_before [clock_wiring]
lift_hold

# Give ID its revision
# The ID word 0x54524B01 becomes 0x54524B02: on a read of ID, bit 0 of the
# read data falls and bit 1 rises. Bit 26 of the read data is 1 for ID
# alone, because the other registers fill bits 23 to 0, so the net at the D
# pin of that bit's register is the ID decode. A cell at each of the two
# D pins clears or sets its bit with it.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
global_route -start_incremental
set new_cells {}
set read_id [pin_net {u_top_regs.rdata\[26\]$_DFF_PN0_} D]
insert_before wrap_id0 sg13g2_nor2b_1 {u_top_regs.rdata\[0\]$_DFF_PN0_} D B_N [list A $read_id Y wrap_id0_out]
insert_before wrap_id1 sg13g2_or2_1 {u_top_regs.rdata\[1\]$_DFF_PN0_} D A [list B $read_id X wrap_id1_out]
flow_note "[llength $new_cells] cells added"
hold_clock_network

# Place and route the new cells
legalize_new_cells
lassign [route_new_nets $pins_before] rerouted clock_sinks_added
lassign [check_routing] antennas wiring markers
set clock_rewired [clock_rewired]
lassign [count_changes $cells_before] resized added removed
set moved [moved_cells $cells_before]
flow_note "$resized cells resized, $added added, $removed removed, $moved moved, [llength $rerouted] nets rerouted"
save_stage eco

# Time the edited chip
flow_note "extract parasitics"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_scaled_spef $build_dir/eco.spef $scenes
record_figures after
set file $build_dir/reports/wrap_eco.rpt
set counts [dict create "cells added" $added "cells resized" $resized "cells removed" $removed \
  "cells moved" $moved "nets rerouted" [llength $rerouted] "clock nets with a new sink" [llength $clock_sinks_added] \
  "clock nets rewired" $clock_rewired "router markers" $markers "antenna violations" $antennas "wiring faults" $wiring]
write_wrap_report $file "Chip top wrap ECO" $counts [dict get $figures before] [dict get $figures after]
set read_pins [get_pins {u_top_regs.rdata\[0\]$_DFF_PN0_/D u_top_regs.rdata\[1\]$_DFF_PN0_/D}]
foreach scene {func_slow func_fast} {
  set check [expr {$scene eq "func_slow" ? "max" : "min"}]
  tee -file $file -append [list report_checks -path_delay $check -scene $scene -to $read_pins -group_path_count 2 \
    -format end]
  tee -file $file -append [list report_checks -path_delay $check -scene $scene -to $read_pins -digits 3]
}

# Report the early paths of spi_cs_n
# Its rise 1 ns after the last rising edge of spi_sclk clears the frame
# logic while the request registers capture the frame.
foreach scene {func_slow func_fast} {
  tee -file $file -append [list report_checks -path_delay min -scene $scene -from [get_ports spi_cs_n] -digits 3]
}
flow_note "report into $file"

# Fail on what the stage left
if {$markers || $antennas || $wiring || $moved || $removed} {
  error "wrap eco: $markers router markers, $antennas antenna violations, $wiring wiring faults, $moved cells moved and $removed removed"
}
flow_note "done"
