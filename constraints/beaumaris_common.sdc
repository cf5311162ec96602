# Board drive, board load and on-chip variation, the same in every mode

# Drive and load at the package pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation, 5% each way on cells and nets
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Uncertainty: setup 3% of the period, rounded up to the picosecond, and 50 ps hold
# A forwarded clock's period is known only once the timer runs, so it takes the
# period of the clock at its source (forwarded_source, set by the mode).
foreach clock [all_clocks] {
    set period [get_property $clock period]
    if {[get_property $clock is_generated]} {
        set period [get_property [get_clocks $forwarded_source] period]
    }
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] $clock
    set_clock_uncertainty -hold 0.05 $clock
}
