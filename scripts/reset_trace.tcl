# Netlist and path tracing for the ECO's reset checks (reset_assert_calendar.tcl and
# reset_assert_tx.tcl), the same walks as reset_assert_spread.tcl's

set tie_masters {sg13g2_tiehi sg13g2_tielo}
# The kit's integrated clock gate, behind tfi_cg
set clock_gate_masters {sg13g2_slgcp*}
# The kit's flops name their asynchronous clear RESET_B; none has a set pin
set reset_pin_name RESET_B
set all_paths 10000000
# No buffer string or reset combination on this die is that deep; the bound stops a loop
set max_depth 64

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# An empty figure is none. expr would read the formatted figure back as a number
# and drop its trailing zeros, so the choice is made with if.
proc figure {value} {
    if {$value eq ""} {
        return none
    }
    return [ns $value]
}

proc worst {current value} {
    return [expr {$current eq "" ? $value : min($current, $value)}]
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Every register of the design, flops and latches, by full name; read once after
# the design is loaded
proc load_registers {} {
    set ::registers [dict create]
    foreach cell [all_registers -cells] {
        dict set ::registers [get_full_name $cell] 1
    }
    if {![dict size $::registers]} {
        error "the design has no registers"
    }
}

proc is_register {inst} {
    return [dict exists $::registers [get_full_name $inst]]
}

proc is_buffer {inst} {
    set view [$inst liberty_cell]
    return [expr {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])}]
}

proc driver_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "[get_full_name $pin] is not connected"
    }
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    error "net [get_full_name $net] at [get_full_name $pin] has no driving cell"
}

proc register_pin {register name} {
    return [get_pins -quiet -of_objects $register -filter "lib_pin_name == $name"]
}

# The register or tie that drives a pin, through buffers and inverters
proc pin_source {pin} {
    for {set step 0} {$step < $::max_depth} {incr step} {
        set inst [[driver_pin $pin] instance]
        if {[is_register $inst]} {
            return [list register $inst]
        }
        if {[matches_any $::tie_masters [get_property $inst ref_name]]} {
            return [list tie $inst]
        }
        if {![is_buffer $inst]} {
            return [list logic $inst]
        }
        set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
    error "[get_full_name $pin] is reached through more than $::max_depth buffers"
}

# How a register is reset: "none" (no reset pin), "tied" (its reset pin driven by a
# tie) or "reset"
proc reset_state {register} {
    set reset [register_pin $register $::reset_pin_name]
    if {$reset eq ""} {
        return none
    }
    lassign [pin_source $reset] kind
    return [expr {$kind eq "tie" ? "tied" : "reset"}]
}

# Registers whose clock edge can only take the value their D chain was tied to: the
# stages of a reset synchroniser and the release flops. Their clocked edge is a
# release, never an asserting edge.
proc constant_fed {register depth} {
    if {$depth > $::max_depth} {
        error "the D chain of [get_full_name $register] is longer than $::max_depth registers"
    }
    set data [register_pin $register D]
    if {$data eq ""} {
        return 0
    }
    lassign [pin_source $data] kind source
    if {$kind eq "tie"} {
        return 1
    }
    if {$kind eq "register"} {
        return [constant_fed $source [expr {$depth + 1}]]
    }
    return 0
}

# Where the clears at some reset pins come from: walking back through logic, and
# through the clear arc of every register on the way. Returns two lists, the
# registers and the ports found.
proc reset_sources {pins} {
    set seen [dict create]
    set registers [dict create]
    set ports [dict create]
    set stack $pins
    while {[llength $stack]} {
        set pin [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "[get_full_name $pin] is not connected"
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} {
                dict set ports [get_full_name $port] 1
            }
        }
        foreach driver [get_pins -quiet -of_objects $net] {
            if {[get_property $driver direction] ne "output"} {
                continue
            }
            set inst [$driver instance]
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[dict size $seen] > 100000} {
                error "the reset cone behind [get_full_name [lindex $pins 0]] has no end"
            }
            if {[is_register $inst]} {
                dict set registers $name $inst
                set reset [register_pin $inst $::reset_pin_name]
                if {$reset ne ""} {
                    lappend stack $reset
                }
                continue
            }
            lappend stack {*}[get_pins -of_objects $inst -filter "direction == input"]
        }
    }
    return [list [dict values $registers] [dict keys $ports]]
}

# The clocks that reach a register's clock pin, by name
proc register_clocks {register} {
    set names {}
    foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
        foreach clock [get_property $pin clocks] {
            lappend names [get_full_name $clock]
        }
    }
    return [lsort -unique $names]
}

proc clock_pin {register} {
    set pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
    if {[llength $pin] != 1} {
        error "[get_full_name $register] has [llength $pin] clock pins"
    }
    return $pin
}

# Register outputs in the logic cone in front of a pin; the cone ends at the input
# ports too (test_mode, rst_n)
proc source_registers {pin depth} {
    if {$depth > $::max_depth} {
        error "the cone in front of [get_full_name $pin] is deeper than $::max_depth cells"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} {
        return {}
    }
    set driver [driver_pin $pin]
    set inst [$driver instance]
    if {[is_register $inst]} {
        return [list $driver]
    }
    set found {}
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        lappend found {*}[source_registers $input [expr {$depth + 1}]]
    }
    return $found
}

# Registers clocked by a clock gate, through buffers, inverters and further gates
proc gated_registers {gate depth} {
    if {$depth > $::max_depth} {
        error "the clock behind [get_full_name $gate] passes more than $::max_depth cells"
    }
    set found {}
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set inst [$load instance]
            if {[is_register $inst]} {
                lappend found [get_full_name $inst]
            } elseif {[matches_any $::clock_gate_masters [get_property $inst ref_name]] || [is_buffer $inst]} {
                lappend found {*}[gated_registers $inst [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Path ends from one start: pin, arrival, slack, check margin, capture clock and the
# launching clock's latency in the arrival. The arrival is from the clock edge at its
# port for a clock pin, and from the package pin for a port (from_port 1). A bound
# set with -ignore_clock_latency leaves the latency out of the arrival.
proc path_ends {from from_port delay args} {
    set found {}
    foreach end [find_timing_paths -from $from -path_delay $delay -group_path_count $::all_paths \
                     -endpoint_path_count 1 {*}$args] {
        set path [$end path]
        set start [sta::Path_start_path $path]
        set offset [expr {$from_port ? [sta::Path_arrival $start] : 0.0}]
        set slack [expr {[$end is_unconstrained] ? "" : [$end slack]}]
        set margin [expr {[$end is_unconstrained] ? 0.0 : [$end margin]}]
        set capture [expr {[$end is_unconstrained] ? "" : [sta::get_full_name [$end target_clk]]}]
        lappend found [list [$end pin] [expr {[$end data_arrival_time] - $offset}] $slack $margin $capture \
            [sta::PathEnd_source_clk_latency $end]]
    }
    return $found
}

# Turns on timing through the flops' clear arcs, which the timer and the sign-off's
# own runs leave out, so that an asserting edge can be followed
proc time_clear_arcs {} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_preset_clr_arcs_enabled 1
}
