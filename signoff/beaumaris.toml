# beaumaris: the whole chip, pad ring and core, laid out flat
include = ["signoff/beaumaris.limits.toml", "signoff/beaumaris_common.toml"]
design = "design.json"

# The flow's output folder; another run's folder can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beaumaris_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beaumaris_shift.sdc"]

# The core soft reset into clk_tx (design plan, transmit queues in a core soft reset)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.soft_reset[0]"]
to = ["u_core.u_clkrst.u_isolate_tx_sync.*"]
reason = "CONTROL[0] raises the transmit queue isolation through a two-stage synchroniser on clk_tx, straight from its register; in a core soft reset the queues' read sides are cleared only from a clk_tx flop one edge after the isolation, and the write pointer's clear, which leaves the group flop a core cycle after CONTROL[0], is seen on the read side no earlier than the isolation"

# The SPI request toggle's reset (design review, case R13): the SPI core side's release
# flop, on clk_core, into a spi_sclk register
[[crossing]]
scheme = "other"
from = ["u_core.reset_release_spi"]
to = ["u_core.u_spi.request_toggle"]
reason = "the request toggle takes the SPI core side's reset, so it stays at 0 until the core side has left reset; the release is asynchronous to spi_sclk, and at a request edge inside its recovery window the toggle flips or does not, either of which is a whole request or none, since the held address, data and direction it announces were loaded earlier on rst_n (interface specification, section Resets)"
