--- a/constraints/tiller_trk_func.sdc
+++ b/constraints/tiller_trk_func.sdc
@@ -57,6 +57,11 @@
 set spi_inputs [get_ports {spi_mosi spi_cs_n}]
 set_input_delay -clock clk_spi -clock_fall -max 16.0 $spi_inputs
 set_input_delay -clock clk_spi -clock_fall -min 0.0 $spi_inputs
+# CS_N may also rise 1 ns after the last rising edge of a frame. On that
+# edge the request registers capture the frame, while the rising CS_N
+# clears the frame logic that feeds them, so the hold and removal checks of
+# CS_N launch 1 ns after the rising edge.
+set_input_delay -clock clk_spi -min 1.0 -add_delay [get_ports spi_cs_n]
 # MISO leaves on the rising edge a full cycle ahead of the host's capture.
 set_output_delay -clock clk_spi -max 18.0 [get_ports spi_miso]
 set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
