# Channel partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
set period 40.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
# Test mode is high throughout scan. Every asynchronous reset then comes
# straight from rst_n, past the soft reset gates.
set_case_analysis 1 [get_ports test_mode]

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
# Scan enable and the chain ports keep the same 40% share per side as the
# functional ports, at the shift period.
set outside [at_mean_arrival clk_core]
set budget [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
