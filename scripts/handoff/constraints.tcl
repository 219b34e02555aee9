# Hand-off constraints of one mode

set odb $::env(HANDOFF_ODB)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

# Open the finished layout at the slow corner
# The partition's port budgets count from the registers' mean clock
# arrival, so the tree counts as built and the parasitics come first.
set ::clock_tree_built 1
read_db $odb
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
puts "constraints: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
# Every number is resolved and every object named, so the file reads
# without the procedures that the source constraints call.
write_sdc -digits 4 $out
puts "constraints: $out written"
