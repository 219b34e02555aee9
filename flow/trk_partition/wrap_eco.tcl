# Partition wrap ECO

source flow/trk_partition/setup.tcl
source flow/lib/eco.tcl
source flow/lib/wrap.tcl
flow_begin $block wrap_eco
set ::clock_tree_built 1
set start_dir $::env(ECO_START)
set chip_channels 6

# Open the signed-off partition
flow_note "read $start_dir/final.odb"
read_db $start_dir/final.odb
read_corner_views {slow fast typ}
read_sdc $sdc_func
source $rc_settings
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
set chip [ord::get_db_block]
set db [ord::get_db]

# Time the signed-off block on its own extraction
read_scaled_spef $start_dir/final.spef {typ slow fast} $build_dir
set figures [dict create]
proc record_figures {when} {
  dict set ::figures $when setup [worst_slack -max -scene slow]
  dict set ::figures $when hold [worst_slack -min -scene fast]
  flow_note [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $when \
    [dict get $::figures $when setup] [dict get $::figures $when hold]]
}
record_figures before

# Take the fill cells out
# The new cells need free sites next to the nets that they join. The fill
# cells go back in the finish stage.
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
set clock_wiring_before [clock_wiring]
lift_hold

# Add the wrap logic of each correlator
# The sum's sign bit is taken at the D pin of each dump register of bit 23,
# and the integrator's bits 23 and 22 at their flops. A term is at most 128
# in magnitude, so an addition wraps exactly when the integrator lies in
# its top quarter (bits 23 and 22 are 01) and the sum's bit 23 is 1, or in
# its bottom quarter (10) and the sum's bit 23 is 0. The sum bit arrives
# late in the cycle, so it only selects between values made from the
# integrator and the held flag, and one more cell reaches each flag's D pin.
# The two flops of a correlator stand between its I and Q dump registers,
# clocked from the leaf nets of the nearest flops of their groups.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Driver of a net and its output pin
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "wrap eco: [$net getName] has no driver"
}
proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# Select net of one epoch bit in the read logic
# The two-input cell that the epoch flop (or a buffer of it) feeds, and
# whose output reaches the read data register within four cells, takes the
# select on its other input. The net returned is that input's, traced back
# through buffers.
proc epoch_select {flop register} {
  set target [[$::chip findInst $register] findITerm D]
  foreach net [buffered_nets [pin_net $flop Q]] {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(nand2|and2)_} [[$gate getMaster] getName]]} {
        continue
      }
      if {![reaches $gate $target 4]} {
        continue
      }
      foreach other [$gate getITerms] {
        if {[$other isInputSignal] && $other ne $iterm} {
          set select [$other getNet]
          while {[string match "sg13g2_buf_*" [[[driver_of $select] getMaster] getName]]} {
            set select [[[driver_of $select] findITerm A] getNet]
          }
          return [$select getName]
        }
      }
    }
  }
  error "wrap eco: no select of $flop found before $register"
}
proc reaches {gate target depth} {
  if {[string match "sg13g2_sdf*" [[$gate getMaster] getName]]} {
    return 0
  }
  set net [[$gate findITerm [driver_pin $gate]] getNet]
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return 1
    }
    if {$depth > 1 && [$iterm isInputSignal] && [reaches [$iterm getInst] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Nearest flop of a group to a point
proc nearest_flop {flops x y} {
  set best ""
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [$best getName]
}

# Clock leaf for a new flop beside a 2.1 flop
# Each new flop takes its clock one buffer later than the 2.1 flops beside
# it: the sum's sign bit reaches the flags late in the cycle, and the fill
# of the finished layout took the last 0.2 ns of their setup. The new leaf
# hangs on the branch net of the 2.1 flop's leaf, as a copy of the leaf's
# inversion in the smallest inverter, followed by a buffer of drive 2, since
# one of drive 1 left five clock pins at 177 ps of slew, over the 150 ps
# allowed at the typical corner. Where the branch has no free input, a
# later flop shares the branch's last new leaf. Every new leaf has one or
# two flops, far below the eight of a 2.1 leaf, so the buffer adds about
# its own delay.
set new_leaves [dict create]
set leaf_count 0
proc clock_leaf {reference} {
  set branch [[[driver_of [pin_net $reference CLK]] findITerm A] getNet]
  set branch_name [$branch getName]
  if {[fanout $branch] >= $::fanout_limit} {
    if {![dict exists $::new_leaves $branch_name]} {
      error "wrap eco: the clock branch $branch_name has no free input"
    }
    set net [dict get $::new_leaves $branch_name]
    if {[fanout $net] >= $::fanout_limit} {
      error "wrap eco: the new leaves of $branch_name are full"
    }
    return $net
  }
  set leaf wrap_leaf$::leaf_count
  set delay wrap_delay$::leaf_count
  incr ::leaf_count
  set near [[driver_of [pin_net $reference CLK]] getName]
  add_cell $leaf sg13g2_inv_1 [list A $branch Y $leaf] $near
  add_cell $delay sg13g2_buf_2 [list A $leaf X $delay] $reference
  foreach name [list net_$leaf net_$delay] {
    [$::chip findNet $name] setSigType CLOCK
  }
  set net [$::chip findNet net_$delay]
  dict set ::new_leaves $branch_name $net
  return $net
}

# Pins of a new flop beside a 2.1 flop of its group
# Clock, reset and scan enable come from nets of the same signals with a
# free input.
proc flop_pins {reference} {
  return [list CLK [clock_leaf $reference] RESET_B [spare_net [pin_net $reference RESET_B] $reference] \
    SCE [spare_net [pin_net $reference SCE] $reference]]
}

for {set channel 0} {$channel < $chip_channels} {incr channel} {
  set path "g_chan\\\[$channel\\\].u_chan"
  set replica [pin_net "$path.u_epoch.epoch_replica\$_DFF_PN0_" Q]
  set datapath_flops {}
  set dump_flops {}
  foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {[string first "$path.g_corr" $name] != 0} {
      continue
    }
    if {[string first ".u_corr.integrator_" $name] > 0} {
      lappend datapath_flops $inst
    } elseif {[string first ".u_corr.dump_" $name] > 0} {
      lappend dump_flops $inst
    }
  }
  for {set tap 0} {$tap < 5} {incr tap} {
    set corr "$path.g_corr\\\[$tap\\\].u_corr"
    set prefix wrap_c${channel}_t$tap
    set wrapped "$corr.wrapped\$_DFF_PN0_"
    set dump "$corr.dump_wrap\$_DFF_PN0_"

    # Flops midway between the dump registers of bit 23
    lassign [[$chip findInst "$corr.dump_i\\\[23\\\]\$_DFF_PN0_"] getLocation] xi yi
    lassign [[$chip findInst "$corr.dump_q\\\[23\\\]\$_DFF_PN0_"] getLocation] xq yq
    set x [expr {($xi + $xq) / 2}]
    set y [expr {($yi + $yq) / 2}]
    set datapath_flop [nearest_flop $datapath_flops $x $y]
    set dump_flop [nearest_flop $dump_flops $x $y]
    add_cell $wrapped sg13g2_sdfrbpq_1 [concat [flop_pins $datapath_flop] [list D ${prefix}_hold Q "$corr.wrapped"]] \
      $datapath_flop
    add_cell $dump sg13g2_sdfrbpq_1 [concat [flop_pins $dump_flop] [list D ${prefix}_wrap Q "$corr.dump_wrap"]] $dump_flop
    stitch_after $wrapped $datapath_flop
    stitch_after $dump $dump_flop

    # Values that the sum bit selects
    # On the I side they carry the held flag too: low when it is set.
    foreach side {i q} {
      set integrator "$corr.integrator_$side\\\[23\\\]\$_DFF_PN0_"
      set high [spare_net [pin_net $integrator Q] $integrator]
      set next [spare_net [pin_net "$corr.integrator_$side\\\[22\\\]\$_DFF_PN0_" Q] $integrator]
      if {$side eq "i"} {
        add_cell ${prefix}_top_i sg13g2_nor2b_1 [list A $high B_N $next Y ${prefix}_top_i] $integrator
        add_cell ${prefix}_bottom_i sg13g2_nor2b_1 [list A $next B_N $high Y ${prefix}_bottom_i] $integrator
        add_cell ${prefix}_one_i sg13g2_nor2_1 [list A ${prefix}_top_i B "$corr.wrapped" Y ${prefix}_one_i] $integrator
        add_cell ${prefix}_zero_i sg13g2_nor2_1 [list A ${prefix}_bottom_i B "$corr.wrapped" Y ${prefix}_zero_i] $integrator
      } else {
        add_cell ${prefix}_one_q sg13g2_nand2b_1 [list A_N $high B $next Y ${prefix}_one_q] $integrator
        add_cell ${prefix}_zero_q sg13g2_nand2b_1 [list A_N $next B $high Y ${prefix}_zero_q] $integrator
      }

      # Select by the sum bit beside its dump register
      set dump_register "$corr.dump_$side\\\[23\\\]\$_DFF_PN0_"
      set sum [spare_net [pin_net $dump_register D] $dump_register]
      add_cell ${prefix}_clear_$side sg13g2_mux2_2 [list S $sum A1 ${prefix}_one_$side \
        A0 ${prefix}_zero_$side X ${prefix}_clear_$side] $dump_register
    }

    # Flag and dump inputs
    # Cells of drive 2 give the flops' D pins a sharp edge, which shortens
    # their setup time by about 0.05 ns.
    add_cell ${prefix}_hold sg13g2_a21oi_2 [list A1 ${prefix}_clear_i A2 ${prefix}_clear_q \
      B1 [spare_net $replica $wrapped] Y ${prefix}_hold] $wrapped
    add_cell ${prefix}_wrap sg13g2_nand2_2 [list A ${prefix}_clear_i B ${prefix}_clear_q Y ${prefix}_wrap] $dump
  }

  # Read term of DUMP_STATUS at address 0x2E
  set prefix wrap_c$channel
  set address {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend address [pin_net "$path.u_regs.read_address_2\\\[$bit\\\]\$_DFF_PN0_" Q]
  }
  set address_flop "$path.u_regs.read_address_2\\\[0\\\]\$_DFF_PN0_"
  set address [lmap net $address {spare_net $net $address_flop}]
  add_cell ${prefix}_decode sg13g2_nand4_1 [list A [lindex $address 5] B [lindex $address 3] C [lindex $address 2] \
    D [lindex $address 1] Y ${prefix}_decode]
  add_cell ${prefix}_select sg13g2_nor3_1 [list A ${prefix}_decode B [spare_net [lindex $address 4] $address_flop] \
    C [spare_net [lindex $address 0] $address_flop] Y ${prefix}_select]

  # Give the epoch byte to DUMP_STATUS too
  # The read logic of 2.1 ANDs every bit of the epoch byte with one select
  # net, on for the dump words that carry the byte. An OR with the new
  # address at that net's driver adds 0x2E to them.
  set roots {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend roots [epoch_select "$path.u_epoch.dump_epoch\\\[$bit\\\]\$_DFF_PN0_" \
      "$path.u_regs.reg_rdata\\\[[expr {$bit + 24}]\\\]\$_DFF_PN0_"]
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "wrap eco: the epoch byte of channel $channel has [llength $roots] select nets"
  }
  set root [$chip findNet [lindex $roots 0]]
  set driver [driver_of $root]
  set output [$driver findITerm [driver_pin $driver]]
  $output disconnect
  $output connect [odb::dbNet_create $chip net_${prefix}_epoch_select]
  add_cell ${prefix}_epoch_select sg13g2_or2_1 [list A net_${prefix}_epoch_select B ${prefix}_select X $root] \
    [$driver getName]
  flow_note "read: [$root getName] selects the epoch byte of channel $channel"
  set dumps {}
  for {set tap 0} {$tap < 5} {incr tap} {
    lappend dumps "$path.g_corr\\\[$tap\\\].u_corr.dump_wrap"
  }
  add_cell ${prefix}_none sg13g2_nor4_1 [list A [lindex $dumps 0] B [lindex $dumps 1] C [lindex $dumps 2] \
    D [lindex $dumps 3] Y ${prefix}_none]
  add_cell ${prefix}_wrap sg13g2_nand2b_1 [list A_N [lindex $dumps 4] B ${prefix}_none Y ${prefix}_wrap]
  insert_before ${prefix}_read0 sg13g2_a21o_1 "$path.u_regs.reg_rdata\\\[0\\\]\$_DFF_PN0_" D B1 \
    [list A1 ${prefix}_select A2 ${prefix}_wrap X ${prefix}_read0_out]
}

# Restart the code fetch only for writes while ENABLE is 0
# The write flag that clears the chip queue takes the write through a NOR
# with ENABLE, so a write to an armed channel keeps the queued chips and
# cannot put off its start.
for {set channel 0} {$channel < $chip_channels} {incr channel} {
  set regs "g_chan\\\[$channel\\\].u_chan.u_regs"
  set flag "$regs.write_done\$_DFF_PN0_"
  set enable [spare_net [pin_net "$regs.control_bits\\\[0\\\]\$_DFF_PN0_" Q] $flag]
  insert_before wrap_c${channel}_write sg13g2_nor2b_1 $flag D B_N [list A $enable Y wrap_c${channel}_write_out]
}

flow_note "[llength $new_cells] cells added"

# Hold the clock network, the new flops on it included
hold_clock_network

# Place and route the new cells
legalize_new_cells
lassign [route_new_nets $pins_before] rerouted clock_sinks_added
lassign [check_routing] antennas wiring markers
set clock_rewired [clock_rewired]

# Count the changes against the signed-off block
lassign [count_changes $cells_before] resized added removed
set moved [moved_cells $cells_before]
lassign [block_areas] cell_area macro_area
set core [$chip getCoreArea]
set utilization [expr {100 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / 1e6)}]
flow_note [format "%d cells resized, %d added, %d removed, %d moved, %d nets rerouted, utilization %.2f%%" \
  $resized $added $removed $moved [llength $rerouted] $utilization]
