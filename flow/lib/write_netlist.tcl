# Netlist of a saved stage

set build_dir $::env(BLOCK_BUILD)
set stage $::env(NETLIST_STAGE)
read_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v
puts "netlist: $stage.odb into $stage.v"
