# Bad input for scripts/reset_assert_spread.tcl, written by hand: the functional
# constraints with every late cell and net delay three times as long, so that the
# core reset's asserting edge reaches the SRAM enables after the next clock edge
source constraints/beaumaris_func.sdc
set_timing_derate -late -cell_delay -net_delay 3.0
