# beaumaris, functional mode

# Clocks from pads
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_tx -period 10.0 [get_ports clk_tx]
foreach link {0 1 2 3} {
    create_clock -name link${link}_rx_clk -period 10.0 [get_ports link${link}_rx_clk]
}
create_clock -name host_rx_clk -period 10.0 [get_ports host_rx_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded transmit clocks, on their output ports
set forwarded_source clk_tx
foreach port {link0_tx_clk link1_tx_clk link2_tx_clk link3_tx_clk host_tx_clk} {
    create_generated_clock -name $port -source [get_ports $forwarded_source] -divide_by 1 [get_ports $port]
}

# Functional mode holds the test clock muxes on the functional clocks and scan off
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside scan shift, so the flops take functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/beaumaris_common.sdc

# Receive data against the forwarded clock at its pin
foreach link {0 1 2 3} {
    set_input_delay -clock link${link}_rx_clk -max 4.0 [get_ports link${link}_rx_data*]
    set_input_delay -clock link${link}_rx_clk -min 1.0 [get_ports link${link}_rx_data*]
}
set_input_delay -clock host_rx_clk -max 4.0 [get_ports {host_rx_data* host_rx_frame}]
set_input_delay -clock host_rx_clk -min 1.0 [get_ports {host_rx_data* host_rx_frame}]

# Transmit data against the forwarded clock at its pin
foreach link {0 1 2 3} {
    set_output_delay -clock link${link}_tx_clk -max 4.5 [get_ports link${link}_tx_data*]
    set_output_delay -clock link${link}_tx_clk -min 0.0 [get_ports link${link}_tx_data*]
}
set_output_delay -clock host_tx_clk -max 4.5 [get_ports {host_tx_data* host_tx_frame}]
set_output_delay -clock host_tx_clk -min 0.0 [get_ports {host_tx_data* host_tx_frame}]

# SPI, mode 0. The master changes spi_mosi and spi_cs_n at most 40 ns after a falling
# edge of spi_sclk (interface specification, section Timing at the pins), so the latest
# change is timed from the falling edge and leaves half a period less 40 ns to the rising
# edge that samples; the earliest change is the rising edge itself.
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 -add_delay [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Reset and cycle start
set_input_delay -clock clk_core -max 3.9 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]
set_input_delay -clock clk_tx -max 3.9 [get_ports cycle_start]
set_input_delay -clock clk_tx -min 0.0 [get_ports cycle_start]

# Asynchronous clocks
# The groups keep their paths (-allow_paths), so that the bounds below hold on every crossing.
set_clock_groups -asynchronous -allow_paths \
    -group {clk_tx link0_tx_clk link1_tx_clk link2_tx_clk link3_tx_clk host_tx_clk} \
    -group clk_core -group link0_rx_clk -group link1_rx_clk -group link2_rx_clk -group link3_rx_clk \
    -group host_rx_clk -group spi_sclk

# Crossings
# Each crossing carries a Gray pointer, a synchronised toggle with its held word, or a
# reset into a synchroniser. rst_n is timed against clk_core, so its paths into the
# other domains are among the clk_core crossings. The delay is bounded by the faster
# clock's period without the clock trees, so that a word settles before the far side
# can sample it. Hold between unrelated clocks has no meaning.
set crossings {
    clk_core clk_tx
    clk_tx clk_core
    clk_core link0_rx_clk
    link0_rx_clk clk_core
    clk_core link1_rx_clk
    link1_rx_clk clk_core
    clk_core link2_rx_clk
    link2_rx_clk clk_core
    clk_core link3_rx_clk
    link3_rx_clk clk_core
    clk_core host_rx_clk
    host_rx_clk clk_core
    clk_core spi_sclk
    spi_sclk clk_core
}
foreach {launch capture} $crossings {
    set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
    # Crossing bounded by the faster clock's period, clock trees left out
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
    # No hold check between unrelated clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Reset synchronisers
# The release of rst_n is asynchronous to every clock, and resolving it is the
# synchronisers' job: the first stage may go metastable and has a cycle to settle,
# while the second stage takes its D, which is still 0, at the same edge. Recovery
# and removal from rst_n to the reset pins of both stages of each clk_core
# synchroniser are therefore false. The synchronisers of the other clocks keep the
# crossing bound above, since rst_n is timed against clk_core; with no removal check
# on rst_n, no delay goes onto its net, and the bound is met. Only paths from rst_n
# are excepted; those from the reset group flops through the gates into the same pins
# stay timed. scripts/reset_sync_paths.tcl shows on the netlist that these pins are
# exactly the two stages of every clk_core reset synchroniser.
# tfi_clkrst names its clk_core synchronisers u_regs_sync, u_core*_sync and
# g_link_rx_reset[k].u_core_sync.
set reset_sync_cells {u_core.u_clkrst.u_regs_sync u_core.u_clkrst.u_core*_sync u_core.u_clkrst.g_link_rx_reset*.u_core_sync}
set reset_sync_pins {}
foreach cell $reset_sync_cells {
    lappend reset_sync_pins {*}[get_pins [list $cell.meta*/RESET_B $cell.held*/RESET_B]]
}
set_false_path -from [get_ports rst_n] -to $reset_sync_pins

# Scan inputs in functional mode
# host_rx_data also drives each chain's first scan pin, through the delay cells that
# hold it in shift. With scan_en low no flop takes that pin, so these paths keep a
# bound of two core periods instead of the crossing's one. The bound is set from the
# inputs' clock, so that the inputs stay synchronous to it.
set scan_pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == SCD"]
set scan_bound [expr {2.0 * [get_property [get_clocks clk_core] period]}]
set_max_delay -ignore_clock_latency $scan_bound -from [get_clocks host_rx_clk] -to $scan_pins
