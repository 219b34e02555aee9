# Hand-off netlist with supply ports

set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
read_db $odb

# Write every instance with its supply pins, fill cells included, so the
# netlist lists the same instances as the final one
write_verilog -include_pwr_gnd $out
puts "netlist: $out written"
