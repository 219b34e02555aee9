# Partition setup

source flow/lib/flow.tcl

set block trk_partition
set build_dir $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

# Kit views
# The standard cells come from the kit's place-and-route platform, whose LEF
# and Liberty sign-off reads too. The SRAM views come from the kit itself,
# since the platform lacks this size.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$sram.lef]
set liberty [dict create]
foreach {corner cells memory} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  dict set liberty $corner [list $platform_dir/lib/sg13g2_stdcell_$cells.lib $sram_dir/lib/${sram}_$memory.lib]
}

# Wire parasitics
# The per-layer RC of the kit's place-and-route platform gives the estimates,
# and its extraction rules the routed parasitics, both read at run time.
set rc_settings $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Constraints
# The layout is timed in the functional mode with scan_en left free, which
# also covers the shift paths for hold. The shift mode is judged at sign-off.
set sdc_func constraints/trk_partition_func.sdc

# Cells that no step may add
# The bus keeper and the drive-2 reset flop have no use here. Plain clock
# gates lack a test enable, and scan flops are placed only by the scan swap.
set dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf*}

# Routing layers
# Metal1 carries the rails and the cells' own pins, so signals and the clock
# route from Metal2 up to Metal5, the block's top signal layer.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# SRAM clock lead
# The SRAM clock pins are clocked ahead of the registers' mean arrival, so
# that the SRAM inputs meet their long hold time and the read gains time.
set sram_clock_names {A_CLK A_BIST_CLK}
set sram_clock_lead 0.6

# Hold margins
# Repair keeps a little hold slack in hand everywhere, and more at the SRAM
# inputs, whose hold time rises steeply with the slew at the pin. The SRAM
# margin is added to the 0.05 ns hold uncertainty of the constraints on the
# SRAM clock pins, in the flow alone.
set hold_margin 0.03
set sram_hold_uncertainty [expr {0.05 + 0.1}]
