# Partition power grid

source flow/trk_partition/setup.tcl
flow_begin $block pdn
read_db $build_dir/floorplan.odb

# Supply nets
# The SRAM's array supply joins the periphery supply on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 and Metal5 are both horizontal, so the rails are fed by stacked vias
# straight from the vertical TopMetal1 straps. The straps run the full height
# of the block and are its supply pins, where the top's TopMetal2 straps
# cross them. VDD and VSS alternate at half the pitch.
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 18.9
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Horizontal Metal5 straps cross the SRAM's upright Metal4 supply pins and
# join the TopMetal1 straps above. They stay inside the SRAM's outline, so
# Metal5 over the logic is left to signals.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build and check
flow_note "build the grid"
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

save_stage pdn
flow_note "done"
