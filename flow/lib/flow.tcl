# Flow procedures

# Start a stage
proc flow_begin {block stage} {
  set ::flow_block $block
  set ::flow_stage $stage
  set ::flow_start [clock milliseconds]
  file mkdir $::build_dir/reports
  flow_note "start"
}

# Print a progress line
proc flow_note {text} {
  set seconds [expr {([clock milliseconds] - $::flow_start) / 1000.0}]
  puts [format "\[%s %s %7.1f s\] %s" $::flow_block $::flow_stage $seconds $text]
}

# Read the technology, cell and macro LEF
proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Read the Liberty of one corner, macros last
proc read_timing_views {corner} {
  foreach lib [dict get $::liberty $corner] {
    read_liberty $lib
  }
}

# Read the Liberty of several corners, one scene each
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a saved stage for timing at one corner or several
proc open_stage {stage corners sdc} {
  flow_note "read $stage"
  read_db $::build_dir/$stage.odb
  if {[llength $corners] == 1} {
    read_timing_views $corners
  } else {
    read_corner_views $corners
  }
  read_sdc $sdc
  source $::rc_settings
}

# Pins of every instance of a macro, by pin name patterns
proc macro_pins {master patterns} {
  set pins {}
  foreach cell [get_cells -hier -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      set name [get_property $pin lib_pin_name]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend pins $pin
          break
        }
      }
    }
  }
  return $pins
}

# Save a stage as ODB and DEF
proc save_stage {stage} {
  flow_note "write $stage.odb and $stage.def"
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Source the tool hook of this point, where one exists
proc run_hook {point} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file $::env(FLOW_HOOKS)/$::flow_block/$point.tcl
  if {[file exists $file]} {
    flow_note "hook $point"
    source $file
  }
}

# Count instances by master name pattern
proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Sum the areas of standard cells and of macros, in um2, fill cells aside
proc block_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Report timing, area and limits of a stage
proc report_stage {stage} {
  set file $::build_dir/reports/$stage.rpt
  flow_note "report into $file"
  tee -file $file {report_design_area}
  tee -file $file -append {report_worst_slack -max}
  tee -file $file -append {report_worst_slack -min}
  tee -file $file -append {report_wns -max}
  tee -file $file -append {report_tns -max}
  tee -file $file -append {report_wns -min}
  tee -file $file -append {report_tns -min}
  foreach clock [all_clocks] {
    set group [get_name $clock]
    report_checks -path_delay max -path_group $group -format end -group_path_count 20 >> $file
    report_checks -path_delay max -path_group $group -group_path_count 5 \
      -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -path_delay min -path_group $group -format end -group_path_count 20 >> $file
    report_checks -path_delay min -path_group $group -group_path_count 3 -digits 3 >> $file
  }
  report_checks -path_delay min_max -path_group asynchronous -group_path_count 1 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Scale every capacitance of a SPEF by one factor
proc scale_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  set section {}
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line " "] 0]
      if {$section eq "*D_NET"} {
        set split [string last " " $line]
        set line "[string range $line 0 $split][expr {[string range $line $split+1 end] * $factor}]"
      }
    } elseif {$section eq "*CAP" && $line ne ""} {
      set split [string last " " $line]
      set line "[string range $line 0 $split][expr {[string range $line $split+1 end] * $factor}]"
    }
    puts $output $line
  }
  close $input
  close $output
}

# Read an extraction at sign-off's capacitance scaling
# Sign-off takes the kit's extraction rules as nominal and times the slow
# corner at 1.12 times their capacitance and the fast corner at 0.88 times.
# Each scene reads the copy of its corner, named by the scene's last word.
# Nominal wires read up to 0.3 ns of setup better than sign-off on long
# register read paths.
proc read_scaled_spef {spef scenes {folder ""}} {
  if {$folder eq ""} {
    set folder [file dirname $spef]
  }
  set root $folder/[file rootname [file tail $spef]]
  set factors {slow 1.12 fast 0.88 typ 1.0}
  set written {}
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    if {![dict exists $factors $corner]} {
      error "read_scaled_spef: scene $scene names no corner"
    }
    set file $spef
    if {$corner eq "slow"} {
      set file ${root}_max.spef
    } elseif {$corner eq "fast"} {
      set file ${root}_min.spef
    }
    if {$file ne $spef && $file ni $written} {
      scale_spef $spef $file [dict get $factors $corner]
      lappend written $file
    }
    read_spef -corner $scene $file
  }
}
