# Chip timing model of one corner

set odb $::env(HANDOFF_ODB)
set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)

# Open the finished chip at this corner alone
# A session with several corners would give every model the slow delays.
read_db $odb
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# List the nets without parasitics
# The pads join their bond pads by abutment, so the port nets have no wire.
report_parasitic_annotation -report_unannotated

# Write the checks and arcs at the pads
puts "timing model: $corner"
write_timing_model -library_name ${top}_$corner -cell_name $top $out
puts "timing model: $out written"
