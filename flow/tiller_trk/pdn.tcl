# Chip top power grid

source flow/tiller_trk/setup.tcl
flow_begin $block pdn
read_db $build_dir/floorplan.odb
set chip_block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring sits in the 40 um between the core and the pads, on TopMetal2
# along the north and south sides and TopMetal1 along the east and west. VSS
# runs inside and VDD outside, the order of the pads' own buses, so that
# each ring reaches its pads without crossing the other on the same layer.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 14.0 -spacings 5.0 \
  -core_offsets 4.0 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Spine straps
# Vertical TopMetal1 straps feed the top's rails through stacked vias. The
# partitions own TopMetal1 inside their outline, so the straps stop at every
# partition edge. They are kept to 4 um, because each one's via stack takes
# Metal2 to Metal5 tracks the length of the arms.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 6.0 \
  -extend_to_core_ring

# Chip straps
# Horizontal TopMetal2 straps run over the whole core, partitions included,
# and end on the ring.
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 40.0 -offset 6.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# The TopMetal2 straps join the partitions' TopMetal1 supply pins where they
# cross, and nothing else is drawn over a partition.
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Build the grid
flow_note "build the grid"
pdngen

# Remove dead-end straps
# Between the ring and a partition edge the grid leaves short TopMetal1 straps
# that reach the ring but no TopMetal2 strap of their net. Each one would feed
# the ring's current into the Metal1 rails below it, which then carry it on to
# the nearest full strap beyond their current limit, so the stub and its vias
# are removed with the via stacks and landing pads under it. The rails there
# stay on the straps that reach the chip straps.
set dbu [$chip_block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set net [$chip_block findNet $net_name]
  set chip_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getWireShapeType] eq "STRIPE"} {
        lappend chip_straps $box
      }
    }
  }
  set stubs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set joined 0
      foreach strap $chip_straps {
        if {[$box xMin] < [$strap xMax] && [$strap xMin] < [$box xMax]
            && [$box yMin] < [$strap yMax] && [$strap yMin] < [$box yMax]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend stubs $box
      }
    }
  }
  set removed 0
  foreach stub $stubs {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {$box eq $stub} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [$stub xMin] && $x < [$stub xMax] && $y > [$stub yMin] && $y < [$stub yMax]
            && ([$box isVia] || [$box dx] <= [$stub dx])} {
          odb::dbSBox_destroy $box
        }
      }
    }
    odb::dbSBox_destroy $stub
    incr removed
  }
  flow_note "removed $removed $net_name stubs"
}

# Join the ring to the core supply pads
# The pads' supply pins stop 2 um short of their core side, which the grid
# generator's pad connection does not reach, so the joints are drawn here.
# VSS goes to the pad's TopMetal1 bus, nearest the core, and VDD to the
# TopMetal2 pin of the sg13g2_IOPadVdd. On the east and west edges the grid's
# own TopMetal2 straps of the pad's net are carried on into the pad, because
# a new strap would cross the other net's straps on the same layer.
set tech [[ord::get_db] getTech]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(2.0 * $dbu)}]
set grid_step [$tech getManufacturingGrid]

# Bar sizes
# A joint fills the pad's pin span with parallel bars. Each bar stays under
# the 30 um that the slit rule allows without slits, with room for a 4 um
# strap that merges with its edge. TopMetal1 bars keep 2 um from each other
# and from the other net, above the 1.64 um minimum. TopMetal2 bars keep the
# 5 um that the kit recommends beside lines over 5 um wide and 50 um long.
set bar_width [expr {round(24.0 * $dbu)}]
set bar_gap(TopMetal1) [expr {round(2.0 * $dbu)}]
set bar_gap(TopMetal2) [expr {round(5.0 * $dbu)}]
set bar_clearance [expr {round(2.0 * $dbu)}]

# Die coordinates of a pad's pin shapes of one net on one layer
proc pad_pin_boxes {inst net_name layer_name} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          set rect [$box getBox]
          $transform apply $rect
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $boxes
}

# Fill a box with TopVia2 cuts
proc place_via_array {swire x1 y1 x2 y2} {
  set inset [expr {$::via_pitch / 2}]
  for {set x [expr {$x1 + $inset}]} {$x <= $x2 - $inset} {incr x $::via_pitch} {
    for {set y [expr {$y1 + $inset}]} {$y <= $y2 - $inset} {incr y $::via_pitch} {
      odb::dbSBox_create $swire $::top_via $x $y STRIPE
    }
  }
}

