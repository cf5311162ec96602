--- a/constraints/beaumaris_func.sdc	2026-12-28 23:28:20.851797581 +0000
+++ b/constraints/beaumaris_func.sdc	2026-12-28 23:28:21.007704728 +0000
@@ -38,9 +38,12 @@
 set_output_delay -clock host_tx_clk -max 4.5 [get_ports {host_tx_data* host_tx_frame}]
 set_output_delay -clock host_tx_clk -min 0.0 [get_ports {host_tx_data* host_tx_frame}]
 
-# SPI, mode 0
-set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
-set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
+# SPI, mode 0. The master changes spi_mosi and spi_cs_n at most 40 ns after a falling
+# edge of spi_sclk (interface specification, section Timing at the pins), so the latest
+# change is timed from the falling edge and leaves half a period less 40 ns to the rising
+# edge that samples; the earliest change is the rising edge itself.
+set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
+set_input_delay -clock spi_sclk -min 0.0 -add_delay [get_ports {spi_mosi spi_cs_n}]
 set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
 set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
 
