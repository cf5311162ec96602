# beaumaris_eco1: the first functional ECO on the signed-off chip, judged on its own
# database with the chip's limits from the specification's targets.
# The ECO's own targets (what it may change) belong to its configuration.

kind = "block"
kit = "ihp-sg13g2"
cells = 92000                  # ceiling: twice the corrected plan of 46,000 standard cells (N_FQ at its least, 32)

[limits]
ir_drop_pct = 3.0              # static IR drop, per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid

[decks]
density = true                 # the chip is filled

# Corners: slow 1.08 V 125 C with maximum RC, typical, fast with minimum RC (hold also at fast).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks. Uncertainty: hold 50 ps, setup 3% of the period.
[[timing.clock]]
name = "clk_core"              # scan shift at 25 MHz on the core clock pad
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_core"              # core clock, 115 MHz
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_tx"                # link transmit clock, 100 MHz
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link*_tx_clk"          # forwarded transmit clocks, generated on their output ports
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "host_tx_clk"           # forwarded host transmit clock
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link*_rx_clk"          # receive clocks forwarded by the fabric
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "host_rx_clk"           # receive clock forwarded by the host
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"              # SPI, mode 0, 10 MHz
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Port budgets, at the package pins against the clock at its pin.
[[timing.port]]
name = "link*_rx_data*"        # receive data against its forwarded clock
modes = ["func"]
input_ns = [1.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "host_rx_data*"
modes = ["func"]
input_ns = [1.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "host_rx_frame"
modes = ["func"]
input_ns = [1.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "link*_tx_data*"        # transmit data against its forwarded clock, into 10 pF
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "host_tx_data*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "host_tx_frame"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_mosi"              # SPI at 40 ns in and out
modes = ["func"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 40.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rst_n"                 # reset at 3.9 ns
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "cycle_start"           # cycle-start pulse at 3.9 ns
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
against = "pin"

# Board drive and load in every mode (scan shift included), on outputs and inputs by name.
[[timing.port]]
name = "*_tx_*"                # link and host transmit data, frame strobes and forwarded clocks
load_ff = 10000

[[timing.port]]
name = "spi_miso"
load_ff = 10000

[[timing.port]]
name = "*_rx_*"                # link and host receive data, frame strobe and clocks
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_*"                 # clk_core, clk_tx
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_sclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_mosi"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cycle_start"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# Goals from the bench's FIGURE lines (workload run).
[[goal]]
figure = "bench_host_rate_pct"             # FIGURE host_rate_pct: host traffic carried end to end, % of line rate
min = 99.0

[[goal]]
figure = "bench_calendar_latency_cycles"   # FIGURE calendar_latency_cycles: longest SRAM read to slot grant
max = 5

# Outline at RTL freeze: a square core at 53 % utilisation. Standard cells of the first
# routed layout (1.243 mm2) with 2 % allowed for closure, and the nine SRAMs (1.131 mm2),
# give a 2128 um core; with the pad ring (372 um each side) the die is at most 2871 um square.
[[goal]]
figure = "die_area_um2"
max = 8.25e6
