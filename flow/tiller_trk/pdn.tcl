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

# Join the ring to the core supply pads
# The pads' supply pins stop 2 um short of their core side, which the grid
# generator's pad connection does not reach, so the joints are drawn here.
# VSS goes to the pad's TopMetal1 bus, nearest the core, and VDD to the
# TopMetal2 pin of the sg13g2_IOPadVdd. Where the grid already has straps of
# the pad's net across the ring, those are carried on into the pad, because
# a new strap would cross the other net's straps on the same layer.
set tech [[ord::get_db] getTech]
set dbu [$chip_block getDbUnitsPerMicron]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(2.0 * $dbu)}]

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

# Straps of a net on a layer that lie inside a span along the pad edge
proc straps_in_span {net layer_name along low high} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$along eq "x"} {
        set inside [expr {[$box xMin] >= $low && [$box xMax] <= $high && [$box dy] > [$box dx]}]
      } else {
        set inside [expr {[$box yMin] >= $low && [$box yMax] <= $high && [$box dx] > [$box dy]}]
      }
      if {$inside} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set die [$chip_block getDieArea]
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

  if {$net_name eq "VDD" && $edge in {north south}} {
    # Run a TopMetal2 bar from the outer ring to the pad's pin
    foreach box [straps_in_span $net TopMetal2 y [$die yMin] [$die yMax]] {
      lassign $box bx1 by1 bx2 by2
      if {$bx2 - $bx1 < [$core dx] || ($edge eq "north" && $by1 < [$core yMax]) || ($edge eq "south" && $by2 > [$core yMin])} {
        continue
      }
      set ring $box
    }
    lassign $ring rx1 ry1 rx2 ry2
    if {$edge eq "north"} {
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] $px1 $ry1 $px2 $py2 STRIPE
    } else {
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] $px1 $py1 $px2 $ry2 STRIPE
    }
    incr count
  } else {
    # Carry the grid's own straps of this net on into the pad
    if {$edge in {north south}} {
      set strap_layer TopMetal1
      set straps [straps_in_span $net $strap_layer x $px1 $px2]
    } else {
      set strap_layer TopMetal2
      set straps [straps_in_span $net $strap_layer y $py1 $py2]
    }
    foreach box $straps {
      lassign $box bx1 by1 bx2 by2
      switch $edge {
        north { if {$by2 < [$core yMax]} continue; set joint [list $bx1 $by2 $bx2 $py2] }
        south { if {$by1 > [$core yMin]} continue; set joint [list $bx1 $py1 $bx2 $by1] }
        east  { if {$bx2 < [$core xMax]} continue; set joint [list $bx2 $by1 $px2 $by2] }
        west  { if {$bx1 > [$core xMin]} continue; set joint [list $px1 $by1 $bx1 $by2] }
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
