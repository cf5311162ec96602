# Setup and hold slack by endpoint at one mode and corner, on one parasitics file

source [file join [file dirname [info script]] views.tcl]

set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set parasitics $::env(MEASURE_PARASITICS)
set output $::env(MEASURE_SLACKS)

# Every endpoint of every path group, so that each endpoint's worst slack is known in
# both runs
set endpoint_count 10000000

proc run {} {
    global corner mode parasitics output endpoint_count
    read_physical_views
    read_corner_liberty $corner
    load_timing $::env(MEASURE_DB) $::env(MEASURE_SDC) [need_file $parasitics]

    # Recovery, removal and clock-gating checks count as setup and hold
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set file [open $output w]
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count $endpoint_count \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            error "no $side path"
        }
        set worst ""
        foreach end $ends {
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            set start [get_property $end startpoint]
            puts $file [join [list $side [format %.6f $slack] [get_full_name [$end pin]] [get_full_name $start]] \t]
        }
        measure_line fill_timing_worst_${side}_ns $mode $corner [format %.6f $worst] [llength $ends] endpoints \
            [file tail $parasitics]
    }

    # Slew and capacitance limits, without the pads' own pins
    # The pads' package pins drive the SDC's 10 pF board load and are over the pad
    # Liberty's limits in every run, so they are not counted here.
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set over [dict create max_slew 0 max_capacitance 0]
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            set check max_$kind
        } elseif {[string match *VIOLATED* $line] && ![regexp {u_pad/pad\s} $line]} {
            puts $file [join [list $check 0 [lindex $line 0] -] \t]
            dict incr over $check
        }
    }
    measure_line fill_timing_pins_over $mode $corner slew [dict get $over max_slew] \
        capacitance [dict get $over max_capacitance] [file tail $parasitics]
    close $file
    return 0
}

if {[catch {run} failed]} {
    measure_line fill_timing $mode $corner ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
