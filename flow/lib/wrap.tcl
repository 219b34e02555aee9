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

# Fanout of a net, its input pins
set fanout_limit 8
proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Nets that carry the same signal as a net
# The search climbs through buffers to the net that a logic cell or a port
# drives, and collects every net that buffers below it drive.
proc buffered_nets {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Net of a signal with a free input below the fanout limit
# Of the nets that carry the signal of a net, the one whose driver lies
# nearest to a cell is taken.
proc spare_net {net near} {
  lassign [[$::chip findInst $near] getLocation] x y
  set best ""
  foreach candidate [buffered_nets $net] {
    if {[fanout $candidate] >= $::fanout_limit} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    set best [split_net $net $x $y]
  }
  return $best
}

# Split a net for a free input
# Where every net of a signal carries as many sinks as the limit allows, the
# sink nearest to a point moves to a new buffer beside it, whose output
# then has room for the new cells. That sink gains one buffer's delay.
set split_count 0
proc split_net {net x y} {
  set sink ""
  foreach candidate [buffered_nets $net] {
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal] || [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$sink eq "" || $distance < $sink_distance} {
        set sink $iterm
        set sink_distance $distance
        set sink_net $candidate
      }
    }
  }
  if {$sink eq ""} {
    error "wrap eco: no sink of [$net getName] to move"
  }
  set name wrap_split$::split_count
  incr ::split_count
  set inst [$sink getInst]
  $sink disconnect
  add_cell $name sg13g2_buf_2 [list A $sink_net X $name] [$inst getName]
  $sink connect [$::chip findNet net_$name]
  flow_note "split: $name takes [$inst getName]/[[$sink getMTerm] getName] off [$sink_net getName]"
  return [$::chip findNet net_$name]
}

# Check the fanout of every net that the stage changed
proc check_fanout {nets} {
  set over 0
  foreach name $nets {
    set net [$::chip findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [fanout $net] > $::fanout_limit} {
      flow_note "fanout [fanout $net] on $name"
      incr over
    }
  }
  flow_note "$over changed nets over the fanout limit of $::fanout_limit"
  return $over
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
# Each pin is given a net or the name of a new net. A new net named
# wrap_* is made as net_wrap_*, apart from the cell of that name. The cell is placed at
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
      if {[string match "wrap_*" $net]} {
        set net "net_$net"
      }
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
  $iterm connect [odb::dbNet_create $::chip "net_${name}_out"]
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
