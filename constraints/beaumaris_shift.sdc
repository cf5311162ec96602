# beaumaris, scan shift at 25 MHz on the clk_core pad

# Every domain runs on clk_core through its test clock mux
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Forwarded transmit clocks carry clk_core in test mode
set forwarded_source clk_core
foreach port {link0_tx_clk link1_tx_clk link2_tx_clk link3_tx_clk host_tx_clk} {
    create_generated_clock -name $port -source [get_ports $forwarded_source] -divide_by 1 [get_ports $port]
}

# Test mode selects clk_core at every test clock mux and bypasses the reset synchronisers
set_case_analysis 1 [get_ports test_mode]
# Scan enable high shifts the chains
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high through scan shift, so that no flop clears while the
# chains shift; test mode routes rst_n past the reset synchronisers to every flop
set_case_analysis 1 [get_ports rst_n]

source constraints/beaumaris_common.sdc

# Tester timing against the clock at the clk_core pin
# The tester drives inputs and strobes outputs a quarter period (10 ns) from its clock
# edge. Scan inputs are host_rx_data and scan outputs host_tx_data.
set inputs [get_ports {link*_rx_data* host_rx_data* host_rx_frame spi_mosi spi_cs_n cycle_start}]
set_input_delay -clock clk_core -max 10.0 $inputs
set_input_delay -clock clk_core -min 0.0 $inputs
set outputs [get_ports {link*_tx_data* host_tx_data* host_tx_frame spi_miso}]
set_output_delay -clock clk_core -max 10.0 $outputs
set_output_delay -clock clk_core -min 0.0 $outputs

# D pins in shift
# With scan_en high every flop is a scan flop that takes its scan input, so no path
# into a D pin captures anything in shift: not from the data inputs, nor a clock
# crossing that shift runs on one clock. The scan paths into the SCD pins stay timed.
# scripts/shift_paths.tcl shows on the final netlist that every flop is a scan flop
# enabled by scan_en.
set flop_data_pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == D"]
set_false_path -to $flop_data_pins
