# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
set period 6.578
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
# Functional mode holds both test controls low, so the reset bypass of the
# soft reset gates and the test enable of the clock gates stay untimed.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode. The layout flow removes this case
# analysis again so that hold repair sees the shift paths.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The top drives every input from a replica register in the vertical arm.
# A buffer of drive 8 stands for that register and its repeaters.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
# Each output reaches one top register about 150 um away on Metal3.
set_load 0.02 [all_outputs]

# Boundary budgets
# Each side of the boundary takes at most 40% of the period. The shortest
# outside path counts as zero, so the partition covers its own hold margin.
set outside [at_mean_arrival clk_core]
set budget [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