# Horizontal straps of a net on a layer that lie inside a span of y
proc straps_in_span {net layer_name low high} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box yMin] >= $low && [$box yMax] <= $high && [$box dx] > [$box dy]} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# Shapes of a net on a layer that cross a window, as x intervals
proc x_intervals {net layer_name x1 y1 x2 y2} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend found [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

# Take x intervals, each widened by a margin, out of a span
proc subtract_intervals {low high intervals margin} {
  set free {}
  foreach interval $intervals {
    lassign $interval x1 x2
    if {$x1 - $margin > $low} {
      lappend free [list $low [expr {min($high, $x1 - $margin)}]]
    }
    set low [expr {max($low, $x2 + $margin)}]
  }
  if {$low < $high} {
    lappend free [list $low $high]
  }
  return $free
}

# Split a span into bars of at most the bar width, with no cut inside a
# strap that is to stay whole
proc split_span {low high gap keep} {
  set count [expr {int(ceil(double($high - $low + $gap) / ($::bar_width + $gap)))}]
  set pitch [expr {double($high - $low + $gap) / $count}]
  set bars {}
  set start $low
  for {set i 1} {$i < $count} {incr i} {
    set cut [expr {round(($low + $i * $pitch - $gap) / $::grid_step) * $::grid_step}]
    foreach interval $keep {
      lassign $interval k1 k2
      if {$cut < $k2 && $cut + $gap > $k1} {
        set cut [expr {$k1 - $gap}]
      }
    }
    lappend bars [list $start $cut]
    set start [expr {$cut + $gap}]
  }
  lappend bars [list $start $high]
  return $bars
}

# The ring of a net beyond the core on one edge
proc edge_ring {net edge} {
  set core [$::chip_block getCoreArea]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {($edge eq "north" && [$box yMin] >= [$core yMax]) || ($edge eq "south" && [$box yMax] <= [$core yMin])} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "pdn: no [$net getName] ring on the $edge edge"
}

set core [$chip_block getCoreArea]
set joints 0
foreach inst [$chip_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net_name VDD
    set pin_name vdd
    set pin_layer TopMetal2
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net_name VSS
    set pin_name vss
    set pin_layer TopMetal1
  } else {
    continue
  }
  set net [$chip_block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set pad [$inst getBBox]

  # Find the edge and the pin nearest the core
  if {[$pad yMin] >= [$core yMax]} {
    set edge north
  } elseif {[$pad yMax] <= [$core yMin]} {
    set edge south
  } elseif {[$pad xMin] >= [$core xMax]} {
    set edge east
  } else {
    set edge west
  }
  set pin {}
  foreach box [pad_pin_boxes $inst $pin_name $pin_layer] {
    lassign $box x1 y1 x2 y2
    switch $edge {
      north { set depth [expr {$y1 - [$pad yMin]}] }
      south { set depth [expr {[$pad yMax] - $y2}] }
      east  { set depth [expr {$x1 - [$pad xMin]}] }
      west  { set depth [expr {[$pad xMax] - $x2}] }
    }
    if {$pin eq {} || $depth < $pin_depth} {
      set pin $box
      set pin_depth $depth
    }
  }
  if {$pin eq {}} {
    error "pdn: no $pin_layer pin $pin_name on [$inst getName]"
  }
  lassign $pin px1 py1 px2 py2
  set count 0

  if {$edge in {north south}} {
    # Fill the pin span with bars from the net's own ring to the pin
    # VDD's ring is the outer one and its bars stay on TopMetal2. VSS's bars
    # run on TopMetal1 under the VDD ring, in the gaps between the VDD
    # straps, and drop onto the inner ring through TopVia2 arrays.
    lassign [edge_ring $net $edge] rx1 ry1 rx2 ry2
    if {$edge eq "north"} {
      set y1 $ry1
      set y2 $py2
    } else {
      set y1 $py1
      set y2 $ry2
    }
    if {$net_name eq "VDD"} {
      set free [list [list $px1 $px2]]
      set keep {}
    } else {
      set other [x_intervals [$chip_block findNet VDD] $pin_layer [expr {$px1 - $bar_clearance}] $y1 \
        [expr {$px2 + $bar_clearance}] $y2]
      set free [subtract_intervals $px1 $px2 $other $bar_clearance]
      set keep [x_intervals $net $pin_layer $px1 $y1 $px2 $y2]
    }
    foreach span $free {
      foreach bar [split_span {*}$span $bar_gap($pin_layer) $keep] {
        lassign $bar bx1 bx2
        odb::dbSBox_create $swire [$tech findLayer $pin_layer] $bx1 $y1 $bx2 $y2 STRIPE
        incr count
        if {$net_name eq "VSS"} {
          # Keep the new cuts clear of the cuts that the grid already has
          foreach cuts [subtract_intervals $bx1 $bx2 $keep $via_pitch] {
            lassign $cuts cx1 cx2
            place_via_array $swire $cx1 $ry1 $cx2 $ry2
          }
        }
      }
    }
  } else {
    # Carry the grid's own straps of this net on into the pad
    set strap_layer TopMetal2
    foreach box [straps_in_span $net $strap_layer $py1 $py2] {
      lassign $box bx1 by1 bx2 by2
      switch $edge {
        east { if {$bx2 < [$core xMax]} continue; set joint [list $bx2 $by1 $px2 $by2] }
        west { if {$bx1 > [$core xMin]} continue; set joint [list $px1 $by1 $bx1 $by2] }
      }
      odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$joint STRIPE
      if {$strap_layer ne $pin_layer} {
        lassign $joint jx1 jy1 jx2 jy2
        place_via_array $swire [expr {max($jx1, $px1)}] [expr {max($jy1, $py1)}] \
          [expr {min($jx2, $px2)}] [expr {min($jy2, $py2)}]
      }
      incr count
    }
  }
  if {$count == 0} {
    error "pdn: no joint from the ring to [$inst getName]"
  }
  flow_note "joined [$inst getName] on the $edge edge with $count straps"
  incr joints $count
}
flow_note "ring joined to the pads with $joints straps"

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

save_stage pdn
flow_note "done"
