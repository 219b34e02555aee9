# Chip top floorplan and pad ring

source flow/tiller_trk/setup.tcl
flow_begin $block floorplan

# Read the netlist
read_physical_views
read_timing_views slow
read_verilog $build_dir/synth.v
link_design $block
read_sdc $sdc_func
source $rc_settings
set_dont_use $dont_use

set db [ord::get_db]
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set site_w 0.48
set row_h 3.78

# Round a length up to whole sites or rows
proc sites {length} {
  return [expr {ceil($length / $::site_w - 1e-6) * $::site_w}]
}
proc rows {length} {
  return [expr {ceil($length / $::row_h - 1e-6) * $::row_h}]
}

# Partition outline from its abstract
set partition_master [$db findMaster $partition]
set part_w [sites [expr {[$partition_master getWidth] / double($dbu)}]]
set part_h [rows [expr {[$partition_master getHeight] / double($dbu)}]]
flow_note [format "partition outline %.2f x %.2f um" $part_w $part_h]

# Core
# The keep-out and a 20 um channel beside it make the west column. A 20 um
# margin keeps the partitions off the core edge on the other three sides and
# leaves a routing channel to the pads there. The arms are 100 um wide: the
# busiest cut of the vertical arm carries about 155 signals lengthwise,
# under half of its Metal2, Metal4 and TopMetal1 tracks, and the arms' own
# logic, about 0.1 mm2 after repair, fills a strip along the middle of each
# arm, so that no stretch across an arm is empty for more than 40 um.
set keepout 400.0
set column [sites [expr {$keepout + 20.0}]]
set arm_x [sites 100.0]
set arm_y [rows 100.0]
set margin_x [sites 20.0]
set margin_y [rows 20.0]
set core_w [expr {$column + 2 * $part_w + $arm_x + $margin_x}]
set core_h [expr {2 * $part_h + $arm_y + 2 * $margin_y}]

# Die
# Outward from the core: 40 um for the core ring, the pad cells, their bond
# pads and the seal ring allowance, in whole sites and rows so that the core
# corner stays on the row grid.
set ring_gap 40.0
set pad_depth 180.0
set bondpad_size 70.0
set sealring 70.0
set pad_offset [expr {$bondpad_size + $sealring}]
set core_x [sites [expr {$ring_gap + $pad_depth + $pad_offset}]]
set core_y [rows [expr {$ring_gap + $pad_depth + $pad_offset}]]
set die_w [expr {$core_w + 2 * $core_x}]
set die_h [expr {$core_h + 2 * $core_y}]
flow_note [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_w $core_h $die_w $die_h]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]

