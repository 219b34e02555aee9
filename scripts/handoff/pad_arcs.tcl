# Pad arcs of the flat chip

set corner $::env(PAD_ARCS_CORNER)
set start [clock milliseconds]

# Print a progress line
proc note {text} {
  puts [format "\[pad arcs %s %6.1f s\] %s" $::corner [expr {([clock milliseconds] - $::start) / 1000.0}] $text]
}

# Time the flat chip with the constraints of the chip Liberty
source scripts/handoff/flat_chip.tcl
read_flat_chip $::env(PAD_ARCS_LIBERTY) $::env(PAD_ARCS_TOP) $::env(PAD_ARCS_TOP_NETLIST) \
  $::env(PAD_ARCS_PARTITION_NETLIST) $::env(PAD_ARCS_INSTANCES) $::env(PAD_ARCS_TOP_SPEF) \
  $::env(PAD_ARCS_PARTITION_SPEF) $::env(PAD_ARCS_SDC)
note "chip linked, parasitics and constraints read"

set handle [open $::env(PAD_ARCS_OUT) w]

# Write one figure line
proc figure {args} {
  puts $::handle [join $args \t]
}

# Nanoseconds of a time in seconds
proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# Clock port of each clock
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "pad arcs: clock [get_name $clock] has [llength $sources] sources, not one port"
  }
  dict set clock_ports [get_name $clock] [get_full_name $sources]
}
note "clocks: [dict keys $clock_ports]"

# Slew at every input and the load on every output
# These are the points at which the model's tables are read.
foreach port [all_inputs] {
  foreach side {max min} {
    foreach transition {rise fall} {
      figure slew [get_full_name $port] $side $transition [get_property $port slew_${side}_$transition]
    }
  }
}
foreach port [all_outputs] {
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
  figure load [get_full_name $port] [format %.5f $load]
}

# Setup and hold of each data input against each clock
# The value is the model's constraint: data delay from the port, less the
# clock delay from the clock pad, plus the register's own check, worst over
# every endpoint that the port reaches. Both delays leave out the driving
# cells, whose delay the path start holds.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_ports]} {
    lappend data_inputs $port
  }
}
set checks {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {side kind} {max setup min hold} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set clock_path [$end target_clk_path]
        set clock_start [$clock_path start_path]
        set clock_port [get_full_name [$clock_start pin]]
        set edge [expr {[$clock_start edge] eq "^" ? "rise" : "fall"}]
        set latency [expr {[$clock_path arrival] - [$clock_start arrival]}]
        set data_path [$end path]
        set data [expr {[$data_path arrival] - [[lindex [get_property $end points] 0] arrival]}]
        if {$side eq "max"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency + [$end margin] - $data}]
        }
        set key [list $name $transition $clock_port $edge $kind]
        if {![dict exists $checks $key] || $value > [lindex [dict get $checks $key] 0]} {
          dict set checks $key [list $value [get_full_name [$data_path pin]]]
        }
      }
    }
  }
}
dict for {key worst} $checks {
  lassign $worst value endpoint
  figure check {*}$key [ns $value] $endpoint
}
note "[dict size $checks] input checks from [llength $data_inputs] data inputs"

# Arrivals at a pin by clock, clock edge, side and transition
# Each path tag names its clock and edge. An exception that ignores the clock
# latency adds a second, earlier late arrival, so only the latest late and
# the earliest early arrival are kept.
proc clock_arrivals {pin} {
  set clocks [dict keys $::clock_ports]
  set arrivals {}
  set vertex [lindex [$pin vertices] end]
  foreach transition {rise fall} {
    foreach side {max min} {
      set iterator [$vertex path_iterator $transition $side]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set words [split [$path tag]]
        set clock ""
        foreach word $words {
          if {$word in $clocks} {
            set clock $word
            set edge [lindex $words [expr {[lsearch -exact $words $word] + 1}]]
          }
        }
        if {$clock eq ""} {
          continue
        }
        if {$edge ni {^ v}} {
          error "pad arcs: cannot read the clock edge from the path tag [$path tag]"
        }
        set key [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $side $transition]
        set arrival [$path arrival]
        set start [get_full_name [[$path start_path] pin]]
        if {![dict exists $arrivals $key]} {
          dict set arrivals $key [list $arrival $start]
        } else {
          set kept [lindex [dict get $arrivals $key] 0]
          if {($side eq "max" && $arrival > $kept) || ($side eq "min" && $arrival < $kept)} {
            dict set arrivals $key [list $arrival $start]
          }
        }
      }
      $iterator finish
    }
  }
  return $arrivals
}

# Clock arrival at the pad pin behind each clock port
# The port's own vertex holds the bare clock edge, and its load pin adds the
# driving cell's delay. Clock delays count from the load pin, as data delays
# count from a data port's arrival, which already holds its driving cell.
set port_arrivals {}
dict for {clock port} $clock_ports {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "pad arcs: clock port $port drives [llength $loads] input pins, not one pad"
  }
  dict for {key arrival} [clock_arrivals $loads] {
    lassign $key arrival_clock edge side transition
    if {$arrival_clock eq $clock && $edge eq $transition} {
      dict set port_arrivals [list $clock $edge $side] [lindex $arrival 0]
    }
  }
}

# Drop the derates for the delay arcs
# The model's delays are written without the derates, since a user's timer
# applies its own to the delays of the chip cell, while its checks are
# written with them, since cell delay derates do not reach a check arc.
foreach side {early late} {
  foreach type {cell_delay net_delay} {
    set_timing_derate -$side 1.0 -$type
  }
}
note "derates set to 1.0 for the delay arcs"

# Clock to output of each output
# The delay runs from the clock pad to the output port, early and late.
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict for {key arrival} [clock_arrivals [sta::get_port_pin $port]] {
    lassign $key clock edge side transition
    lassign $arrival time register
    if {![dict exists $port_arrivals [list $clock $edge $side]]} {
      error "pad arcs: no $side arrival of clock $clock at its port"
    }
    set delay [expr {$time - [dict get $port_arrivals [list $clock $edge $side]]}]
    figure output $name $transition [dict get $clock_ports $clock] $edge $side [ns $delay] $register
    incr outputs
  }
}
note "$outputs output delays"

# Clock tree delay of each clock
# The latest and the earliest arrival of each clock edge at a register clock
# pin that the edge reaches unchanged, from the clock pad.
set trees {}
foreach pin [all_registers -clock_pins] {
  dict for {key arrival} [clock_arrivals $pin] {
    lassign $key clock edge side transition
    if {$edge ne $transition} {
      continue
    }
    set time [expr {[lindex $arrival 0] - [dict get $port_arrivals [list $clock $edge $side]]}]
    set tree_key [list [dict get $clock_ports $clock] $transition $side]
    if {![dict exists $trees $tree_key]} {
      dict set trees $tree_key [list $time [get_full_name $pin]]
    } else {
      set kept [lindex [dict get $trees $tree_key] 0]
      if {($side eq "max" && $time > $kept) || ($side eq "min" && $time < $kept)} {
        dict set trees $tree_key [list $time [get_full_name $pin]]
      }
    }
  }
}
dict for {key worst} $trees {
  lassign $worst time pin
  figure tree {*}$key [ns $time] $pin
}
note "[dict size $trees] clock tree delays"

figure done
close $handle
note "done"
