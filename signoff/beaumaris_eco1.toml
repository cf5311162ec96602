# beaumaris_eco1: the first functional ECO on release 1.7, judged on its own database
# (design review, cases R8, R13, R16 and R17; design plan, section Changes after
# release 1.7). The design and bench are release 1.7's with the patches in eco/,
# copied by make eco-src; the layout starts from release 1.7's final database.
include = ["signoff/beaumaris_eco1.limits.toml", "signoff/beaumaris_common.toml"]
design = "$eco/src/design.json"

# The ECO's output folder, and release 1.7's flow folder that it starts from
[vars]
eco = "build/eco1"
flow = "build/flow"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# What the ECO keeps of release 1.7's layout
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "placeholder: set from the patch before the run"

# New crossing: the core and transmit soft resets into clk_tx (design plan, section
# Changes after release 1.7, transmit queues in a core soft reset)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.soft_reset[0]", "u_core.u_regs.soft_reset[1]"]
to = ["u_core.u_clkrst.u_isolate_tx_sync.*"]
reason = "CONTROL[0] or CONTROL[1] raises the transmit isolation through a two-stage synchroniser on clk_tx; the transmit queues' read sides are cleared only from a clk_tx flop one edge after the isolation, and the write pointer's clear, a core cycle after CONTROL, is seen on the read side no earlier than the isolation"
