# Functional ECO procedures
# The wrap ECO of release 2.2 edits a finished database of release 2.1 at
# each level. Every new cell is named wrap_*, but for new registers, which
# take the names that synthesis gives them.

# Net on a pin of a 2.1 cell
proc pin_net {name pin} {
  set inst [$::chip findInst $name]
  if {$inst eq "NULL"} {
    error "wrap eco: no cell $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "wrap eco: $name/$pin is open"
  }
  return $net
}

# Lift the hold on the finished block
# The ECO stage of 2.1 left the clock nets and the cells on them
# dont_touch, which bars every edit of their pins. The hold is lifted for
# the edits and set again on the clock network afterwards.
proc lift_hold {} {
  set count 0
  foreach inst [$::chip getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr count
    }
  }
  foreach net [$::chip getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr count
    }
  }
  flow_note "hold lifted from $count cells and nets"
}

# Add a cell and join its pins
# Each pin is given a net or the name of a new net. The cell is placed at
# the mean location of the placed cells on its nets of eight sinks or fewer,
# or beside a given cell, and legalized later.
set new_cells {}
proc add_cell {name master pins {beside ""}} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "wrap eco: no master $master"
  }
  set inst [odb::dbInst_create $::chip $cell_master $name]
  set xs {}
  set ys {}
  foreach {pin net} $pins {
    if {![string match "_*_p_odb__dbNet" $net]} {
      set found [$::chip findNet $net]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $::chip $net]
      }
      set net $found
    }
    [$inst findITerm $pin] connect $net
    if {[llength [$net getITerms]] > 9} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$beside ne ""} {
    lassign [[$::chip findInst $beside] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } elseif {[llength $xs]} {
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend ::new_cells $name
  return $inst
}

# Put a new cell between a net and one of its sink pins
proc insert_before {name master sink pin input pins} {
  set inst [$::chip findInst $sink]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [odb::dbNet_create $::chip "${name}_out"]
  return [add_cell $name $master [concat [list $input $net] $pins]]
}

# Stitch a new scan flop after a 2.1 flop
# The new flop takes the scan input of the flop that followed the 2.1 flop,
# which then shifts from the new flop.
proc stitch_after {flop previous} {
  set previous_q [pin_net $previous Q]
  set next ""
  foreach iterm [$previous_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "wrap eco: $previous feeds no scan input"
  }
  set flop_q [[[$::chip findInst $flop] findITerm Q] getNet]
  $next disconnect
  $next connect $flop_q
  [[$::chip findInst $flop] findITerm SCD] connect $previous_q
  flow_note "scan: $flop after $previous, before [[$next getInst] getName]"
}

# Legalize the new cells
# Every 2.1 cell is locked, so that only the new cells move to free sites.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::chip getInsts] {
    if {[$inst getName] ni $::new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the changed nets
# A net loses its wires where a pin joined or left it. A clock net that a
# new flop joins is routed again with them, and the clock nets go to the
# router first, as in the ECO stage of the layout. Returns the rerouted
# nets and, of them, the clock nets.
proc route_new_nets {pins_before} {
  set rerouted {}
  set clock_sinks_added {}
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    lappend rerouted $name
    if {$name in $::clock_nets} {
      lappend clock_sinks_added $name
    }
    set wire [[$::chip findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  flow_note "[llength $rerouted] nets to route, [llength $clock_sinks_added] of them clock nets with a new sink"
  global_route -end_incremental
  flow_note "detailed route"
  detailed_route -output_drc $::build_dir/reports/wrap_eco_route_drc.rpt -verbose 1 -first_nets $::clock_nets
  return [list $rerouted $clock_sinks_added]
}

# Count the 2.1 cells that left their place or orientation
proc moved_cells {cells_before} {
  set moved 0
  foreach inst [$::chip getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
      flow_note "moved: $name"
    }
  }
  return $moved
}

# Write the stage report
# Figures holds the counts and the utilization, and before and after
# hold the worst setup and hold slack of each.
proc write_wrap_report {file title counts before after} {
  set handle [open $file w]
  puts $handle $title
  dict for {label value} $counts {
    if {[string is integer -strict $value]} {
      puts $handle [format "%-32s %10d" $label $value]
    } else {
      puts $handle [format "%-32s %10.2f" $label $value]
    }
  }
  puts $handle [format "%-32s %10s %10s" "" before after]
  dict for {label value} $before {
    puts $handle [format "%-32s %10.3f %10.3f" $label $value [dict get $after $label]]
  }
  close $handle
}
