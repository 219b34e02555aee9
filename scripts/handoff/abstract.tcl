# Chip abstract

set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
read_db $odb

# Write the die with its bond pad pins
# Shapes are grown and merged in the default way, so the keep-out stays a
# region of its own among the obstructions.
write_abstract_lef $out
puts "abstract: $out written"