set over [check_fanout $rerouted]
save_stage eco

# Time the edited block
flow_note "extract parasitics"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_scaled_spef $build_dir/eco.spef {typ slow fast}
record_figures after
report_stage wrap_eco_timing
set new_endpoints {}
foreach name $new_cells {
  set inst [$chip findInst $name]
  if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
    lappend new_endpoints [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  }
}
for {set channel 0} {$channel < $chip_channels} {incr channel} {
  foreach bit {0 24 25 26 27 28 29 30 31} {
    lappend new_endpoints [get_pins "g_chan\\\[$channel\\\].u_chan.u_regs.reg_rdata\\\[$bit\\\]\$_DFF_PN0_/D"]
  }
  lappend new_endpoints [get_pins "g_chan\\\[$channel\\\].u_chan.u_regs.write_done\$_DFF_PN0_/D"]
}
set file $build_dir/reports/wrap_eco.rpt
set counts [dict create "cells added" $added "cells resized" $resized "cells removed" $removed \
  "cells moved" $moved "nets rerouted" [llength $rerouted] "clock nets with a new sink" [llength $clock_sinks_added] \
  "clock nets rewired" $clock_rewired "router markers" $markers "antenna violations" $antennas \
  "wiring faults" $wiring "nets over the fanout limit" $over "utilization (%)" [format %.2f $utilization]]
