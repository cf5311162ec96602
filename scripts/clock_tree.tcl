# clk_core insertion delay and skew at one corner, over every flop and SRAM clock pin

source [file join [file dirname [info script]] views.tcl]

# Limits: the specification's core clock targets
set insertion_limit 3.5
set skew_limit 0.6
set macro_count 9

set corner $::env(MEASURE_CORNER)
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/beaumaris_func.sdc"}]

# Latest clk_core arrival at a pin, less the clock edge at the port, and its path
proc clk_core_latency {pin} {
    set best ""
    set best_path ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set start [sta::Path_start_path $path]
        if {[get_full_name [sta::Path_pin $start]] ne "clk_core"} {
            continue
        }
        set latency [expr {([sta::Path_arrival $path] - [sta::Path_arrival $start]) * 1e9}]
        if {$best eq "" || $latency > $best} {
            set best $latency
            set best_path $path
        }
    }
    $paths finish
    return [list $best $best_path]
}

proc measure {} {
    global corner spef sdc insertion_limit skew_limit macro_count
    read_physical_views
    read_corner_liberty $corner
    set parasitics [load_timing $::env(MEASURE_DB) $sdc $spef]
    measure_line clk_core_parasitics $corner $parasitics
    measure_line clk_core_arrivals $corner "late, rising edge, with the SDC's derates"

    set clock [get_clocks -quiet clk_core]
    if {$clock eq ""} {
        error "the SDC defines no clock clk_core"
    }

    # Sinks: edge-triggered registers, then the SRAM clock pins
    set flop_pins [all_registers -clock clk_core -edge_triggered -clock_pins]
    if {[llength $flop_pins] == 0} {
        error "no register is clocked by clk_core"
    }
    set macro_pins {}
    foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == A_CLK"]
        if {$pin eq ""} {
            error "SRAM [get_full_name $inst] has no A_CLK pin"
        }
        lappend macro_pins $pin
    }
    if {[llength $macro_pins] != $macro_count} {
        error "found [llength $macro_pins] SRAM clock pins, the design has $macro_count"
    }

    # Latency: arrival at the sink less the clock edge at the clk_core port
    sta::find_timing_cmd 1
    set latest {}
    set earliest {}
    set pad_pin ""
    set flops 0
    set elsewhere 0
    # The SRAM views' clock pins are registers to the timer as well
    set macro_names [lmap pin $macro_pins {get_full_name $pin}]
    set sinks $macro_pins
    foreach pin $flop_pins {
        if {[get_full_name $pin] ni $macro_names} {
            lappend sinks $pin
        }
    }
    foreach pin $sinks {
        lassign [clk_core_latency $pin] latency path
        if {$latency eq ""} {
            # Listed for clk_core, but reached only by another clock in this mode
            if {[lsearch -exact $macro_pins $pin] >= 0} {
                error "clk_core does not reach [get_full_name $pin]"
            }
            incr elsewhere
            continue
        }
        if {$latest eq "" || $latency > [lindex $latest 0]} {
            set latest [list $latency [get_full_name $pin]]
            foreach step [sta::Path_pins $path] {
                if {![catch {get_property $step lib_pin_name} port] && $port eq "p2c"} {
                    set pad_pin $step
                }
            }
        }
        if {$earliest eq "" || $latency < [lindex $earliest 0]} {
            set earliest [list $latency [get_full_name $pin]]
        }
        if {[lsearch -exact $macro_pins $pin] >= 0} {
            measure_line clk_core_sram_latency_ns $corner [format %.3f $latency] [get_full_name $pin]
        } else {
            incr flops
        }
    }
    if {$flops == 0} {
        error "clk_core reaches no register"
    }
    measure_line clk_core_sinks $corner flops $flops sram_clock_pins [llength $macro_pins] other_clock_only $elsewhere
    if {$pad_pin eq ""} {
        error "the clock path to [lindex $latest 1] passes no input pad"
    }
    set pad_delay [get_property $pad_pin arrival_max_rise]

    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    measure_line clk_core_pad_delay_ns $corner [format %.3f $pad_delay] [get_full_name $pad_pin]
    measure_line clk_core_latest_ns $corner [format %.3f [lindex $latest 0]] [lindex $latest 1]
    measure_line clk_core_earliest_ns $corner [format %.3f [lindex $earliest 0]] [lindex $earliest 1]
    set failed 0
    foreach {name figure limit} [list clk_core_insertion_ns $insertion $insertion_limit clk_core_skew_ns $skew $skew_limit] {
        set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
        measure_line $name $corner [format %.3f $figure] limit $limit $verdict
        if {$verdict ne "PASS"} {
            set failed 1
        }
    }
    return $failed
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line clk_core $corner ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
