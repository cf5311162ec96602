# Asserting edge of each reset at the SRAM wrappers and at the registers it leaves running

source [file join [file dirname [info script]] views.tcl]

set corner $::env(MEASURE_CORNER)
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "build/flow/final.odb"}]
set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/beaumaris_func.sdc"}]
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]

set reset_port rst_n
# tfi_clkrst's reset group flops, the only clocked sources of an asserting reset
set group_pattern {u_core.u_clkrst.hold_*}
set macro_pattern {RM_IHPSG13_*}
set macro_count 9
set register_masters {sg13g2_sdfrbp* sg13g2_dfrbp*}
# The kit's integrated clock gate, behind tfi_cg
set clock_gate_masters {sg13g2_slgcp*}
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set pin_classes {A_MEN enable A_WEN enable A_REN enable A_ADDR address A_DIN data A_BM mask}
set all_paths 10000000
# No buffer string or reset combination on this die is that deep; the bound stops a loop
set max_depth 64

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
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

proc is_buffer {inst} {
    set view [$inst liberty_cell]
    return [expr {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])}]
}

# The register or tie that drives a macro pin, through buffers and inverters
proc pin_source {pin} {
    for {set step 0} {$step < $::max_depth} {incr step} {
        set inst [[driver_pin $pin] instance]
        set master [get_property $inst ref_name]
        if {[matches_any $::register_masters $master]} {
            return [list register $inst]
        }
        if {[matches_any $::tie_masters $master]} {
            return [list tie $inst]
        }
        if {![is_buffer $inst]} {
            error "[get_full_name $pin] is driven through $master [get_full_name $inst], not from a register"
        }
        set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
    error "[get_full_name $pin] is reached through more than $::max_depth buffers"
}

# Register outputs in the logic cone in front of a pin
proc source_registers {pin depth} {
    if {$depth > $::max_depth} {
        error "the cone in front of [get_full_name $pin] is deeper than $::max_depth cells"
    }
    set driver [driver_pin $pin]
    set inst [$driver instance]
    if {[matches_any $::register_masters [get_property $inst ref_name]]} {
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
            set master [get_property $inst ref_name]
            if {[matches_any $::register_masters $master]} {
                lappend found [get_full_name $inst]
            } elseif {[matches_any $::clock_gate_masters $master] || [is_buffer $inst]} {
                lappend found {*}[gated_registers $inst [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc pin_class {pin} {
    set port [get_property $pin lib_pin_name]
    regsub {\[.*$} $port {} port
    if {[dict exists $::pin_classes $port]} {
        return [dict get $::pin_classes $port]
    }
    return ""
}

# Folds one path end into the figures of its group: earliest, latest, worst slack
proc fold {table key arrival slack margin} {
    upvar $table figures
    if {![dict exists $figures $key]} {
        dict set figures $key [list $arrival $arrival $slack $margin 1]
        return
    }
    lassign [dict get $figures $key] early late worst largest count
    dict set figures $key [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] \
        [expr {min($worst, $slack)}] [expr {max($largest, $margin)}] [expr {$count + 1}]]
}

proc worst {current value} {
    return [expr {$current eq "" ? $value : min($current, $value)}]
}

proc figure {value} {
    return [expr {$value eq "" ? "none" : [ns $value]}]
}

# Arrival at each end less the arrival at the path's start: the clock edge at
# the clk_core port for a group flop, the package pin for rst_n
proc path_ends {from from_port delay args} {
    set found {}
    foreach end [find_timing_paths -from $from -path_delay $delay -group_path_count $::all_paths \
                     -endpoint_path_count 1 {*}$args] {
        set path [$end path]
        set start [sta::Path_start_path $path]
        set offset [expr {$from_port ? [sta::Path_arrival $start] : 0.0}]
        set slack [expr {[$end is_unconstrained] ? 0.0 : [$end slack]}]
        set margin [expr {[$end is_unconstrained] ? 0.0 : [$end margin]}]
        set capture [expr {[$end is_unconstrained] ? "" : [sta::get_full_name [$end target_clk]]}]
        lappend found [list [$end pin] [expr {[$end data_arrival_time] - $offset}] $slack $margin $capture]
    }
    return $found
}

# A reset event is one register of the register file or a clock monitor (a CONTROL
# soft-reset bit, a lost clock) and the group flops that it raises on one edge. Its
# asserting value is the one that holds the D pin of every such flop at 1.
proc reset_events {groups} {
    set sources [dict create]
    foreach group $groups {
        set data [get_pins -of_objects $group -filter "lib_pin_name == D"]
        foreach source [lsort -unique [source_registers $data 0]] {
            dict lappend sources $source $group
        }
    }
    set events {}
    foreach pin [dict keys $sources] {
        set source $pin
        set raised ""
        foreach value {1 0} {
            set_case_analysis $value $pin
            # Constants reach the pins only in a timing update
            sta::find_timing 0
            set flops {}
            foreach group [dict get $sources $source] {
                set data [get_pins -of_objects $group -filter "lib_pin_name == D"]
                if {[sta::pin_sim_logic_value $data] eq "1"} {
                    lappend flops $group
                }
            }
            unset_case_analysis $pin
            if {[llength $flops] == [llength [dict get $sources $source]]} {
                set raised $value
                break
            }
        }
        if {$raised eq ""} {
            error "no value of [get_full_name $pin] raises every group flop that it feeds"
        }
        lappend events [list $source $raised [dict get $sources $source]]
    }
    return $events
}

proc measure {} {
    global corner database sdc spef reset_port group_pattern macro_pattern macro_count all_paths
    read_corner_liberty $corner
    set parasitics [load_timing $database $sdc $spef]
    # The asserting edge runs through the flops' clear arcs, which the timer leaves
    # out by default; the sign-off's own runs leave them out too.
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_preset_clr_arcs_enabled 1
    measure_line reset_assert_parasitics $corner $parasitics
    # The timer gives the period in ns and path times in seconds
    set period_seconds [expr {[get_property [get_clocks clk_core] period] * 1e-9}]
    measure_line reset_assert_clk_core_period_ns $corner [ns $period_seconds]

    # Macros and the pin registers behind their functional inputs
    set macros [get_cells -hierarchical -filter "ref_name =~ $macro_pattern"]
    if {[llength $macros] != $macro_count} {
        error "found [llength $macros] SRAM macros, the design has $macro_count"
    }
    set wrapper_of [dict create]
    set class_of [dict create]
    set register_class [dict create]
    set macro_pins {}
    set reset_pins {}
    foreach macro $macros {
        set wrapper [regsub {\.u_macro$} [get_full_name $macro] {}]
        set driven 0
        set tied 0
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            set class [pin_class $pin]
            if {$class eq ""} {
                continue
            }
            lassign [pin_source $pin] kind source
            if {$kind eq "tie"} {
                incr tied
                continue
            }
            incr driven
            dict set wrapper_of [get_full_name $pin] $wrapper
            dict set class_of [get_full_name $pin] $class
            dict set register_class [get_full_name $source] $class
            lappend macro_pins $pin
            set reset [get_pins -of_objects $source -filter "lib_pin_name == RESET_B"]
            if {$reset eq ""} {
                error "pin register [get_full_name $source] has no RESET_B"
            }
            dict set wrapper_of [get_full_name $reset] $wrapper
            dict set wrapper_of [get_full_name $source] $wrapper
            lappend reset_pins $reset
        }
        measure_line reset_assert_wrapper $corner $wrapper macro_pins_from_registers $driven tied $tied
    }

    # Launch points: the group flops' clock pins and the rst_n port
    set groups [get_cells $group_pattern]
    if {![llength $groups]} {
        error "no reset group flop matches $group_pattern"
    }
    set launchers [list [get_ports $reset_port]]
    foreach group $groups {
        lappend launchers [get_pins -of_objects $group -filter "lib_pin_name == CLK"]
    }

    # Ends that a running register or clock gate samples: D pins, and the clock
    # gates' enables with the registers that each gate clocks
    set register_cells [all_registers -edge_triggered -cells]
    set all_reset_pins [get_pins -of_objects $register_cells -filter "lib_pin_name == RESET_B"]
    set sampled_pins [get_pins -of_objects $register_cells -filter "lib_pin_name == D"]
    set gate_loads [dict create]
    foreach gate [get_cells -hierarchical -filter "ref_name =~ $::clock_gate_masters"] {
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        dict set gate_loads [get_full_name $gate] [lsort -unique [gated_registers $gate 0]]
        lappend sampled_pins $enable
    }
    measure_line reset_assert_sampled_ends $corner registers [llength $register_cells] \
        clock_gates [dict size $gate_loads]

    # Each launch at the wrappers whose pin registers it resets
    set cleared_by [dict create]
    set wrapper_check [dict create]
    foreach launcher $launchers {
        set name [get_full_name $launcher]
        set clocked [expr {$name ne $reset_port}]

        if {$clocked} {
            set cleared [dict create]
            foreach end [path_ends $launcher 0 max -unconstrained -fall_to $all_reset_pins] {
                dict set cleared [get_full_name [[lindex $end 0] instance]] 1
            }
            dict set cleared_by [get_full_name [$launcher instance]] $cleared
            measure_line reset_assert_clears $corner $name registers [dict size $cleared]
        }

        # Asserting (falling) edge at the pin registers' reset pins; no check applies
        # to it, since recovery and removal are checks of the rising edge
        set reset_figures [dict create]
        foreach delay {min max} {
            foreach end [path_ends $launcher [expr {!$clocked}] $delay -unconstrained -fall_to $reset_pins] {
                lassign $end pin arrival
                fold reset_figures [list [dict get $wrapper_of [get_full_name $pin]] $delay] $arrival 0.0 0.0
            }
        }
        if {![dict size $reset_figures]} {
            measure_line reset_assert_reach $corner $name wrappers 0
            continue
        }
        if {$clocked} {
            measure_line reset_assert_launch_clock_ns $corner $name \
                earliest [ns [expr {[get_property $launcher arrival_min_rise] * 1e-9}]] \
                latest [ns [expr {[get_property $launcher arrival_max_rise] * 1e-9}]]
        }

        # The same edge at the macro inputs, through the pin registers' clear arcs,
        # against the macro's setup (next edge) and hold (the edge it follows)
        set pin_figures [dict create]
        foreach delay {min max} {
            foreach end [path_ends $launcher [expr {!$clocked}] $delay -to $macro_pins] {
                lassign $end pin arrival slack margin
                set full [get_full_name $pin]
                set wrapper [dict get $wrapper_of $full]
                fold pin_figures [list $wrapper [dict get $class_of $full] $delay] $arrival $slack $margin
                fold pin_figures [list $wrapper [get_property $pin lib_pin_name] $delay] $arrival $slack $margin
            }
        }

        set enable_setup ""
        set enable_hold ""
        set other_setup ""
        set other_hold ""
        foreach wrapper [lsort -unique [lmap key [dict keys $reset_figures] {lindex $key 0}]] {
            lassign [dict get $reset_figures [list $wrapper min]] early - - - count
            lassign [dict get $reset_figures [list $wrapper max]] - late
            measure_line reset_assert_reset_pins_ns $corner $name $wrapper pins $count \
                earliest [ns $early] latest [ns $late]
            set window_early ""
            set window_late ""
            set other_early ""
            set setup_margin 0.0
            set hold_margin 0.0
            foreach class {enable address data mask} {
                if {![dict exists $pin_figures [list $wrapper $class min]]} {
                    continue
                }
                lassign [dict get $pin_figures [list $wrapper $class min]] early - hold_slack hold_time count
                lassign [dict get $pin_figures [list $wrapper $class max]] - late setup_slack setup_time
                # Slacks against rst_n's input delays would mean nothing
                set slacks [expr {$clocked ? [list setup_slack [ns $setup_slack] hold_slack [ns $hold_slack]] : {}}]
                measure_line reset_assert_macro_pins_ns $corner $name $wrapper $class pins $count \
                    earliest [ns $early] latest [ns $late] {*}$slacks
                set window_early [expr {$window_early eq "" ? $early : min($window_early, $early)}]
                set window_late [expr {$window_late eq "" ? $late : max($window_late, $late)}]
                set setup_margin [expr {max($setup_margin, $setup_time)}]
                set hold_margin [expr {max($hold_margin, $hold_time)}]
                if {$class eq "enable"} {
                    set enable_setup [worst $enable_setup $setup_slack]
                    set enable_hold [worst $enable_hold $hold_slack]
                } else {
                    set other_early [expr {$other_early eq "" ? $early : min($other_early, $early)}]
                    set other_setup [worst $other_setup $setup_slack]
                    set other_hold [worst $other_hold $hold_slack]
                }
            }
            if {$window_early eq ""} {
                error "$name reaches the reset pins of $wrapper but none of its macro inputs"
            }
            # Clock edges at the macro that can see its inputs part changed: from the
            # first change less the hold time to the last change plus the setup time.
            # A write goes ahead only while A_MEN and A_WEN are both still high, so an
            # edge is harmful when it finds both set and an address or data bit
            # already changed or changing: it writes a part-cleared word, or to an
            # address with bits cleared.
            set spread [expr {$window_late - $window_early}]
            set window [expr {$spread + $setup_margin + $hold_margin}]
            set write_window 0.0
            if {$other_early ne "" && [dict exists $pin_figures [list $wrapper A_MEN max]]
                && [dict exists $pin_figures [list $wrapper A_WEN max]]} {
                set enable_late [expr {min([lindex [dict get $pin_figures [list $wrapper A_MEN max]] 1], \
                                           [lindex [dict get $pin_figures [list $wrapper A_WEN max]] 1])}]
                set write_window [expr {max(0.0, $enable_late + $setup_margin - $other_early + $hold_margin)}]
            }
            measure_line reset_assert_macro_window_ns $corner $name $wrapper spread [ns $spread] \
                setup [ns $setup_margin] hold [ns $hold_margin] window [ns $window] write_window [ns $write_window] \
                write_window_pct_of_period [format %.1f [expr {100.0 * $write_window / $period_seconds}]]
        }
        if {$clocked} {
            dict set wrapper_check [get_full_name [$launcher instance]] \
                [list $enable_setup $enable_hold $other_setup $other_hold]
        } else {
            measure_line reset_assert_asynchronous $corner $name figures_only
        }
    }

    # Each reset event against the wrappers it resets and the registers it leaves
    # running. Its source stays at the asserting value from the edge before the
    # group flops rise until after the edge that follows, so it is held there as a
    # case, which removes paths that the source itself blocks.
    set failed 0
    set events [reset_events $groups]
    foreach event $events {
        lassign $event source_pin value flops
        set event_name [regsub {\$[^/]*/Q$} [get_full_name $source_pin] {}]
        set flop_names [lmap flop $flops {regsub {\$.*$} [get_full_name $flop] {}}]
        measure_line reset_assert_event $corner $event_name asserted_at $value group_flops {*}$flop_names

        # Registers that no group flop of this event clears
        set cleared [dict create]
        foreach flop $flops {
            set cleared [dict merge $cleared [dict get $cleared_by [get_full_name $flop]]]
        }

        # Wrappers that the event resets: enables inside one period, and the other
        # pins after that hold and before the edge after next (the macro checks its
        # address, data and mask only while A_MEN is high)
        set enable_setup ""
        set enable_hold ""
        set other_setup ""
        set other_hold ""
        foreach flop $flops {
            if {![dict exists $wrapper_check [get_full_name $flop]]} {
                continue
            }
            lassign [dict get $wrapper_check [get_full_name $flop]] setup hold late_setup late_hold
            set enable_setup [worst $enable_setup $setup]
            set enable_hold [worst $enable_hold $hold]
            if {$late_setup ne ""} {
                set other_setup [worst $other_setup $late_setup]
                set other_hold [worst $other_hold $late_hold]
            }
        }

        set_case_analysis $value $source_pin
        set reached [dict create]
        foreach flop $flops {
            set launcher [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
            foreach delay {min max} {
                foreach end [path_ends $launcher 0 $delay -to $sampled_pins] {
                    lassign $end pin arrival slack margin capture
                    fold reached [list $pin $delay] $arrival $slack $margin
                    dict set reached [list $pin capture] $capture
                }
            }
        }
        unset_case_analysis $source_pin

        set running 0
        set running_pin_registers 0
        set pin_setup_worst ""
        set pin_hold_worst ""
        set other_clock 0
        set late 0
        set setup_worst ""
        set hold_worst ""
        set late_units [dict create]
        set unit_figures [dict create]
        set wrapper_inputs [dict create]
        foreach key [dict keys $reached] {
            lassign $key pin kind
            if {$kind ne "max"} {
                continue
            }
            set cell [get_full_name [$pin instance]]
            if {[dict exists $gate_loads $cell]} {
                set live [lsearch -all -inline -not -exact [lmap register [dict get $gate_loads $cell] {
                    expr {[dict exists $cleared $register] ? "" : $register}}] {}]
                if {![llength $live]} {
                    continue
                }
            } elseif {[dict exists $cleared $cell]} {
                continue
            }
            # A register of another clock sees the edge at no fixed phase
            if {[dict get $reached [list $pin capture]] ne "clk_core"} {
                incr other_clock
                continue
            }
            incr running
            set setup [lindex [dict get $reached $key] 2]
            set hold [expr {[dict exists $reached [list $pin min]] ? [lindex [dict get $reached [list $pin min]] 2] : ""}]
            # A running pin register behind a macro's address, data or mask pins is
            # judged as those pins are when a reset clears their register: the macro
            # takes them only while A_MEN is high, which the event clears, so they may
            # change until the edge after next (a setup slack plus one period)
            set pin_register [expr {[dict exists $register_class $cell]
                                    && [dict get $register_class $cell] ne "enable"}]
            if {$pin_register} {
                incr running_pin_registers
                set pin_setup_worst [worst $pin_setup_worst $setup]
                if {$hold ne ""} {
                    set pin_hold_worst [worst $pin_hold_worst $hold]
                }
                set outside [expr {$setup + $period_seconds < 0.0 || ($hold ne "" && $hold < 0.0)}]
            } else {
                set setup_worst [worst $setup_worst $setup]
                if {$hold ne ""} {
                    set hold_worst [worst $hold_worst $hold]
                }
                set outside [expr {$setup < 0.0 || ($hold ne "" && $hold < 0.0)}]
            }
            set unit [expr {[regexp {^(u_core\.[^.]+)} $cell - unit] ? $unit : "top"}]
            if {$outside} {
                incr late
                dict incr late_units $unit
            }
            lassign [expr {[dict exists $unit_figures $unit] ? [dict get $unit_figures $unit] : {0 0 "" ""}}] \
                count count_outside unit_worst unit_end
            if {$unit_worst eq "" || $setup < $unit_worst} {
                set unit_worst $setup
                set unit_end [get_full_name $pin]
            }
            dict set unit_figures $unit [list [expr {$count + 1}] [expr {$count_outside + $outside}] $unit_worst $unit_end]
            if {[dict exists $wrapper_of $cell]} {
                set wrapper [dict get $wrapper_of $cell]
                lassign [dict get $reached $key] - arrival_late
                fold wrapper_inputs [list $wrapper max] $arrival_late $setup 0.0
                if {$hold ne ""} {
                    fold wrapper_inputs [list $wrapper min] [lindex [dict get $reached [list $pin min]] 0] $hold 0.0
                }
            }
        }
        foreach wrapper [lsort -unique [lmap key [dict keys $wrapper_inputs] {lindex $key 0}]] {
            lassign [dict get $wrapper_inputs [list $wrapper max]] - latest setup - count
            set earliest none
            set hold none
            if {[dict exists $wrapper_inputs [list $wrapper min]]} {
                lassign [dict get $wrapper_inputs [list $wrapper min]] early - hold_slack
                set earliest [ns $early]
                set hold [ns $hold_slack]
            }
            measure_line reset_assert_running_wrapper_inputs_ns $corner $event_name $wrapper pins $count \
                earliest $earliest latest [ns $latest] setup_slack [ns $setup] hold_slack $hold
        }
        foreach unit [lsort [dict keys $unit_figures]] {
            lassign [dict get $unit_figures $unit] count count_outside unit_worst unit_end
            measure_line reset_assert_running_unit $corner $event_name $unit registers $count \
                outside_one_period $count_outside setup_slack [ns $unit_worst] at $unit_end
        }
        measure_line reset_assert_running_registers $corner $event_name cleared [dict size $cleared] \
            running_reached $running other_clock $other_clock setup_slack [figure $setup_worst] \
            hold_slack [figure $hold_worst] outside_one_period $late units [lsort [dict keys $late_units]]
        measure_line reset_assert_running_pin_registers $corner $event_name registers $running_pin_registers \
            setup_slack [figure $pin_setup_worst] hold_slack [figure $pin_hold_worst] \
            limit_setup_slack [ns [expr {-$period_seconds}]]

        set pass [expr {($setup_worst eq "" || $setup_worst >= 0.0) && ($hold_worst eq "" || $hold_worst >= 0.0)}]
        if {$pin_setup_worst ne ""} {
            set pass [expr {$pass && $pin_setup_worst + $period_seconds >= 0.0
                            && ($pin_hold_worst eq "" || $pin_hold_worst >= 0.0)}]
        }
        if {$enable_setup ne ""} {
            set pass [expr {$pass && $enable_setup >= 0.0 && $enable_hold >= 0.0}]
        }
        if {$other_setup ne ""} {
            set pass [expr {$pass && $other_hold >= 0.0 && $other_setup + $period_seconds >= 0.0}]
        }
        set verdict [expr {$pass ? "PASS" : "FAIL"}]
        measure_line reset_assert_one_period $corner $event_name enable_setup_slack [figure $enable_setup] \
            enable_hold_slack [figure $enable_hold] other_setup_slack [figure $other_setup] \
            other_hold_slack [figure $other_hold] running_setup_slack [figure $setup_worst] \
            running_hold_slack [figure $hold_worst] limit 0 $verdict
        if {!$pass} {
            set failed 1
        }
    }
    return $failed
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line reset_assert $corner ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
