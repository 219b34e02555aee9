# Chip timing model of one corner

set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
set start [clock milliseconds]

# Print a progress line
proc note {text} {
  puts [format "\[timing model %s %6.1f s\] %s" $::corner [expr {([clock milliseconds] - $::start) / 1000.0}] $text]
}

# Take the supply ports from the final database
# The netlists hold no supplies, and the writer states only the supplies of
# the design's own ports. The database is cleared again before the flat chip
# is linked.
read_db $::env(HANDOFF_ODB)
set supplies {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    lappend supplies [$port getName] [$port getSigType]
  }
}
if {[llength $supplies] == 0} {
  error "timing model: $::env(HANDOFF_ODB) has no supply ports"
}
ord::clear
note "supply ports: $supplies"

# Time the flat chip at this corner alone
source scripts/handoff/flat_chip.tcl
read_flat_chip $::env(HANDOFF_LIBS) $top $::env(HANDOFF_TOP_NETLIST) $::env(HANDOFF_PARTITION_NETLIST) \
  $::env(HANDOFF_INSTANCES) $::env(HANDOFF_TOP_SPEF) $::env(HANDOFF_PARTITION_SPEF) $::env(HANDOFF_SDC)
note "chip linked, parasitics and constraints read"

# Add the supply ports to the linked chip
set block [ord::get_db_block]
foreach {name type} $supplies {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
}

# List the nets without parasitics
# The pads join their bond pads by abutment, so the port nets have no wire.
report_parasitic_annotation -report_unannotated

# Write the checks and arcs at the pads
write_timing_model -library_name ${top}_$corner -cell_name $top $out
note "$out written"
