# Flat chip timing, one mode at one corner

source flow/lib/flow.tcl
set build_dir $::env(FLAT_SESSION)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
flow_begin flat "$mode $corner"
set figures [open $build_dir/figures.tsv w]

# Write one figure for the check
proc figure {name value {detail ""}} {
  puts $::figures [join [list $name $value $detail] \t]
  flush $::figures
  flow_note [format "%-14s %s %s" $name $value $detail]
}

# Read the cells, pads and SRAM of this corner
# One corner is loaded per session, because a session with several gives
# a generated clock a latency that mixes them.
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# Link the chip with the partition netlist under each instance
# No LEF is read, so the bond pads and pad fillers, which have no timing
# view, become empty boxes.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tiller_trk
foreach instance $instances {
  set cells [llength [get_cells -quiet $instance/*]]
  if {$cells == 0} {
    error "flat: $instance holds no cells, so the partition netlist was not linked under it"
  }
  flow_note "$instance: $cells cells"
}

# Read each partition's parasitics under its instance, then the top's own
# These are the layout flows' own extractions, scaled as sign-off scales
# its own, by 1.12 at the slow corner and 0.88 at the fast one.
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
foreach {level source} {partition FLAT_PARTITION_SPEF top FLAT_TOP_SPEF} {
  set scaled($level) $build_dir/${level}_$corner.spef
  scale_spef $::env($source) $scaled($level) $factor
}
foreach instance $instances {
  read_spef -path $instance $scaled(partition)
}
read_spef $scaled(top)
flow_note "parasitics read"

# Read the chip constraints of this mode with the trees built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Apply the sign-off margins
# The chip's timing limits give 0.2 ns of setup and 0.05 ns of hold
# uncertainty on every clock, and the sign-off timing rules for this kit
# 5% early and late derates on every cell and net delay. The chip
# constraints set the same values. They are applied again here so that this
# check keeps them if the constraints change.
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Count loaded drivers without parasitics
# A driver whose net has no load, such as a dangling repair inverter, has
# nothing to annotate and is passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
figure unannotated [llength $unannotated] [join [lrange $unannotated 0 4] " "]

# Time the whole chip
foreach {check side} {setup max hold min} {
  figure ${check}_wns [format %.4f [worst_slack -$side]]
  figure ${check}_tns [format %.4f [total_negative_slack -$side]]
  figure ${check}_failing [sta::endpoint_violation_count $side]
}

# Write the worst setup paths with their nets
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {net capacitance slew fanout input_pins} -format full_clock_expanded -digits 3 > $build_dir/worst_setup.rpt
}

# Worst of a set of path ends, as slack, startpoint and endpoint
proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Collect the partition boundary pins other than the clock
set inputs {}
set outputs {}
foreach instance $instances {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin lib_pin_name] eq "clk_core"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
flow_note "[llength $inputs] partition inputs and [llength $outputs] outputs"

# Time the paths across the partition boundary
set report $build_dir/boundary.rpt
file delete -force $report
foreach {direction pins} [list into $inputs out $outputs] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    if {[llength $ends] == 0} {
      error "flat: no $check path crosses the boundary ($direction)"
    }
    lassign [worst_end $ends] slack start end
    figure ${direction}_$check [format %.4f $slack] "$start -> $end"
    with_output_to_variable paths {
      report_checks -path_delay $side -through $pins -group_path_count 3 -format full_clock_expanded -digits 3
    }
    set handle [open $report a]
    puts $handle "# Worst $check paths, [expr {$direction eq "into" ? "top to partition" : "partition to top"}]\n"
    puts $handle $paths
    close $handle
  }
}

# Time hold inside each partition
set internal {}
foreach instance $instances {
  set cells [get_cells $instance/*]
  set worst [worst_end [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]]
  if {$worst eq ""} {
    error "flat: no path found inside $instance"
  }
  if {$internal eq "" || [lindex $worst 0] < [lindex $internal 0]} {
    set internal $worst
  }
}
lassign $internal slack start end
figure internal_hold [format %.4f $slack] "$start -> $end"

# Mean of the early and late rising clock arrival at a register clock pin
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pin of the register that holds a startpoint or endpoint pin
proc register_clock {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
}

# Compare the clock at every port register with the top register across
# Only the buses in FLAT_SKEW_PORTS count, because the reset, the test
# controls and the scan chains do not join a port register to a top
# register in one cycle.
set report $build_dir/skew.rpt
set handle [open $report w]
puts $handle [format "%-48s %-60s %-60s %9s %9s %9s" port top partition top_ns part_ns diff_ns]
set pairs 0
set unpaired {}
set largest {}
foreach pin [concat $inputs $outputs] {
  set port [get_property $pin lib_pin_name]
  set listed 0
  foreach pattern $::env(FLAT_SKEW_PORTS) {
    if {[string match $pattern $port]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  set found 0
  foreach end [find_timing_paths -path_delay min -through $pin -group_path_count 100 -endpoint_path_count 1] {
    set launch [register_clock [get_property $end startpoint]]
    set capture [get_property $end endpoint_clock_pin]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set top $launch
      set part $capture
    } else {
      set top $capture
      set part $launch
    }
    set top_arrival [clock_arrival $top]
    set part_arrival [clock_arrival $part]
    set difference [expr {$part_arrival - $top_arrival}]
    puts $handle [format "%-48s %-60s %-60s %9.4f %9.4f %+9.4f" [get_full_name $pin] [get_full_name $top] \
      [get_full_name $part] $top_arrival $part_arrival $difference]
    incr pairs
    incr found
    if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
      set largest [list $difference [get_full_name $part] [get_full_name $top]]
    }
  }
  if {$found == 0} {
    lappend unpaired [get_full_name $pin]
  }
}
close $handle
figure skew_pairs $pairs
figure skew_unpaired [llength $unpaired] [join [lrange $unpaired 0 4] " "]
if {$largest eq ""} {
  error "flat: no port register pair found"
}
lassign $largest difference part top
figure skew_largest [format %.4f [expr {abs($difference)}]] [format "%s %+.4f ns from %s" $part $difference $top]

figure done 1
close $figures
flow_note "done"