set before [dict create "setup WNS slow (ns)" [dict get $figures before setup] "hold WNS fast (ns)" [dict get $figures before hold]]
set after [dict create "setup WNS slow (ns)" [dict get $figures after setup] "hold WNS fast (ns)" [dict get $figures after hold]]
write_wrap_report $file "Partition wrap ECO" $counts $before $after
foreach scene {slow fast} {
  set check [expr {$scene eq "slow" ? "max" : "min"}]
  tee -file $file -append [list report_checks -path_delay $check -scene $scene -to [get_pins [concat {*}$new_endpoints]] \
    -format end -group_path_count 12]
  tee -file $file -append [list report_checks -path_delay $check -scene $scene -to [get_pins [concat {*}$new_endpoints]] \
    -group_path_count 1 -digits 3]
}
flow_note "report into $file"

# Fail on what the stage left
# The routed utilization must stay inside the floorplan's band. The fault
# target lowers the band's top to 63.0%, which the stage must then fail.
set utilization_limit 64.0
if {[info exists ::env(WRAP_ECO_FAULT)] && $::env(WRAP_ECO_FAULT) ne ""} {
  flow_note "deliberate fault: utilization limit of 63.0%"
  set utilization_limit 63.0
}
if {$markers || $antennas || $wiring || $moved || $removed || $over || $utilization > $utilization_limit} {
  error [format "wrap eco: %d router markers, %d antenna violations, %d wiring faults, %d cells moved, %d removed, %d nets over the fanout limit, utilization %.2f%%" \
    $markers $antennas $wiring $moved $removed $over $utilization]
}
flow_note "done"
