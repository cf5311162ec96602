# The functional constraints with one pin too many in the false path from rst_n:
# the reset pin of a reset group flop, which is no synchroniser stage
source constraints/beaumaris_func.sdc
set_false_path -from [get_ports rst_n] -to [get_pins {u_core.u_clkrst.hold_core$*/RESET_B}]
