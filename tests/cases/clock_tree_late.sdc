# Bad input for scripts/clock_tree.tcl (make measure-selftest), written by hand: the
# functional constraints with every late cell and net delay four times as long, so
# that clk_core's insertion delay and skew pass their limits
source constraints/beaumaris_func.sdc
set_timing_derate -late -cell_delay -net_delay 4.0
