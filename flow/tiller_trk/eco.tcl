# Chip top grid ECO

source flow/tiller_trk/setup.tcl
flow_begin $block eco
set ::clock_tree_built 1
open_modes start
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set chip [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$chip getDbUnitsPerMicron]
set core [$chip getCoreArea]
set grid_step [$tech getManufacturingGrid]

# Shape sizes
# A new chip strap keeps the 5 um that the kit recommends beside TopMetal2
# lines over 5 um wide. TopVia2 cuts go in at the 2 um pitch of the pad
# joints, 1 um in from each edge of a crossing.
set strap_gap [expr {round(5.0 * $dbu)}]
set strap_min_overlap [expr {round(2.0 * $dbu)}]
set stub_clearance [expr {round(2.0 * $dbu)}]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(2.0 * $dbu)}]

# Shapes of a supply net
# Each shape is {layer type x1 y1 x2 y2 sbox}, where type is the wire shape
# type of a wire and "via" for a via. The list is kept until the net's
# shapes change.
proc supply_shapes {net_name} {
  if {[info exists ::shape_cache($net_name)]} {
    return $::shape_cache($net_name)
  }
  set shapes {}
  foreach swire [[$::chip findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend shapes [list via via [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box getWireShapeType] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
  }
  set ::shape_cache($net_name) $shapes
  return $shapes
}

# Name of a via's definition
proc via_name {box} {
  if {![$box isVia]} {
    return ""
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [$via getName]
}

proc overlaps {x1 y1 x2 y2 u1 v1 u2 v2} {
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

# Fill a crossing of TopMetal1 and TopMetal2 with TopVia2 cuts
proc place_via_array {swire x1 y1 x2 y2} {
  set inset [expr {$::via_pitch / 2}]
  set count 0
  for {set x [expr {$x1 + $inset}]} {$x <= $x2 - $inset} {incr x $::via_pitch} {
    for {set y [expr {$y1 + $inset}]} {$y <= $y2 - $inset} {incr y $::via_pitch} {
      odb::dbSBox_create $swire $::top_via $x $y STRIPE
      incr count
    }
  }
  return $count
}

# Partition outlines
set partitions {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the margins
# The north and south margins lie between the core edge and the partitions'
# outer edges. TopMetal1 straps cross them upright and end on a partition,
# so they are joined to the chip only by a TopMetal2 strap that passes
# through the margin. The east and west margins need no check, because
# their upright straps run the core's height and cross the chip straps of
# both nets.
set north_edge [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
set margins [list \
  north $north_edge [$core yMax] \
  south [$core yMin] $south_edge]
foreach {side low high} $margins {
  flow_note [format "%s margin %.2f to %.2f um" $side [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Chip straps of a net that pass through a span of y
proc chip_straps {net_name low high} {
  set found {}
  foreach shape [supply_shapes $net_name] {
    lassign $shape layer type x1 y1 x2 y2
    if {$layer eq "TopMetal2" && $type eq "STRIPE" && $x2 - $x1 > $y2 - $y1 && $y1 < $high && $y2 > $low} {
      lappend found [lrange $shape 2 5]
    }
  }
  return $found
}

# Ring of a net on TopMetal2 beyond a margin
proc margin_ring {net_name side} {
  foreach shape [supply_shapes $net_name] {
    lassign $shape layer type x1 y1 x2 y2
    if {$layer ne "TopMetal2" || $type ne "RING"} {
      continue
    }
    if {($side eq "north" && $y1 >= [$::core yMax]) || ($side eq "south" && $y2 <= [$::core yMin])} {
      return [list $x1 $y1 $x2 $y2]
    }
  }
  error "eco: no $net_name ring beyond the $side margin"
}

# Place a chip strap in a margin
# The strap takes the widest span of TopMetal2 that lies 5 um clear of the
# other net's straps and ring and overlaps the reach of the stubs by enough
# for a row of TopVia2 cuts. It may take in a strap of its own net, and it
# runs the length of the net's other chip straps, so that it ends on the
# net's own east and west ring.
proc add_chip_strap {net_name side low high} {
  set ring [margin_ring $net_name $side]
  set search_low [expr {$low - 40 * $::dbu}]
  set search_high [expr {$high + 40 * $::dbu}]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set taken {}
  foreach shape [supply_shapes $other] {
    lassign $shape layer type x1 y1 x2 y2
    if {$layer eq "TopMetal2" && $type in {STRIPE RING} && $x2 - $x1 > $y2 - $y1
        && $y1 < $search_high && $y2 > $search_low && $x2 - $x1 > 1000 * $::dbu} {
      lappend taken [list $y1 $y2]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set best {}
  set start $search_low
  foreach span $taken {
    lassign $span y1 y2
    set free_low [expr {max($start, $search_low)}]
    set free_high [expr {$y1 - $::strap_gap}]
    if {min($free_high, $high) - max($free_low, $low) >= $::strap_min_overlap} {
      if {$best eq {} || $free_high - $free_low > [lindex $best 1] - [lindex $best 0]} {
        set best [list $free_low $free_high]
      }
    }
    set start [expr {max($start, $y2 + $::strap_gap)}]
  }
  if {$best eq {}} {
    error "eco: no room for a $net_name chip strap in the $side margin"
  }
  lassign $best y1 y2
  set y1 [expr {int(ceil(double($y1) / $::grid_step)) * $::grid_step}]
  set y2 [expr {int(floor(double($y2) / $::grid_step)) * $::grid_step}]
  set template [lindex [chip_straps $net_name [expr {$low - 200 * $::dbu}] [expr {$high + 200 * $::dbu}]] 0]
  lassign $template x1 - x2 -
  set swire [odb::dbSWire_create [$::chip findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [$::tech findLayer TopMetal2] $x1 $y1 $x2 $y2 STRIPE
  unset -nocomplain ::shape_cache($net_name)
  flow_note [format "%s chip strap in the %s margin at y %.3f to %.3f um, x %.3f to %.3f um" \
    $net_name $side [expr {$y1 / double($::dbu)}] [expr {$y2 / double($::dbu)}] \
    [expr {$x1 / double($::dbu)}] [expr {$x2 / double($::dbu)}]]
  return [list $swire [list $x1 $y1 $x2 $y2]]
}

# Whether an x span lies over a partition
proc over_partition {x1 x2} {
  foreach box $::partitions {
    if {$x1 < [lindex $box 2] && $x2 > [lindex $box 0]} {
      return 1
    }
  }
  return 0
}

# Upright TopMetal1 straps of a net, 4 um wide, as distinct x spans
proc strap_columns {net_name} {
  set columns {}
  foreach shape [supply_shapes $net_name] {
    lassign $shape layer type x1 y1 x2 y2
    if {$layer eq "TopMetal1" && $type eq "STRIPE" && $x2 - $x1 == 4 * $::dbu && $y2 - $y1 > $x2 - $x1} {
      lappend columns [list $x1 $x2]
    }
  }
  return [lsort -unique -integer -index 0 $columns]
}

# Stubs of a net in a margin: its upright TopMetal1 straps there
proc margin_stubs {net_name low high} {
  set found {}
  foreach shape [supply_shapes $net_name] {
    lassign $shape layer type x1 y1 x2 y2
    if {$layer eq "TopMetal1" && $type eq "STRIPE" && $x2 - $x1 == 4 * $::dbu
        && $y1 < $high && $y2 > $low && $y2 - $y1 < 100 * $::dbu} {
      lappend found [lrange $shape 2 5]
    }
  }
  return $found
}

# Via stack of a stub at one rail
# The stack of the nearest stub of the other net is taken as the pattern:
# every via and landing shape under the stub within half a rail pitch of
# one of its rails, TopVia2 aside, relative to the stub's centre and the
# rail's centre.
set rail_pitch [expr {round(3.78 * $dbu)}]
proc stack_pattern {net_name stub} {
  lassign $stub sx1 sy1 sx2 sy2
  set centre_x [expr {($sx1 + $sx2) / 2}]
  set rails {}
  foreach shape [supply_shapes $net_name] {
    lassign $shape layer type x1 y1 x2 y2
    if {$layer eq "Metal1" && $type eq "FOLLOWPIN" && $x1 <= $sx1 && $x2 >= $sx2 && $y1 >= $sy1 && $y2 <= $sy2} {
      lappend rails [expr {($y1 + $y2) / 2}]
    }
  }
  if {$rails eq {}} {
    error "eco: the $net_name stub at x [expr {$sx1 / double($::dbu)}] um crosses no rail"
  }
  set rail [lindex [lsort -integer $rails] 0]
  set pattern {}
  foreach shape [supply_shapes $net_name] {
    lassign $shape layer type x1 y1 x2 y2 box
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$x <= $sx1 || $x >= $sx2 || abs($y - $rail) >= $::rail_pitch / 2} {
      continue
    }
    if {$layer eq "via"} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || [string match via6_7* [$via getName]]} {
        continue
      }
      lassign [$box getViaXY] vx vy
      lappend pattern [list via $via [expr {$vx - $centre_x}] [expr {$vy - $rail}]]
    } elseif {$layer ne "TopMetal1"} {
      lappend pattern [list rect [list $layer $type] [expr {$x1 - $centre_x}] [expr {$y1 - $rail}] \
        [expr {$x2 - $centre_x}] [expr {$y2 - $rail}]]
    }
  }
  return $pattern
}

proc place_stack {swire pattern x rail} {
  foreach item $pattern {
    if {[lindex $item 0] eq "via"} {
      lassign $item - via dx dy
      odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$rail + $dy}] STRIPE
    } else {
      lassign $item - kind x1 y1 x2 y2
      lassign $kind layer type
      odb::dbSBox_create $swire [$::tech findLayer $layer] [expr {$x + $x1}] [expr {$rail + $y1}] \
        [expr {$x + $x2}] [expr {$rail + $y2}] $type
    }
  }
}

# Join a net's grid through a margin
# Where the margin holds no chip strap of the net, a new one goes in, and
# the net's TopMetal1 straps that the grid generator left out there come
# back between the partition edge and the net's ring, with the other net's
# stubs giving their length and their via stacks. Every crossing of the
# new shapes with TopMetal1 or TopMetal2 of the net gets TopVia2 cuts.
set added_stubs [dict create VDD 0 VSS 0]
set added_cuts 0
foreach {side low high} $margins {
  foreach net_name {VDD VSS} {
    # Reach of the stubs
    # The grid generator ends a stub a few um short of the partition edge,
    # so a chip strap joins the stubs only inside the span that they reach.
    set reach_low $low
    set reach_high $high
    set over [lmap stub [concat [margin_stubs VDD $low $high] [margin_stubs VSS $low $high]] {
      expr {[over_partition [lindex $stub 0] [lindex $stub 2]] ? $stub : [continue]}
    }]
    if {$over eq {}} {
      error "eco: the $side margin holds no stub over a partition"
    }
    if {$side eq "north"} {
      set reach_low [tcl::mathfunc::min {*}[lmap stub $over {lindex $stub 1}]]
    } else {
      set reach_high [tcl::mathfunc::max {*}[lmap stub $over {lindex $stub 3}]]
    }
    if {[chip_straps $net_name $reach_low $reach_high] ne {}} {
      flow_note "$side margin: $net_name has a chip strap"
      continue
    }
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set templates [margin_stubs $other $low $high]
    if {$templates eq {}} {
      error "eco: the $side margin holds no $other stub to copy"
    }
    lassign [add_chip_strap $net_name $side $reach_low $reach_high] swire strap
    set ring [margin_ring $net_name $side]

    # Stub length
    # A stub runs from where the other net's nearest stub starts at the
    # partition edge to the far side of this net's ring.
    proc stub_span {side ring template} {
      lassign $template - template_low - template_high
      if {$side eq "north"} {
        return [list $template_low [lindex $ring 3]]
      }
      return [list [lindex $ring 1] $template_high]
    }
    set column_low [expr {min([lindex $ring 1], $low)}]
    set column_high [expr {max([lindex $ring 3], $high)}]

    # Rails of the net under the stubs
    set rails {}
    foreach shape [supply_shapes $net_name] {
      lassign $shape layer type x1 y1 x2 y2
      set y [expr {($y1 + $y2) / 2}]
      if {$layer eq "Metal1" && $type eq "FOLLOWPIN" && $y1 >= $column_low && $y2 <= $column_high} {
        lappend rails [list $x1 $x2 $y]
      }
    }

    # Columns free of other TopMetal1 shapes and of the partitions
    set blocked {}
    foreach any {VDD VSS} {
      foreach shape [supply_shapes $any] {
        lassign $shape layer type x1 y1 x2 y2
        if {$layer eq "TopMetal1" && [overlaps $x1 $y1 $x2 $y2 [$core xMin] $column_low [$core xMax] $column_high]} {
          lappend blocked [list $x1 $y1 $x2 $y2]
        }
      }
    }
    foreach box $partitions {
      lappend blocked $box
    }
    set stub_count 0
    set skipped 0
    set shortened 0
    foreach column [strap_columns $net_name] {
      lassign $column x1 x2
      if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
        continue
      }
      # Nearest stub of the other net as the pattern
      # It must end on a partition where this column does, since the grid
      # generator keeps a stub's end clear of a partition's edge.
      set nearest {}
      foreach template $templates {
        if {[over_partition {*}$column] != [over_partition [lindex $template 0] [lindex $template 2]]} {
          continue
        }
        set distance [expr {abs([lindex $template 0] - $x1)}]
        if {$nearest eq {} || $distance < $nearest_distance} {
          set nearest $template
          set nearest_distance $distance
        }
      }
      if {$nearest eq {}} {
        incr skipped
        continue
      }
      lassign [stub_span $side $ring $nearest] stub_low stub_high

      # Clear span
      # Where a pad joint of the other net takes the column beyond the
      # core, the stub ends at the far edge of the new strap instead.
      set spans [list [list $stub_low $stub_high]]
      if {$side eq "north"} {
        lappend spans [list $stub_low [lindex $strap 3]]
      } else {
        lappend spans [list [lindex $strap 1] $stub_high]
      }
      set span {}
      foreach candidate $spans {
        lassign $candidate span_low span_high
        set clear 1
        foreach box $blocked {
          lassign $box u1 v1 u2 v2
          if {[overlaps [expr {$x1 - $stub_clearance}] [expr {$span_low - $stub_clearance}] \
                [expr {$x2 + $stub_clearance}] [expr {$span_high + $stub_clearance}] $u1 $v1 $u2 $v2]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set span $candidate
          break
        }
      }
      if {$span eq {}} {
        incr skipped
        continue
      }
      if {$span ne [lindex $spans 0]} {
        incr shortened
      }
      lassign $span stub_low stub_high

      set pattern [stack_pattern $other $nearest]
      odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x1 $stub_low $x2 $stub_high STRIPE
      set centre_x [expr {($x1 + $x2) / 2}]
      foreach rail $rails {
        lassign $rail r1 r2 y
        if {$r1 <= $x1 && $r2 >= $x2 && $y > $stub_low && $y < $stub_high} {
          place_stack $swire $pattern $centre_x $y
        }
      }
      incr stub_count
    }
    dict set added_stubs $net_name $stub_count
    flow_note "$side margin: $stub_count $net_name stubs added ($shortened end on the new strap), $skipped columns already hold a strap or are taken"

    # TopVia2 at every crossing of the net's TopMetal1 with the new strap
    # and with the ring, where the crossing has no cut yet
    unset -nocomplain ::shape_cache($net_name)
    set top_cuts {}
    foreach shape [supply_shapes $net_name] {
      lassign $shape layer - x1 y1 x2 y2 box
      if {$layer eq "via" && ([via_name $box] eq "TopVia2EWNS" || [string match via6_7_* [via_name $box]])} {
        lappend top_cuts [list $x1 $y1 $x2 $y2]
      }
    }
    foreach target [list $strap $ring] {
      lassign $target tx1 ty1 tx2 ty2
      foreach shape [supply_shapes $net_name] {
        lassign $shape layer type x1 y1 x2 y2
        if {$layer ne "TopMetal1" || $type ni {STRIPE RING} || ![overlaps $x1 $y1 $x2 $y2 $tx1 $ty1 $tx2 $ty2]} {
          continue
        }
        set cx1 [expr {max($x1, $tx1)}]
        set cy1 [expr {max($y1, $ty1)}]
        set cx2 [expr {min($x2, $tx2)}]
        set cy2 [expr {min($y2, $ty2)}]
        set joined 0
        foreach cut $top_cuts {
          if {[overlaps {*}$cut $cx1 $cy1 $cx2 $cy2]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          incr added_cuts [place_via_array $swire $cx1 $cy1 $cx2 $cy2]
        }
      }
    }
    unset -nocomplain ::shape_cache($net_name)
  }
}

# Widen the arm straps
# The top's worst drop lies on VDD in the vertical arm between the northern
# partitions, whose chip straps draw much of their current from the north
# pads through the arm's two upright VDD straps. Beside the northern
# partitions each of these is widened about its centre to 28 um, which
# leaves 4 um to the VSS straps at the 20 um spacing of the two nets and
# stays under the 30 um that the slit rule allows. VSS and the southern
# half of the arm keep their 4 um straps, since a wider strap loads the
# long wires that run beneath it, among them the reset tree to the
# southern partitions. The via stacks under the straps stay as they are,
# and the chip straps get TopVia2 cuts across the new width.
set arm_width [expr {round(28.0 * $dbu)}]
set arm_clearance [expr {round(4.0 * $dbu)}]
set west_edge [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]]
set arm_low [tcl::mathfunc::max {*}[lmap box $partitions {expr {[lindex $box 0] == $west_edge ? [lindex $box 2] : $west_edge}}]]
set arm_high [tcl::mathfunc::min {*}[lmap box $partitions {expr {[lindex $box 0] == $west_edge ? [$core xMax] : [lindex $box 0]}}]]
set arm_bottom [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 1}]]
flow_note [format "vertical arm %.2f to %.2f um, widened above %.2f um" [expr {$arm_low / double($dbu)}] \
  [expr {$arm_high / double($dbu)}] [expr {$arm_bottom / double($dbu)}]]

set widened 0
foreach shape [supply_shapes VDD] {
  lassign $shape layer type x1 y1 x2 y2
  if {$layer ne "TopMetal1" || $type ne "STRIPE" || $x2 - $x1 != 4 * $dbu || $x1 < $arm_low || $x2 > $arm_high
      || $y1 > [$core yMin] || $y2 < [$core yMax]} {
    continue
  }
  set middle [expr {($x1 + $x2) / 2}]
  set wide_x1 [expr {$middle - $arm_width / 2}]
  set wide_x2 [expr {$middle + $arm_width / 2}]
  if {$wide_x1 - $arm_clearance < $arm_low || $wide_x2 + $arm_clearance > $arm_high} {
    error "eco: the VDD arm strap at x [expr {$x1 / double($dbu)}] um cannot widen inside the arm"
  }
  # Carry the width on through the ring
  # The current of the arm enters it where it crosses the north VDD ring,
  # so the wide strap reaches the ring's far edge where no VSS pad joint
  # lies within 4 um, and stops at the core's edge otherwise.
  set ring_top [lindex [margin_ring VDD north] 3]
  set wide_top [$core yMax]
  foreach top [list $ring_top [$core yMax]] {
    set clear 1
    foreach other [supply_shapes VSS] {
      lassign $other other_layer - u1 v1 u2 v2
      if {$other_layer eq "TopMetal1" && [overlaps [expr {$wide_x1 - $arm_clearance}] $arm_bottom \
            [expr {$wide_x2 + $arm_clearance}] $top $u1 $v1 $u2 $v2]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set wide_top $top
      break
    }
    if {$top == [$core yMax]} {
      error "eco: VSS TopMetal1 lies within 4 um of the widened VDD strap at x [expr {$x1 / double($dbu)}] um"
    }
  }
  set net_name VDD
  set swire [odb::dbSWire_create [$chip findNet VDD] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] $wide_x1 $arm_bottom $wide_x2 $wide_top STRIPE
  flow_note [format "VDD arm strap at x %.2f um widened to %.2f um up to y %.2f um" [expr {$x1 / double($dbu)}] \
    [expr {$arm_width / double($dbu)}] [expr {$wide_top / double($dbu)}]]

  # Cuts on both new flanks, 1 um clear of the strap's own cuts
  # Chip straps of the net that overlap, such as a margin strap drawn over
  # an older one, are taken as one span, so that no two arrays meet.
  set spans {}
  foreach shape [supply_shapes $net_name] {
    lassign $shape layer type tx1 ty1 tx2 ty2
    if {$layer eq "TopMetal2" && $type in {STRIPE RING} && $tx1 <= $wide_x1 && $tx2 >= $wide_x2
        && $ty1 >= $arm_bottom && $ty2 <= $wide_top} {
      lappend spans [list $ty1 $ty2]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$merged ne {} && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  set flanks [list [list $wide_x1 [expr {$x1 - $dbu}]] [list [expr {$x2 + $dbu}] $wide_x2]]
  foreach span $merged {
    foreach flank $flanks {
      incr added_cuts [place_via_array $swire [lindex $flank 0] [lindex $span 0] [lindex $flank 1] [lindex $span 1]]
    }
  }
  incr widened
}
unset -nocomplain shape_cache
flow_note "$widened VDD arm straps widened to [expr {$arm_width / double($dbu)}] um"
flow_note "$added_cuts TopVia2 cuts added in all"

# Find the signal wires that the new shapes meet
# The router's checker lists every short and spacing fault, and each signal
# net in one with a supply net loses its wires and is routed again.
proc checker_report {file} {
  file delete -force $file
  drt::check_drc -output_file $file
  if {![file exists $file]} {
    error "eco: the router's checker wrote no report"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
set text [checker_report $build_dir/reports/eco_drc_before.rpt]
set markers [regexp -all -line {^violation type} $text]
set touched {}
foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
  set names {}
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend names [string range $source 4 end]
    }
  }
  if {"VDD" ni $names && "VSS" ni $names} {
    continue
  }
  foreach name $names {
    if {$name ni {VDD VSS}} {
      lappend touched $name
    }
  }
}
set touched [lsort -unique $touched]
flow_note "$markers checker markers, [llength $touched] signal nets meet the new shapes: $touched"

# Route the touched nets again
# Their wires are taken out between the incremental global routes, so that
# the global router sees the new shapes, and the detailed router routes
# them and repairs around them.
if {$touched ne {}} {
  global_route -start_incremental
  foreach name $touched {
    set wire [[$chip findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  flow_note "detailed route of [llength $touched] nets"
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
}

# Check the changed chip
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
set markers [regexp -all -line {^violation type} [checker_report $build_dir/reports/final_drc.rpt]]
flow_note "antenna violations $antennas, router markers $markers"
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $build_dir/reports/grid_$net_name.rpt
}

# Save before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Time the extracted chip
flow_note "extract parasitics"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
report_scenes $build_dir/reports/final.rpt
flow_note [format "replica and partition port registers within %.3f ns" [report_boundary]]

# Fail on what the router left
if {$markers || $antennas} {
  error "eco: $markers router markers and $antennas antenna violations remain"
}
flow_note "done"
