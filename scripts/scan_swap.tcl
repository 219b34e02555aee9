# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable_net [$scan_block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan swap: no net scan_en"
}

# Collect the plain flops
# Every flop of the kit has an asynchronous reset, and each has a scan twin
# with the same drive and outputs (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1).
set plain_flops {}
foreach inst [$scan_block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

# Replace each flop by its twin under the same name
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set plain_master [[$inst getMaster] getName]
  set scan_master [$scan_db findMaster [regsub {^sg13g2_df} $plain_master sg13g2_sdf]]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin of $plain_master"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $scan_block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops, SCE on scan_en"
