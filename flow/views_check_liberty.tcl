# Read-back of one corner's Liberty pair: the model in a netlist of its own, the max
# file for setup and the min file for hold, timed with the same constraints, against
# the flat design's figures at each port
# The SDC's exceptions on the chip's inner pins find nothing here (warnings 363 and
# 473); those on ports and clocks apply as in the flat design.

source flow/views_ports.tcl

# Slack may differ by table interpolation, which the flat design does not do
set tolerance 0.005

read_liberty -max $::env(VIEWS_LIBERTY_MAX)
read_liberty -min $::env(VIEWS_LIBERTY_MIN)
read_verilog $::env(VIEWS_WRAPPER)
link_design beaumaris_model
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(VIEWS_REPORT) w]
# Model slack above the flat design's is a fault: it would hide a miss. Slack below
# it is counted and reported. Returns the faults, the worst optimism with its port,
# and the worst pessimism with its port.
proc compare {report reference model label tolerance} {
    set faults 0
    set optimism {0.0 -}
    set pessimism {0.0 -}
    foreach key [lsort [dict keys [dict merge $reference $model]]] {
        set expected [expr {[dict exists $reference $key] ? [dict get $reference $key] : "missing"}]
        set found [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
        if {[string is double -strict $expected] && [string is double -strict $found]} {
            set difference [expr {$found - $expected}]
            if {$difference > [lindex $optimism 0]} {
                set optimism [list $difference $key]
            }
            if {$difference < [lindex $pessimism 0]} {
                set pessimism [list $difference $key]
            }
            if {$difference > $tolerance} {
                set verdict optimistic
            } elseif {$difference < -$tolerance} {
                set verdict pessimistic
            } else {
                set verdict ok
            }
        } else {
            set verdict [expr {$expected eq $found ? "ok" : "differs"}]
        }
        if {$verdict in {optimistic differs}} {
            incr faults
        }
        puts $report "$label $key flat $expected model $found $verdict"
    }
    return [list $faults $optimism $pessimism]
}

# As signed off, with the SDC's derate
write_port_figures $::env(VIEWS_REPORT).model
set reference [read_port_figures $::env(VIEWS_FIGURES)]
lassign [compare $report $reference [read_port_figures $::env(VIEWS_REPORT).model] signoff $tolerance] \
    faults optimism pessimism

# At a derate of 1.0, for the record only
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
write_port_figures $::env(VIEWS_REPORT).nominal
lassign [compare $report [read_port_figures $::env(VIEWS_FIGURES).nominal] \
    [read_port_figures $::env(VIEWS_REPORT).nominal] nominal $tolerance] - nominal_optimism

set timed 0
dict for {key slack} $reference {
    if {[string is double -strict $slack]} {
        incr timed
    }
}
if {$timed == 0} {
    incr faults
    puts $report "no port is timed in the flat design"
}
set summary [format "VIEWS liberty %s: %d port figures, %d timed, %d where the model is optimistic by over %.3f ns or unmatched; model slack against the flat design's from %+.3f ns (%s) to %+.3f ns (%s); at a derate of 1.0 at most %+.3f ns (%s)" \
    "[file tail $::env(VIEWS_LIBERTY_MAX)] with [file tail $::env(VIEWS_LIBERTY_MIN)]" [dict size $reference] $timed $faults $tolerance \
    [lindex $pessimism 0] [lindex $pessimism 1] [lindex $optimism 0] [lindex $optimism 1] \
    [lindex $nominal_optimism 0] [lindex $nominal_optimism 1]]
puts $report $summary
close $report
puts $summary
if {$faults} {
    puts "VIEWS liberty read-back FAIL (see $::env(VIEWS_REPORT))"
    exit 1
}
puts "VIEWS liberty read-back PASS"
