# Scan chain stitch

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set band_height [expr {4 * 3.78}]
set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || [llength [get_ports scan_out*]] != $chain_count} {
  error "scan stitch: scan_in and scan_out ports do not pair up"
}

# Clock tree of a flop
# The tree is named by the port or cell output that the flop's clock comes
# from, looking back through buffers, inverters and clock gates.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
      foreach pin {A CLK} {
        set input [$cell findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set net [$input getNet]
          break
        }
      }
      continue
    }
    return "[$cell getName]/[[$driver getMTerm] getName]"
  }
}

# Net on an instance pin, made when the pin is open
proc scan_pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Order the scan flops by clock tree and location
# Within a tree the flops are taken in horizontal bands four rows high, from
# north to south, alternately east to west and west to east, so each shift
# wire reaches a neighbour.
set die_top [[$scan_block getDieArea] yMax]
set ordered {}
foreach inst [$scan_block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {int(($die_top - $y) / 1000.0 / $band_height)}]
  set key [expr {$band % 2 ? $x : -$x}]
  lappend ordered [list [scan_clock_root $inst] $band $key $inst]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -index 0 $ordered]
set flop_count [llength $ordered]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}
set trees [lsort -unique [lmap entry $ordered {lindex $entry 0}]]
puts "scan stitch: $flop_count scan flops on [llength $trees] clock tree(s): $trees"

# Stitch each chain
# Chains take equal shares of the order. Where a chain passes from one clock
# tree to another, a lockup latch on the launching tree holds the bit for
# half a cycle past the rising edge.
set latch_master [$scan_db findMaster sg13g2_dllrq_1]
set tie_master [$scan_db findMaster sg13g2_tiehi]
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

  # Feed the first flop from the chain's input
  set input [$scan_block findBTerm "scan_in\[$chain\]"]
  set previous_net [$input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
    $input connect $previous_net
  }
  set previous_tree ""
  set previous_flop ""

  # Join each flop's output to the next flop's scan input
  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $ordered $index] tree band key inst
    if {$previous_flop ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $scan_block $latch_master "scan_lockup_$latch_count"]
      set tie [odb::dbInst_create $scan_block $tie_master "scan_lockup_tie_$latch_count"]
      set tie_net [odb::dbNet_create $scan_block "scan_lockup_tie_${latch_count}_hi"]
      set latch_net [odb::dbNet_create $scan_block "scan_lockup_${latch_count}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_flop getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr latch_count
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [scan_pin_net $inst Q "scan_chain_${chain}_$index"]
    set previous_tree $tree
    set previous_flop $inst
  }

  # Free the output port from its constant driver
  # A buffer between the port and a tie cell goes too, and so does the tie
  # cell once it drives nothing else.
  set output [$scan_block findBTerm "scan_out\[$chain\]"]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set feeds {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend feeds [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach feed $feeds {
      set pins [$feed getITerms]
      if {[llength $pins] == 1 && [llength [$feed getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex $pins 0] getInst]
        odb::dbNet_destroy $feed
      }
    }
  }

  # Drive the output port from the last flop
  set last_flop [lindex $ordered $last 3]
  $output disconnect
  odb::dbNet_destroy $output_net
  $output connect $previous_net
  puts "scan stitch: chain $chain has [expr {$last - $first + 1}] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
puts "scan stitch: $latch_count lockup latches"
