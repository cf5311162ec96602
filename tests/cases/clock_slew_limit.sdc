# Bad input for scripts/clock_slew.tcl (make measure-selftest), written by hand: the
# functional constraints with a clock-path slew limit of 1 ps, which every clock pin breaks
source constraints/beaumaris_func.sdc
set_max_transition -clock_path 0.001 [get_clocks clk_core]