# Routing tracks
# The cells' pins sit on a 0.48 um grid across and a 0.42 um grid up from
# the row origin, so every signal layer gets both pitches from there.
set track_x [expr {fmod($core_x, 0.48)}]
set track_y [expr {fmod($core_y, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_x -x_pitch 0.48 -y_offset $track_y -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions
# NW R0, NE MY, SW MX and SE R180 turn every pin edge to the vertical arm.
set west_x [expr {$core_x + $column}]
set east_x [expr {$west_x + $part_w + $arm_x}]
set south_y [expr {$core_y + $margin_y}]
set north_y [expr {$south_y + $part_h + $arm_y}]
foreach {name x y orientation} [list \
    u_part_nw $west_x $north_y R0 \
    u_part_ne $east_x $north_y MY \
    u_part_sw $west_x $south_y MX \
    u_part_se $east_x $south_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  flow_note [format "%s at (%.2f, %.2f) %s" $name $x $y $orientation]
}

# Block the keep-out
# The corner is reserved for an outside monitor: no cells, no routing on any
# layer and no grid. Metal fill must stay out of it as well.
set keepout_box [list $core_x $core_y [expr {$core_x + $keepout}] [expr {$core_y + $keepout}]]
set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
odb::dbBlockage_create $chip {*}$keepout_dbu
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $chip $layer {*}$keepout_dbu
  }
}

# Cut the rows under the partitions and the keep-out
# One row of halo above and below a partition keeps the rails off its edge,
# and 4.8 um beside it leaves the pin edge free for the top's wires.
cut_rows -halo_width_x 4.8 -halo_width_y $row_h

# Swap flops for scan flops
# The swap ties every SCE pin to the net named scan_en, which at the top is
# the port's side of the pad. The nets trade names around it, so that SCE
# lands on the pad's core side.
proc port_pad {port} {
  foreach iterm [[[$::chip findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return $inst
    }
  }
  error "floorplan: no pad on port $port"
}
set scan_port_net [$chip findNet scan_en]
set scan_core_net [[[port_pad scan_en] findITerm p2c] getNet]
set scan_core_name [$scan_core_net getName]
$scan_port_net rename scan_en_pad
$scan_core_net rename scan_en
set synthesized_area [core_cell_area]
source scripts/scan_swap.tcl
$scan_core_net rename $scan_core_name
$scan_port_net rename scan_en
set cell_area [core_cell_area]

# Keep cells out of the margins
# Buffers placed there would take long detours round the partitions.
foreach box [list \
    [list $core_x $core_y [expr {$core_x + $core_w}] $south_y] \
    [list $core_x [expr {$north_y + $part_h}] [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]] \
    [list [expr {$east_x + $part_w}] $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]] {
  odb::dbBlockage_create $chip {*}[lmap value $box {expr {round($value * $dbu)}}]
}

# Placement regions
# Each unit of the spine goes where the data flow puts it. Boxes are in
# microns from the core origin. The column holds the front end at its north
# end, next to the sample pads, and the beamformer beside the mouth of the
# horizontal arm. The top registers, whose weights feed the beamformer, fill
# the west half of the horizontal arm, and the SPI slave and timebase its
# east half, next to their pads. The register bus master runs the length of
# the vertical arm, between the partitions it serves, and each beam and
# epoch replica sits between it and its partition's pins. A strip is as
# wide as its unit needs at 60% density, but at least the arm less 40 um on
# either side.
set arm_west [expr {$column + $part_w}]
set arm_east [expr {$arm_west + $arm_x}]
set arm_centre_x [expr {($arm_west + $arm_east) / 2}]
set arm_south [expr {$margin_y + $part_h}]
set arm_north [expr {$arm_south + $arm_y}]
set arm_centre_y [expr {($arm_south + $arm_north) / 2}]
set arm_top [expr {$core_h - $margin_y}]
set strip_density 0.6
set strip_gap 40.0

# Find the instances of some units by the first part of their path
proc unit_insts {patterns} {
  set insts {}
  foreach inst [$::chip getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}

# Width of a strip along an arm for a set of units
proc strip_width {patterns length arm} {
  set area [instance_area [unit_insts $patterns]]
  return [expr {max($area / ($::strip_density * $length), $arm - 2 * $::strip_gap)}]
}

set beam_units {u_beamformer}
set beam_half [expr {[instance_area [unit_insts $beam_units]] / ($strip_density * $column) / 2}]
set beamformer_south [expr {$arm_centre_y - $beam_half}]
set beamformer_north [expr {$arm_centre_y + $beam_half}]
set bus_units {u_reg_master}
set bus_half [expr {[strip_width $bus_units $arm_top $arm_x] / 2}]
set west_units {u_top_regs}
set west_half [expr {[strip_width $west_units $part_w $arm_y] / 2}]
set east_units {u_spi u_timebase u_reset_core u_reset_gate_spi_frame u_clock_mux_spi}
set east_half [expr {[strip_width $east_units [expr {$part_w + $margin_x}] $arm_y] / 2}]

set regions [list \
  frontend {u_capture u_fifo u_frontend u_mixer u_reset_fe_* u_reset_gate_fe_* u_clock_mux_sample} \
    [list 0 $beamformer_north $column $arm_top] \
  beamformer $beam_units \
    [list 0 $beamformer_south $column $beamformer_north] \
  top_registers $west_units \
    [list $column [expr {$arm_centre_y - $west_half}] $arm_west [expr {$arm_centre_y + $west_half}]] \
  host $east_units \
    [list $arm_east [expr {$arm_centre_y - $east_half}] $core_w [expr {$arm_centre_y + $east_half}]] \
  register_bus $bus_units \
    [list [expr {$arm_centre_x - $bus_half}] $margin_y [expr {$arm_centre_x + $bus_half}] $arm_top] \
  replica_nw {u_arm_nw} \
    [list $arm_west $arm_north [expr {$arm_centre_x - $bus_half}] $arm_top] \
  replica_ne {u_arm_ne} \
    [list [expr {$arm_centre_x + $bus_half}] $arm_north $arm_east $arm_top] \
  replica_sw {u_arm_sw} \
    [list $arm_west $margin_y [expr {$arm_centre_x - $bus_half}] $arm_south] \
  replica_se {u_arm_se} \
    [list [expr {$arm_centre_x + $bus_half}] $margin_y $arm_east $arm_south]]

set budget_file $build_dir/reports/regions.rpt
set budget [open $budget_file w]
puts $budget [format "%-14s %9s %9s %9s %6s  %s" region x_um y_um cells_um2 util units]
foreach {name units box} $regions {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $chip $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list \
    [expr {$core_x + $x1}] [expr {$core_y + $y1}] \
    [expr {$core_x + $x2}] [expr {$core_y + $y2}]] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $chip $name]
  $region addGroup $group
  set members [unit_insts $units]
  if {$members eq {}} {
    error "floorplan: region $name holds no cell of $units"
  }
  foreach inst $members {
    $group addInst $inst
  }
  set box_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set member_area [instance_area $members]
  set line [format "%-14s %9s %9s %9.0f %5.1f%%  %s" $name \
    [format %.0f-%.0f $x1 $x2] [format %.0f-%.0f $y1 $y2] $member_area \
    [expr {100.0 * $member_area / $box_area}] $units]
  puts $budget $line
  flow_note "region $line"
}
close $budget

# Find the supply pads of one edge, by the edge in their names
# Pair n of an edge is its n-th supply pad of each kind in name order.
proc supply_pair {supply ground edge index} {
  set pair {}
  foreach kind [list $supply $ground] {
    set names {}
    foreach inst [$::chip getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind" && [string match "*_${edge}*" [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    set name [lindex [lsort -dictionary $names] $index]
    if {$name eq ""} {
      error "floorplan: no sg13g2_IOPad$kind number $index on the $edge edge"
    }
    lappend pair [$::chip findInst $name]
  }
  return $pair
}

# Pad rows
# The platform's pad library has no corner site, so one is made to size.
make_fake_io_site -name trk_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site trk_corner_site -offset $pad_offset

# Plan the pad groups
# Each group is a row, a centre along it in microns from the die origin (or
# start and end for a group at the row's lower or upper end) and its pads in
# order of rising coordinate. A 10 um filler stands between every two pads,
# since some supply pads break the rules where they abut another pad.
# The core supply pairs sit where the grid meets the ring: at both ends of
# the vertical arm, on the east and west sides that feed the TopMetal2
# straps, near the northeast corner and just east of the keep-out, which
# has no grid. The east pair ends the signal group there on its south side.
set pad_w 80.0
set pad_pitch 90.0
set row_start [expr {$pad_offset + $pad_depth}]
set arm_pad_x [expr {$core_x + $arm_centre_x}]
set arm_pad_y [expr {$core_y + $arm_centre_y}]
set se_centre_x [expr {$east_x + $part_w / 2}]
set keepout_pad_x [expr {$core_x + $keepout + 100.0}]
set south_centre_y [expr {$south_y + $part_h / 2}]

set north_samples [list [port_pad sample_clk]]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend north_samples [port_pad "sample_data\[$bit\]"]
}
lappend north_samples {*}[supply_pair IOVdd IOVss north 0]
set west_samples [supply_pair IOVdd IOVss west 0]
for {set bit 23} {$bit >= 12} {incr bit -1} {
  lappend west_samples [port_pad "sample_data\[$bit\]"]
}
set east_pads [supply_pair Vdd Vss east 0]
foreach port {rst_n spi_miso irq epoch} {
  lappend east_pads [port_pad $port]
}
lappend east_pads {*}[supply_pair IOVdd IOVss east 0]
foreach port {clk_core spi_sclk spi_cs_n spi_mosi scan_en test_mode} {
  lappend east_pads [port_pad $port]
}
set pad_groups [list \
  IO_NORTH start $north_samples \
  IO_NORTH $arm_pad_x [supply_pair Vdd Vss north 0] \
  IO_NORTH end [supply_pair Vdd Vss north 1] \
  IO_WEST end $west_samples \
  IO_WEST $south_centre_y [supply_pair Vdd Vss west 0] \
  IO_EAST $arm_pad_y $east_pads \
  IO_SOUTH $keepout_pad_x [supply_pair Vdd Vss south 0] \
  IO_SOUTH $arm_pad_x [supply_pair Vdd Vss south 1] \
  IO_SOUTH $se_centre_x [supply_pair IOVdd IOVss south 0]]

# Place the pads
# The east and west core supply pairs are joined by the grid's own TopMetal2
# straps, which run every 40 um for each net, VDD 6 um and VSS 26 um above
# the core's lower edge. A VDD pad whose lower edge lies 19 um below a VDD
# strap's axis, with its VSS pad next above it, takes two straps of its net
# into each pad's core-side pin, so those groups are moved to the nearest
# such place. Left where they fell, three of the four pads took one strap.
set strap_pitch 40.0
set vdd_strap_axis [expr {$core_y + 6.0}]
set placed_pads 0
foreach {row centre pads} $pad_groups {
  set span [expr {[llength $pads] * $pad_pitch - ($pad_pitch - $pad_w)}]
  if {$centre eq "start"} {
    set location [expr {$row_start + $pad_pitch - $pad_w}]
  } elseif {$centre eq "end"} {
    set row_end [expr {($row in {IO_EAST IO_WEST} ? $die_h : $die_w) - $row_start}]
    set location [expr {$row_end - ($pad_pitch - $pad_w) - $span}]
  } else {
    set location [expr {round($centre - $span / 2)}]
  }
  if {$row in {IO_EAST IO_WEST} && [[[lindex $pads 0] getMaster] getName] eq "sg13g2_IOPadVdd"} {
    set phase [expr {fmod($location - $vdd_strap_axis + 19.0, $strap_pitch)}]
    set phase [expr {$phase < 0 ? $phase + $strap_pitch : $phase}]
    set shift [expr {$phase > $strap_pitch / 2 ? $strap_pitch - $phase : -$phase}]
    set location [expr {round($location + $shift)}]
    flow_note [format "%s supply pads moved %.2f um onto the chip straps" $row $shift]
  }
  foreach pad $pads {
    place_pad -row $row -location $location [$pad getName]
    set location [expr {$location + $pad_pitch}]
    incr placed_pads
  }
}
set pad_count [count_masters sg13g2_IOPad*]
if {$placed_pads != $pad_count} {
  error "floorplan: placed $placed_pads of $pad_count pads"
}
flow_note "placed $placed_pads pads"
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^(VDD|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Join the pad ring buses and put a bond pad on every pad
connect_by_abutment
set pad_names {}
foreach inst [$chip getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_names [$inst getName]
  }
}
place_bondpad -bond $bondpad -offset [list 5.0 [expr {-$bondpad_size}]] $pad_names
remove_io_rows

# Put the chip's terminals on the bond pads
set bond_pins {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] eq $bondpad && [[$inst findITerm pad] getNet] ne "NULL"} {
    lappend bond_pins [$inst getName]/pad
  }
}
place_io_terminals $bond_pins

# Declare each terminal on TopMetal1 of its bond pad
# The terminals land on the pad's TopMetal2 shape, which is above the
# signal layers. The bond pad stacks every metal from Metal2 up, so its
# TopMetal1 shape below serves as the pin.
set terminal_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$chip getBTerms] {
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "TopMetal2"} {
        odb::dbBox_create $pin $terminal_layer $x0 $y0 $x1 $y1
      } else {
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
      }
    }
    $pin setPlacementStatus $status
  }
}

# Report the floorplan
set partition_area [expr {4 * $part_w * $part_h}]
set core_area [expr {$core_w * $core_h}]
set spine_area [expr {$core_area - $partition_area - $keepout * $keepout}]
flow_note [format "synthesized cells %.0f um2, after scan swap %.0f um2, partitions %.0f um2" \
  $synthesized_area $cell_area $partition_area]
flow_note [format "spine %.0f um2, %.1f%% filled after scan swap" $spine_area [expr {100.0 * $cell_area / $spine_area}]]
tee -file $build_dir/reports/floorplan.rpt {report_design_area}

save_stage floorplan
flow_note "done"
