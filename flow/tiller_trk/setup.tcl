# Chip top setup

source flow/lib/flow.tcl

set block tiller_trk
set build_dir $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

# Kit views
# Standard cells, pads and bond pads come from the kit's place-and-route
# platform, whose views sign-off reads too.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bondpad bondpad_70x70

# Partition abstract
set partition trk_partition
set abstract_dir $::env(PART_ABSTRACT)
set macro_lefs [list \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/$bondpad.lef \
  $abstract_dir/$partition.lef]

# Timing views by corner, the partition's last
set liberty [dict create]
foreach {corner cells pads} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C
} {
  dict set liberty $corner [list \
    $platform_dir/lib/sg13g2_stdcell_$cells.lib \
    $platform_dir/lib/sg13g2_io_$pads.lib \
    $abstract_dir/${partition}_$corner.lib]
}

# Wire parasitics
set rc_settings $platform_dir/setRC.tcl

# Constraints
set sdc_func constraints/tiller_trk_func.sdc
set sdc_shift constraints/tiller_trk_shift.sdc

# Cells that no step may add
# Pads would serve as buffers, and scan flops come only from the scan swap.
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf*}

# Routing layers
# The top routes over the partitions and through the spine up to TopMetal1
# and keeps TopMetal2 for the grid.
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5

# Sum the cell area of a list of instances, in um2
proc instance_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Sum the area of the standard cells alone, without pads and partitions
proc core_cell_area {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
      lappend cells $inst
    }
  }
  return [instance_area $cells]
}
