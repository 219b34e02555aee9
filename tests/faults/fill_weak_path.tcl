# deliberate test bug
# Sizes every buffer and inverter on the partition's worst setup paths down
# to drive 1 in a copy of its finished layout, and routes their nets again.
# The copy misses the setup bar with the fill counted, and the fill
# parasitics check must say so.

source flow/trk_partition/setup.tcl
source flow/lib/eco.tcl
set fault_dir $::env(FAULT_BUILD)
file mkdir $fault_dir/reports
set build_dir $::env(BLOCK_BUILD)
flow_begin $block "fill fault"
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_corner_views {slow fast}
read_sdc $sdc_func
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
read_scaled_spef $build_dir/final.spef {slow fast} $fault_dir
set chip [ord::get_db_block]

# Find the buffers and inverters on the worst paths
with_output_to_variable text {report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -format full}
set cells [dict create]
foreach {- inst kind} [regexp -all -inline -line \
    {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/[A-Z]+\s+\(sg13g2_(buf|inv)_[0-9]+\)} $text] {
  dict set cells $inst $kind
}
if {[dict size $cells] == 0} {
  error "fill fault: no buffer or inverter on the worst paths"
}

# Size them down and route their nets again
set cells_before [cell_states]
set pins_before [net_pins]
hold_clock_network
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set swapped 0
dict for {name kind} $cells {
  set inst [$chip findInst $name]
  set master [[ord::get_db] findMaster sg13g2_${kind}_1]
  if {[[$inst getMaster] getName] ne [$master getName]} {
    $inst swapMaster $master
    incr swapped
  }
}
flow_note "$swapped of [dict size $cells] buffers and inverters on the worst paths sized down to drive 1"
set build_dir $fault_dir
route_changes $cells_before $pins_before

# Save the copy where the check reads a layout
write_db $fault_dir/final.odb
write_def $fault_dir/final.def
write_verilog $fault_dir/final.v
flow_note "done"
