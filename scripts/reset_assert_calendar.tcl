# Calendar RAM address and data pins against every reset's clear (design review, case R8)
#
# A write held in a calendar wrapper's pin registers must either complete whole or
# not happen when a reset asserts. That holds when no reset clears the address or
# data pin registers (design plan, section Changes after release 1.7): then only
# the enables change, and a write either goes ahead with its own entry and word or
# is dropped. The figures give, for each reset that still reaches those pins, the
# range of clock edges that can write a moved or part-cleared word.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] reset_trace.tcl]

set corner $::env(MEASURE_CORNER)
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "build/flow/final.odb"}]
set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/beaumaris_func.sdc"}]
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]

set reset_port rst_n
# cal_ram0 and cal_ram1, the operating and shadow copies of the calendar
set calendar_master RM_IHPSG13_1P_512x32_c2_bm_bist
set calendar_count 2
set pin_classes {A_MEN enable A_WEN enable A_REN enable A_ADDR address A_DIN data A_BM mask}
# A write goes ahead only while both of these are high
set write_enables {A_MEN A_WEN}
set guarded_classes {address data}

proc pin_class {pin} {
    set port [regsub {\[.*$} [get_property $pin lib_pin_name] {}]
    return [expr {[dict exists $::pin_classes $port] ? [dict get $::pin_classes $port] : ""}]
}

# Folds one path end into a group's figures: earliest, latest, largest check margin, count
proc fold {table key arrival margin} {
    upvar $table figures
    if {![dict exists $figures $key]} {
        dict set figures $key [list $arrival $arrival $margin 1]
        return
    }
    lassign [dict get $figures $key] early late largest count
    dict set figures $key [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] \
        [expr {max($largest, $margin)}] [expr {$count + 1}]]
}

