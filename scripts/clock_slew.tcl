# Slew at every pin of the clock network, against the SDC's set_max_transition -clock_path

source [file join [file dirname [info script]] views.tcl]

set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set sdc $::env(MEASURE_SDC)
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]

# SDC text with every file that it sources, continuation lines joined
proc sdc_text {path} {
    set stream [open [need_file $path]]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
            append text \n [sdc_text $sourced]
        }
    }
    return $text
}

# Limits as the SDC sets them: each -clock_path call is kept with its clocks
proc record_clock_path_limits {} {
    set ::clock_limits {}
    rename ::set_max_transition ::sdc_set_max_transition
    proc ::set_max_transition {args} {
        if {"-clock_path" in $args} {
            set value ""
            set objects {}
            set edges {rise fall}
            foreach arg $args {
                if {$arg eq "-rise"} {
                    set edges rise
                } elseif {$arg eq "-fall"} {
                    set edges fall
                } elseif {[string index $arg 0] eq "-"} {
                    continue
                } elseif {$value eq "" && [string is double -strict $arg]} {
                    set value $arg
                } else {
                    lappend objects {*}$arg
                }
            }
            lappend ::clock_limits [list $value $edges $objects]
        }
        uplevel 1 [list ::sdc_set_max_transition {*}$args]
    }
}

# Pins of instances that have a Liberty view (the timer fails on a bond pad's pin)
proc timed_pins {} {
    set timed [dict create]
    set pins {}
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        if {![dict exists $timed $master]} {
            dict set timed $master [expr {[get_lib_cells -quiet */$master] ne ""}]
        }
        if {[dict get $timed $master]} {
            lappend pins {*}[get_pins -of_objects $inst]
        }
    }
    return $pins
}

proc measure {} {
    global corner mode sdc spef
    if {![regexp {(^|\n)\s*set_max_transition\s[^\n]*-clock_path} [sdc_text $sdc]]} {
        measure_line clock_slew not_limited mode $mode "(the SDC sets no set_max_transition -clock_path)"
        return 0
    }

    read_physical_views
    read_corner_liberty $corner
    record_clock_path_limits
    set parasitics [load_timing $::env(MEASURE_DB) $sdc $spef]
    measure_line clock_slew_parasitics $mode $corner $parasitics
    if {[llength $::clock_limits] == 0} {
        error "the SDC text has set_max_transition -clock_path, but reading it set none"
    }

    # Limit of each clock and edge: the tightest call that names the clock or the design
    set limits [dict create]
    set named {}
    foreach call $::clock_limits {
        lassign $call value edges objects
        set clocks {}
        foreach object $objects {
            if {[string match *_p_Clock $object]} {
                lappend clocks [get_name $object]
                lappend named [get_name $object]
            } else {
                set clocks [lmap clock [all_clocks] {get_name $clock}]
            }
        }
        foreach clock $clocks {
            foreach edge $edges {
                if {![dict exists $limits $clock,$edge] || $value < [dict get $limits $clock,$edge]} {
                    dict set limits $clock,$edge $value
                }
            }
        }
    }

    # Every pin that the timer counts in a clock network
    sta::find_timing_cmd 1
    set worst [dict create]
    set pins 0
    foreach pin [timed_pins] {
        if {![get_property $pin is_clock]} {
            continue
        }
        incr pins
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            foreach edge {rise fall} {
                if {![dict exists $limits $name,$edge]} {
                    continue
                }
                set slew [get_property $pin slew_max_$edge]
                set ratio [expr {$slew / [dict get $limits $name,$edge]}]
                if {![dict exists $worst $name] || $ratio > [lindex [dict get $worst $name] 0]} {
                    dict set worst $name [list $ratio $slew [dict get $limits $name,$edge] $edge [get_full_name $pin]]
                }
            }
        }
    }
    if {$pins == 0} {
        error "no pin lies in a clock network"
    }
    measure_line clock_slew_pins $mode $corner $pins

    set failed 0
    # A clock that the SDC names must reach a pin; a limit on the design covers what it finds
    foreach name [lsort -unique $named] {
        if {![dict exists $worst $name]} {
            error "the limit on clock $name reaches no pin"
        }
    }
    if {[dict size $worst] == 0} {
        error "the limits reach no pin"
    }
    dict for {name figures} $worst {
        lassign $figures ratio slew limit edge pin
        set verdict [expr {$slew <= $limit ? "PASS" : "FAIL"}]
        measure_line clock_slew_ns $mode $corner $name [format %.4f $slew] limit $limit $verdict $edge at $pin
        if {$verdict ne "PASS"} {
            set failed 1
        }
    }
    return $failed
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line clock_slew $mode $corner ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
