# Flat chip of one corner

# Link and annotate the flat chip
# The partition netlist goes under each instance, and each instance reads the
# partition's sign-off extraction of the corner. Only the views of one corner
# are read, because a session with several corners gives every corner the
# slow delays.
proc read_flat_chip {libraries top top_netlist partition_netlist instances top_spef partition_spef sdc} {
  foreach lib $libraries {
    read_liberty $lib
  }

  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -hier $top
  foreach instance $instances {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
      error "flat chip: $instance holds no cells, so the partition netlist was not linked under it"
    }
  }

  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
  read_spef $top_spef

  # Apply the constraints of the built clock tree
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
