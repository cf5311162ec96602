# Bad input for the running pin register rule of scripts/reset_assert_spread.tcl,
# written by hand: the functional constraints with every path into the calendar
# wrappers' address pin registers held to -5 ns, so that the core soft reset's
# clear, which reaches those registers on the ECO's layout (they take no reset),
# arrives more than a period after the edge that their pins allow
source constraints/beaumaris_func.sdc
set_max_delay -5.0 -to [get_pins {u_core.u_cal.cal_ram*.addr_q*/D}]