proc measure {} {
    global corner database sdc spef reset_port calendar_master calendar_count guarded_classes write_enables
    read_corner_liberty $corner
    set parasitics [load_timing $database $sdc $spef]
    time_clear_arcs
    load_registers
    measure_line reset_calendar_parasitics $corner $parasitics

    # Calendar macros, the pin register or tie behind each functional input, and
    # how each pin register is reset
    set macros [get_cells -hierarchical -filter "ref_name == $calendar_master"]
    if {[llength $macros] != $calendar_count} {
        error "found [llength $macros] $calendar_master macros, the calendar has $calendar_count"
    }
    set wrapper_of [dict create]
    set class_of [dict create]
    set macro_pins {}
    set pin_registers {}
    set reset_counts [dict create]
    foreach macro $macros {
        set wrapper [regsub {\.u_macro$} [get_full_name $macro] {}]
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            set class [pin_class $pin]
            if {$class eq ""} {
                continue
            }
            lassign [pin_source $pin] kind source
            if {$kind eq "tie"} {
                dict incr reset_counts [list $wrapper $class tied_pins]
                continue
            }
            if {$kind ne "register"} {
                error "[get_full_name $pin] is driven through [get_full_name $source], not from a pin register"
            }
            dict set wrapper_of [get_full_name $pin] $wrapper
            dict set class_of [get_full_name $pin] $class
            lappend macro_pins $pin
            lappend pin_registers $source
            dict incr reset_counts [list $wrapper $class [reset_state $source]]
        }
    }
    foreach wrapper [lsort -unique [dict values $wrapper_of]] {
        foreach class {enable address data mask} {
            set counts {}
            foreach state {reset tied none tied_pins} {
                set key [list $wrapper $class $state]
                lappend counts $state [expr {[dict exists $reset_counts $key] ? [dict get $reset_counts $key] : 0}]
            }
            measure_line reset_calendar_pin_registers $corner $wrapper $class {*}$counts
        }
    }

    # Every reset that reaches a pin register: rst_n, and each register that can
    # launch a clear on a clock edge (the reset group flops). Reset synchroniser
    # stages and release flops only release on an edge; their asserting edge comes
    # through their own clear arcs from the sources found behind them.
    set reset_pins {}
    foreach register $pin_registers {
        set reset [register_pin $register $::reset_pin_name]
        if {$reset ne ""} {
            lappend reset_pins $reset
        }
    }
    set launchers {}
    set clocked {}
    if {[llength $reset_pins]} {
        lassign [reset_sources $reset_pins] source_registers source_ports
        foreach port $source_ports {
            if {$port eq $reset_port} {
                lappend launchers [get_ports $port]
            }
        }
        set by_name [dict create]
        foreach register $source_registers {
            dict set by_name [get_full_name $register] $register
        }
        foreach name [lsort [dict keys $by_name]] {
            set register [dict get $by_name $name]
            if {![constant_fed $register 0]} {
                lappend launchers [clock_pin $register]
                lappend clocked [regsub {\$.*$} $name {}]
            }
        }
        measure_line reset_calendar_sources $corner ports [lsort $source_ports] clocked [llength $clocked] {*}$clocked
    }
    if {![llength $launchers] || [get_full_name [lindex $launchers 0]] ne $reset_port} {
        # The plan keeps rst_n on the enables, so a trace that does not find it is broken
        error "$reset_port reaches no pin register of the calendar"
    }

    # Each reset's asserting edge at the macro pins, through the pin registers'
    # clear arcs: earliest (min) and latest (max) by wrapper, class and pin name
    set verdicts [dict create]
    foreach launcher $launchers {
        set name [get_full_name $launcher]
        set from_port [expr {$name eq $reset_port}]
        set label [expr {$from_port ? $name : [regsub {\$[^/]*/[^/]*$} $name {}]}]
        set figures [dict create]
        foreach delay {min max} {
            foreach end [path_ends $launcher $from_port $delay -to $macro_pins] {
                lassign $end pin arrival - margin
                set full [get_full_name $pin]
                set wrapper [dict get $wrapper_of $full]
                fold figures [list $wrapper [dict get $class_of $full] $delay] $arrival $margin
                fold figures [list $wrapper [regsub {\[.*$} [get_property $pin lib_pin_name] {}] $delay] $arrival $margin
            }
        }
        foreach wrapper [lsort -unique [dict values $wrapper_of]] {
            foreach class {enable address data mask} {
                if {![dict exists $figures [list $wrapper $class max]]} {
                    continue
                }
                lassign [dict get $figures [list $wrapper $class min]] early - hold
                lassign [dict get $figures [list $wrapper $class max]] - late setup count
                measure_line reset_calendar_pins_ns $corner $label $wrapper $class pins $count \
                    earliest [ns $early] latest [ns $late] setup_time [ns $setup] hold_time [ns $hold]
            }

            # An edge writes while it can still find both write enables high: before the
            # earlier of their latest clears plus the setup time. It writes a moved or
            # part-cleared word once an address or data pin has changed or is changing:
            # after that class's earliest clear less its hold time.
            set enable_late ""
            set enable_setup 0.0
            foreach port $write_enables {
                if {[dict exists $figures [list $wrapper $port max]]} {
                    lassign [dict get $figures [list $wrapper $port max]] - late setup
                    set enable_late [worst $enable_late $late]
                    set enable_setup [expr {max($enable_setup, $setup)}]
                }
            }
            foreach class $guarded_classes {
                set key [list $class $wrapper $label]
                if {![dict exists $figures [list $wrapper $class min]]} {
                    dict set verdicts $key [list 0 "" $enable_late ""]
                    continue
                }
                lassign [dict get $figures [list $wrapper $class min]] early - hold count
                set window ""
                if {$enable_late ne ""} {
                    set window [expr {max(0.0, $enable_late + $enable_setup - ($early - $hold))}]
                }
                dict set verdicts $key [list $count $early $enable_late $window]
                measure_line reset_calendar_window_ns $corner $label $wrapper $class earliest_clear [ns $early] \
                    hold_time [ns $hold] enables_latest [figure $enable_late] setup_time [ns $enable_setup] window [figure $window]
            }
        }
    }

    # One verdict per pin class: no pin reached by any reset's clear, and no pin
    # register left with a reset
    set period [expr {[get_property [get_clocks clk_core] period] * 1e-9}]
    set failed 0
    foreach class $guarded_classes {
        set reached 0
        set worst_key ""
        set worst_window ""
        foreach key [dict keys $verdicts [list $class *]] {
            lassign [dict get $verdicts $key] count early enable_late window
            incr reached $count
            if {$count && ($worst_key eq "" || ($window ne "" && ($worst_window eq "" || $window > $worst_window)))} {
                set worst_key $key
                set worst_window $window
            }
        }
        set with_reset 0
        foreach key [dict keys $reset_counts [list * $class reset]] {
            incr with_reset [dict get $reset_counts $key]
        }
        set pass [expr {$reached == 0 && $with_reset == 0}]
        if {!$pass} {
            set failed 1
        }
        if {$worst_key ne ""} {
            lassign [dict get $verdicts $worst_key] - early enable_late window
            lassign $worst_key - wrapper source
            set detail [list earliest_clear [figure $early] enables_latest [figure $enable_late] \
                window [figure $window] window_pct_of_period \
                [if {$window eq ""} {list none} {format %.1f [expr {100.0 * $window / $period}]}] \
                at $wrapper from $source]
        } else {
            set detail [list earliest_clear none window none]
        }
        measure_line reset_calendar $corner $class pins_reached $reached registers_with_reset $with_reset \
            {*}$detail limit 0 [expr {$pass ? "PASS" : "FAIL"}]
    }
    return $failed
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line reset_calendar $corner ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
