# Tiller-TRK chip, functional mode

# Core clock
set core_period 6.578
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Sample clock
# The front end forwards it with the data. It is frequency-locked to the core
# clock at half its rate but of unknown phase, so the two are asynchronous.
create_clock -name clk_sample -period 13.157 [get_ports sample_clk]

# SPI clock
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Both test controls are low in functional mode. The test clock muxes then
# pass sample_clk and spi_sclk, and every reset bypass stays untimed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Sample interface
set sample_inputs [get_ports sample_data*]
set_input_delay -clock clk_sample -max 6.0 $sample_inputs
set_input_delay -clock clk_sample -min 1.0 $sample_inputs

# Scan inputs before stitching
# Until the layout stitches the top's own chains, sample_data[2:0] drive the
# first partition's scan inputs straight, which take data only while scan_en
# is high. The partition's timing view cannot see the low scan_en of this
# mode, so until then these paths get a loose bound and no hold check.
# Stitching puts the top's flops and lockup latches in between, and the
# bound then goes, because it would match no path.
if {[llength [get_cells -quiet scan_lockup_*]] == 0} {
  set chain_inputs [get_ports {sample_data[0] sample_data[1] sample_data[2]}]
  set chain_heads [get_pins u_part_nw/scan_in*]
  set_max_delay 10.0 -from $chain_inputs -to $chain_heads
  set_false_path -hold -from $chain_inputs -to $chain_heads
}

# SPI interface, mode 0
# The host launches MOSI and the falling edge of CS_N on the falling edge of
# spi_sclk. CS_N releases the frame logic, so its path is a recovery check
# against the next rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock clk_spi -clock_fall -min 0.0 $spi_inputs
# MISO leaves on the rising edge a full cycle ahead of the host's capture.
set_output_delay -clock clk_spi -max 18.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n is asynchronous to every clock. Its release passes reset
# synchronizers, and the SPI handshake sees it only while spi_sclk idles, so
# the delay is bounded and no hold check applies.
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Epoch outputs
# The host samples irq and epoch asynchronously, eight core cycles wide, so
# each path is bounded from its register and has no hold requirement.
set epoch_outputs [get_ports {irq epoch}]
set_max_delay 10.0 -ignore_clock_latency -to $epoch_outputs
set_false_path -hold -to $epoch_outputs

# Sample to core crossing
# Gray-coded FIFO pointers and the FIFO words written a cycle or more ahead
# of their read. One core period keeps every pointer bit within one sampling
# edge of the other side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# The core side returns its Gray read pointer, and the front-end soft reset
# reaches the sample domain through its reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# SPI to core crossing
# The request toggle passes a synchronizer, and the holding register it
# guards is stable for at least two core cycles before it is read.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
# Read data and the acknowledge toggle return the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
