# Trial: clock wires held through the ECO stage's routing

# Wrap the router
# Before each routing call every clock net's wire is copied to a wire that
# is then detached from its holding net, a net without pins, so the router
# does not see it. After the call each
# clock wire that the router changed is put back as it was, and the
# router's own check then counts what the old wire breaks.
set trial_level $::env(TRIAL_LEVEL)
rename detailed_route trial_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
      continue
    }
    set holder [odb::dbNet_create $block trial_hold_[$net getId]]
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    odb::dbWire_detach $copy
    lappend saved [list $net $copy $holder [$wire getLength] [$wire length]]
  }
  trial_detailed_route {*}$args
  foreach item $saved {
    lassign $item net copy holder length span
    set wire [$net getWire]
    if {[$wire getLength] != $length || [$wire length] != $span} {
      flow_note "trial: clock net [$net getName] put back as routed before the stage"
      odb::dbWire_destroy $wire
      odb::dbWire_attach $copy $net
      lappend ::trial_restored [$net getName]
    } else {
      odb::dbWire_destroy $copy
    }
    odb::dbNet_destroy $holder
  }
}
set trial_restored {}

# Run the level's ECO stage with the wrapped router
# The stage is expected to stop on the router markers that the old wires
# leave, and its reports show them.
if {[catch {source flow/$trial_level/eco.tcl} message]} {
  flow_note "trial: the stage stopped: $message"
}
flow_note "trial: [llength $trial_restored] clock nets put back: $trial_restored"
set report $::env(BLOCK_BUILD)/reports/eco_drc.rpt
if {![file exists $report]} {
  error "trial: no router check report $report"
}
set handle [open $report]
set text [read $handle]
close $handle
flow_note "trial: [regexp -all -line {^violation type} $text] router markers after the clock wires were put back"
foreach {- type} [regexp -all -inline -line {^violation type: (.*)$} $text] {
  dict incr kinds $type
}
if {[info exists kinds]} {
  dict for {type count} $kinds {
    flow_note "trial: $count markers of type $type"
  }
}
