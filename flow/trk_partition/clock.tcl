# Partition clock tree

source flow/trk_partition/setup.tcl
flow_begin $block clock
open_stage placed {slow fast} $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Find the SRAM clock pins
set sram_clock_pins [macro_pins $sram $sram_clock_names]
if {[llength $sram_clock_pins] != 12} {
  error "expected 12 SRAM clock pins, found [llength $sram_clock_pins]"
}

# Build the register tree
# The SRAM clock pins are taken off the clock first, so the tree balances
# the registers alone and the SRAMs get a branch of their own below. The
# leaves drive 8 pins at most because of the library's fanout limit, which
# also binds clock nets. Skew is bounded, since the tree builder otherwise
# spends it on data paths and moves port registers off the mean arrival.
# No buffer distance is set, because with 160 or 200 um the tree grew from
# 8 to over 20 levels and from 1.3 to 1.9 ns of latency.
foreach pin $sram_clock_pins {
  disconnect_pin clk_core $pin
}
flow_note "register tree"
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.1

# Give the SRAMs a branch of their own
# The SRAM clock pins join the clock port net through a buffer at their
# centre, between the two SRAM rows, and a tree is built on that branch
# alone. The port net is the tap because the register tree may start with
# an inverter, which would put the SRAMs on the falling edge.
set block_db [ord::get_db_block]
set x_sum 0.0
set y_sum 0.0
foreach pin $sram_clock_pins {
  set inst [$block_db findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
  connect_pin clk_core $pin
}
set units [$block_db getDbUnitsPerMicron]
set count [llength $sram_clock_pins]
set branch_location [list [expr {$x_sum / $count / $units}] [expr {$y_sum / $count / $units}]]
set branch [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sram_clock_pins \
  -buffer_name sram_clock_root -net_name sram_clock -location $branch_location]
set branch_net [get_full_name [get_nets -of_objects [get_pins -of_objects $branch -filter "direction == output"]]]
flow_note "SRAM branch $branch_net"
clock_tree_synthesis -sink_clustering_size 8 -clk_nets $branch_net

# Constrain the built tree
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Measure the SRAM clock lead
proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
proc report_sram_clock {pins} {
  foreach scene {slow fast} {
    set mean [mean_clock_arrival clk_core $scene]
    set arrivals [lmap pin $pins {rising_arrival $pin $scene}]
    set sram [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    flow_note [format "%s: registers %.3f ns, SRAM clock pins %.3f ns (spread %.3f), lead %.3f ns" \
      $scene $mean $sram $spread [expr {$mean - $sram}]]
    dict set lead $scene [expr {$mean - $sram}]
  }
  return $lead
}

# Delay the branch to the planned lead
# Buffers ahead of the branch root move the SRAM clock later in steps of
# about 0.1 ns, until it leads the registers by the planned 0.6 ns.
set lead [report_sram_clock $sram_clock_pins]
set padding 0
while {[dict get $lead slow] > $sram_clock_lead + 0.05 && $padding < 6} {
  set branch_input [get_pins -of_objects $branch -filter "direction == input"]
  set branch [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $branch_input \
    -buffer_name sram_clock_delay -net_name sram_clock_delay -location $branch_location]
  incr padding
  estimate_parasitics -placement
  set lead [report_sram_clock $sram_clock_pins]
}
if {abs([dict get $lead slow] - $sram_clock_lead) > 0.1} {
  error "the SRAM clock leads by [format %.3f [dict get $lead slow]] ns at slow, planned $sram_clock_lead ns"
}

# Repair setup and hold at both corners
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
run_hook repair_timing_pre
flow_note "repair setup"
repair_timing -setup
flow_note "repair hold"
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins

# Legalize
flow_note "detailed placement"
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage cts
set lead [report_sram_clock $sram_clock_pins]
set sram_inputs [macro_pins $sram {A_ADDR* A_DIN* A_BM* A_?EN A_BIST_ADDR* A_BIST_DIN* A_BIST_BM* A_BIST_?EN A_BIST_EN}]
foreach scene {slow fast} {
  foreach {check side} {hold min setup max} {
    with_output_to_variable text {report_checks -path_delay $side -scene $scene -to $sram_inputs -format slack_only}
    regexp {clk_core\s+([-0-9.]+)} $text -> slack
    flow_note "$scene: SRAM input $check slack $slack ns"
  }
}
tee -file $build_dir/reports/cts.rpt -append {report_clock_skew -setup}
tee -file $build_dir/reports/cts.rpt -append {report_clock_skew -hold}
tee -file $build_dir/reports/cts.rpt -append {report_clock_latency}
lassign [block_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
flow_note [format "cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
flow_note "buffers [count_masters sg13g2_buf_*], inverters [count_masters sg13g2_inv_*], delay cells [count_masters sg13g2_dlygate*]"

save_stage cts
flow_note "done"
