# Tiller-TRK chip, scan shift mode

# Shift clock
# The tester drives clk_core at 25 MHz. With test_mode high the test clock
# muxes put it on the sample and SPI trees too, so every register shifts on
# this one clock and sample_clk and spi_sclk stay unused.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Test controls
# Test mode is high throughout scan. Every asynchronous reset then comes
# straight from rst_n, past the reset synchronizers and soft resets.
set_case_analysis 1 [get_ports test_mode]

# Sample and SPI trees
# In test mode the test clock muxes pass clk_core to the sample and SPI
# trees, which are timed as clocks of their own, each with its own mean
# arrival. The tree builder stops on a clock created on a mux output, so
# these clocks exist only once the trees are built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name clk_sample_shift -combinational \
    -source [get_pins u_clock_mux_sample.u_cell/A1] [get_pins u_clock_mux_sample.u_cell/X]
  create_generated_clock -name clk_spi_shift -combinational \
    -source [get_pins u_clock_mux_spi.u_cell/A1] [get_pins u_clock_mux_spi.u_cell/X]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan inputs and scan enable
# sample_data[2:0] carry the chains in. The other sample pins are driven by
# the tester on the same clock with the same window.
set tester_inputs [get_ports {sample_data* scan_en}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 2.0 $tester_inputs

# Static inputs
# The tester holds rst_n high and spi_mosi steady through a shift, so both
# are bounded like asynchronous inputs and have no hold check. spi_cs_n
# reaches no register here, because test mode takes the frame reset from
# rst_n.
set static_inputs [get_ports {rst_n spi_mosi}]
set_max_delay 10.0 -from $static_inputs
set_false_path -hold -from $static_inputs

# Scan outputs
set scan_outputs [get_ports {irq epoch spi_miso}]
set_output_delay -clock clk_core -max 10.0 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs
