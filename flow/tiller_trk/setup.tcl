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

# Extraction rules of the routed layout
set rcx_rules $platform_dir/rcx_patterns.rules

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

# Hold margin
# Repair keeps this much hold slack in hand, for the change from estimated
# to extracted wires and for the test clocks on the mux outputs, whose
# latency a session with both corners times less exactly than sign-off.
set hold_margin 0.1

# Sum the cell area of a list of instances, in um2
proc instance_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Sum the area of the standard cells alone, without pads, partitions and
# fill cells
proc core_cell_area {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return [instance_area $cells]
}

# Open a saved stage in both modes at both corners
# Each mode reads its own constraints, and each pairing of a mode with a
# corner is a scene, so that every repair sees all four. The functional
# mode leaves scan_en free, as the layout needs it, which also gives the
# shift paths their hold repair on the functional clock tree.
proc open_modes {stage} {
  flow_note "read $stage in both modes"
  read_db $::build_dir/$stage.odb
  foreach corner {slow fast} {
    foreach lib [dict get $::liberty $corner] {
      read_liberty $lib
    }
  }
  read_sdc -mode func $::sdc_func
  read_sdc -mode shift $::sdc_shift
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::liberty $corner]
    }
  }
  set_mode func
  unset_case_analysis [get_ports scan_en]
  source $::rc_settings
}

# Widen hold between the test clocks and clk_core
# In a session with both corners the latency of a clock generated on a mux
# output mixes the corners, and hold across the test clocks read up to
# 0.05 ns better here than at sign-off. The shift mode's paths between
# those clocks and clk_core are repaired against this much more hold
# uncertainty, in the flow alone.
set test_clock_hold_margin 0.1
proc widen_test_clock_hold {} {
  set_mode shift
  set core [get_clocks clk_core]
  set test [get_clocks {clk_sample_shift clk_spi_shift}]
  set uncertainty [expr {0.05 + $::test_clock_hold_margin}]
  set_clock_uncertainty -hold $uncertainty -from $core -to $test
  set_clock_uncertainty -hold $uncertainty -from $test -to $core
  set_mode func
}

# Worst setup and hold slack of every scene into the log and a report
proc report_scenes {file} {
  set handle [open $file a]
  foreach scene [get_scenes] {
    set name [get_full_name $scene]
    set line [format "%-11s setup %7.3f ns (TNS %8.3f), hold %7.3f ns (TNS %8.3f)" $name \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    flow_note $line
    puts $handle $line
  }
  close $handle
}

# Partition clock latency from its timing views
# A view of the routed partition gives its own tree as the clock tree path
# of clk_core, a table over the slew at the pin. The tree builder counts it
# into every partition clock pin, so the top's registers are clocked that
# much later than the pins.
proc view_latency {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)}
  if {![regexp $pattern $text -> template values]} {
    error "setup: $file gives no clock tree path"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [list [list 0.0] $values]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([-0-9.,]+)"\)}]
  if {![regexp $pattern $text -> slews]} {
    error "setup: $file has no index for $template"
  }
  return [list [split $slews ,] $values]
}

# Read the latency of both corners' views
set view_latency [dict create]
foreach corner {slow fast} {
  dict set view_latency $corner [view_latency $abstract_dir/${partition}_$corner.lib]
}

# Latency of the view at one slew, by linear interpolation
proc latency_at {table slew} {
  lassign $table slews values
  if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set upper [lindex $slews $index]
    if {$slew <= $upper || $index == [llength $slews] - 1} {
      set lower [lindex $slews [expr {$index - 1}]]
      set low [lindex $values [expr {$index - 1}]]
      set high [lindex $values $index]
      return [expr {$low + ($high - $low) * ($slew - $lower) / ($upper - $lower)}]
    }
  }
}

# Rising clock arrival at a pin, the mean of early and late
proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "setup: no rising clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Boundary alignment
# The replica registers in the vertical arm launch straight into the
# partitions' port registers, whose clock is the partition pin's arrival
# plus the view's latency at the slew on the pin. The slew is the largest of
# the scenes, the slow one's, which puts the fast corner's port registers a
# few picoseconds late. The two must lie within 0.2 ns at both corners.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc report_boundary {} {
  set replica_pins [get_pins -of_objects [get_cells u_arm_*] -filter "name == CLK"]
  set partition_pins [get_pins u_part_*/clk_core]
  set worst 0.0
  foreach corner {slow fast} {
    set scene func_$corner
    set replica [mean [lmap pin $replica_pins {rising_arrival $pin $scene}]]
    set ports {}
    foreach pin $partition_pins {
      set inside [latency_at [dict get $::view_latency $corner] [get_property $pin slew_max]]
      lappend ports [expr {[rising_arrival $pin $scene] + $inside}]
    }
    set port [mean $ports]
    set spread [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]
    set offset [expr {$port - $replica}]
    flow_note [format "%s: replica registers %.3f ns, partition port registers %.3f ns (spread %.3f), offset %+.3f ns" \
      $corner $replica $port $spread $offset]
    set worst [expr {max($worst, abs($offset) + $spread / 2)}]
  }
  return $worst
}
