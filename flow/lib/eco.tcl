# ECO procedures

# Total power of one scene, in mW
proc total_power {scene} {
  with_output_to_variable text {report_power -scene $scene}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "eco: no total in the power report of $scene"
  }
  return [expr {$watts * 1e3}]
}

# Snapshot cells and net pins
# A net whose pins changed cell, size or place loses its wires later, and
# the cells that the repairs leave as they were stay where they are.
proc cell_states {} {
  set states [dict create]
  foreach inst [$::chip getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
proc net_pins {} {
  set pins [dict create]
  foreach net [$::chip getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Snapshot the clock wiring
proc clock_wiring {} {
  set wiring [dict create]
  foreach net [$::chip getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set wire [$net getWire]
      dict set wiring [$net getName] [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire length]]}]
    }
  }
  return $wiring
}

# Hold the clock network
# Every net of the clock tree, every cell that drives one and every sink on
# one is dont_touch, so that no repair sizes, buffers or removes any part of
# the tree. The registers keep their size for that reason.
proc hold_clock_network {} {
  set ::clock_nets {}
  set cells {}
  foreach net [$::chip getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::clock_nets [$net getName]
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getName]
    }
  }
  set cells [lsort -unique $cells]
  set_dont_touch [get_nets $::clock_nets]
  set_dont_touch [get_cells $cells]
  flow_note "[llength $::clock_nets] clock nets and [llength $cells] cells on them held"
}

# Draw metal fill into the database
# Each fill rectangle of the file becomes a wire of one ground net, so that
# extraction counts every coupling to fill as capacitance to ground, an
# upper bound on floating fill. The net must go before any routing.
proc draw_fill {path {name metal_fill}} {
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set counts [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign $line layer_name left bottom right top
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "fill: no layer $layer_name in the technology"
    }
    odb::dbSBox_create $wire $layer $left $bottom $right $top STRIPE
    dict incr counts $layer_name
  }
  close $handle
  dict for {layer_name count} $counts {
    flow_note "fill on $layer_name: $count rectangles from $path"
  }
  return $net
}

# Legalize and route the changes of a round
# The cells that no repair touched are locked, so that only new, resized
# and moved cells are legalized, and they get their own status back
# afterwards. A net then loses its wires where a pin joined or left it, or
# where a cell on it changed size or place, and the router lays out these
# nets and the new ones. No clock net may gain or lose a pin. The clock
# nets go to the router as first nets, which give way last, so that it
# moves their wires only where a changed net finds no other way.
proc route_changes {cells_before pins_before} {
  set locked {}
  dict for {name state} [cell_states] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      if {[lindex $state 3] eq "PLACED"} {
        [$::chip findInst $name] setPlacementStatus LOCKED
        lappend locked $name
      }
    }
  }
  detailed_placement
  foreach name $locked {
    [$::chip findInst $name] setPlacementStatus PLACED
  }
  check_placement -verbose

  set pins_after [net_pins]
  set rerouted {}
  dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    lappend rerouted $name
    set wire [[$::chip findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach name $::clock_nets {
    if {![dict exists $pins_after $name] || [dict get $pins_after $name] ne [dict get $pins_before $name]} {
      error "eco: the pins of clock net $name changed"
    }
  }
  flow_note "[llength $rerouted] nets to route again"

  global_route -end_incremental
  flow_note "detailed route"
  detailed_route -output_drc $::build_dir/reports/eco_route_drc.rpt -verbose 1 -first_nets $::clock_nets
  return $rerouted
}

# Check the routed block
proc check_routing {} {
  set antennas [check_antennas -report_file $::build_dir/reports/eco_antenna.rpt]
  set wiring [check_wiring]
  set drc_report $::build_dir/reports/eco_drc.rpt
  file delete -force $drc_report
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} {
    error "eco: the router's checker wrote no report"
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  flow_note "antenna violations $antennas, wiring faults $wiring, router markers $markers"
  return [list $antennas $wiring $markers]
}

# Count the clock nets that the router changed
# Each changed net is named with its wire length before and after, in
# database units.
proc clock_rewired {} {
  set wiring [clock_wiring]
  set count 0
  dict for {name signature} $::clock_wiring_before {
    set now [dict get $wiring $name]
    if {$now ne $signature} {
      incr count
      flow_note "clock net $name rewired, length [lindex $signature 0] before and [lindex $now 0] after"
    }
  }
  flow_note "$count clock nets rewired by the router"
  return $count
}

# Parse the pins that break a slew, capacitance or fanout limit
# A line of the report that names a violation but does not parse stops the
# stage, so that a changed format cannot read as zero.
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      error "eco: cannot parse the limit report line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Plant a limit violation for the fault target
# ECO_LIMIT_FAULT sets a slew limit of 1 ps on the whole design after the
# last round, so that the count must find violations and the stage fail.
proc plant_limit_fault {} {
  if {[info exists ::env(ECO_LIMIT_FAULT)] && $::env(ECO_LIMIT_FAULT) ne ""} {
    flow_note "deliberate fault: a slew limit of 0.001 ns on the design"
    set_max_transition 0.001 [current_design]
  }
}

# Count the changes against the first snapshot
proc count_changes {cells_before} {
  set cells_after [cell_states]
  set resized 0
  set added 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  return [list $resized $added $removed]
}
