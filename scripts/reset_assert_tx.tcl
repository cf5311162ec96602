# Reset clears launched on clk_core that reach running clk_tx registers (design review, case R16)
#
# A clear launched by a clk_core register arrives at clk_tx registers at no fixed
# phase of clk_tx. Where it reaches a D pin, a clock gate's enable or a reset pin of
# a clk_tx register that the same reset event does not itself reset, the next clk_tx
# edge can take it half way. Such a path may end only at the first stage of a listed
# synchroniser. The second part times the clears that clk_tx registers launch against
# the clk_tx registers they leave running, as ordinary paths of one clock.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] reset_trace.tcl]

set corner $::env(MEASURE_CORNER)
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "build/flow/final.odb"}]
set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/beaumaris_func.sdc"}]
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]

set reset_port rst_n
set transmit_clock clk_tx
# tfi_clkrst's reset group flops
set group_pattern {u_core.u_clkrst.hold_*}
# Listed crossings into clk_tx: each synchroniser with the registers that may feed its
# first stage, as the sign-off configuration lists them. The last is ECO 1's, from the
# core and transmit soft resets (design plan, section Changes after release 1.7).
set listed_crossings {
    u_core.u_slot_timer.u_ack_sync {u_core.u_slot_timer.core_ack}
    u_core.u_slot_timer.u_load_sync {u_core.u_regs.load_toggle}
    u_core.g_link_tx*.u_link_tx.u_fifo.u_wr_gray_sync {u_core.g_link_tx*.u_link_tx.u_fifo.wr_gray*}
    u_core.u_host_tx.u_byte_fifo.u_wr_gray_sync {u_core.u_host_tx.u_byte_fifo.wr_gray* u_core.u_host_tx.u_byte_fifo.wr_bin?4?}
    u_core.u_clkrst.u_isolate_tx_sync {u_core.u_regs.soft_reset?0?}
}
# A clocked clear is raised by an event through at most a two-stage synchroniser and
# the flop that takes its output; one stage more is searched
set max_register_stages 4
# Race ends named one by one at each corner; the count covers the rest
set listed_ends [expr {[info exists ::env(MEASURE_LISTED_ENDS)] ? $::env(MEASURE_LISTED_ENDS) : 10}]

# A reset event is one register of the register file or a clock monitor (a CONTROL
# soft-reset bit, a lost clock) and the group flops that it raises on one edge. Its
# asserting value is the one that holds the D pin of every such flop at 1.
proc reset_events {groups} {
    set sources [dict create]
    foreach group $groups {
        foreach source [lsort -unique [source_registers [register_pin $group D] 0]] {
            dict lappend sources $source $group
        }
    }
    set events {}
    foreach source [dict keys $sources] {
        set raised ""
        foreach value {1 0} {
            set_case_analysis $value $source
            # Constants reach the pins only in a timing update
            sta::find_timing 0
            set flops {}
            foreach group [dict get $sources $source] {
                if {[sta::pin_sim_logic_value [register_pin $group D]] eq "1"} {
                    lappend flops $group
                }
            }
            unset_case_analysis $source
            if {[llength $flops] == [llength [dict get $sources $source]]} {
                set raised $value
                break
            }
        }
        if {$raised eq ""} {
            error "no value of [get_full_name $source] raises every group flop that it feeds"
        }
        lappend events [list $source $raised [dict get $sources $source]]
    }
    return $events
}

# Event sources (register output pins) behind a register's D pin, through logic and
# up to max_register_stages registers
proc sources_behind {register event_sources stage} {
    if {$stage > $::max_register_stages} {
        return {}
    }
    set data [register_pin $register D]
    if {$data eq ""} {
        return {}
    }
    set found {}
    foreach output [lsort -unique [source_registers $data 0]] {
        if {[dict exists $event_sources [get_full_name $output]]} {
            lappend found [get_full_name $output]
        } else {
            lappend found {*}[sources_behind [$output instance] $event_sources [expr {$stage + 1}]]
        }
    }
    return [lsort -unique $found]
}

# The output of a register that drives reset pins through logic (up to the next
# registers), with those pins
proc driven_reset_pins {register} {
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
        set found {}
        set seen [dict create]
        set stack [list $output]
        while {[llength $stack]} {
            set pin [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] ne "input"} {
                    continue
                }
                set inst [$load instance]
                if {[is_register $inst]} {
                    if {[get_property $load lib_pin_name] eq $::reset_pin_name} {
                        lappend found $load
                    }
                    continue
                }
                set name [get_full_name $inst]
                if {![dict exists $seen $name]} {
                    dict set seen $name 1
                    lappend stack {*}[get_pins -of_objects $inst -filter "direction == output"]
                }
            }
        }
        if {[llength $found]} {
            return [list $output $found]
        }
    }
    error "[get_full_name $register] drives no reset pin"
}

# The value of a clocked clear source's output that asserts the resets it drives:
# the one that holds each of those reset pins at 0
proc asserting_value {output pins} {
    foreach value {1 0} {
        set_case_analysis $value $output
        sta::find_timing 0
        set asserted 1
        foreach pin $pins {
            if {[sta::pin_sim_logic_value $pin] ne "0"} {
                set asserted 0
            }
        }
        unset_case_analysis $output
        if {$asserted} {
            return $value
        }
    }
    error "no value of [get_full_name $output] asserts the resets it drives"
}

# A register in front of a clocked clear source's D pin that holds the source at its
# asserting value, with that register's value. The source took it on the edge before
# and it stays while the reset lasts, as an event source stays behind its group flops.
proc holding_register {register value} {
    set data [register_pin $register D]
    if {$data eq ""} {
        return {}
    }
    foreach output [lsort -unique [source_registers $data 0]] {
        foreach candidate {1 0} {
            set_case_analysis $candidate $output
            sta::find_timing 0
            set forced [expr {[sta::pin_sim_logic_value $data] eq $value}]
            unset_case_analysis $output
            if {$forced} {
                return [list $output $candidate]
            }
        }
    }
    return {}
}

# The first stage of a listed crossing: a register of a listed synchroniser whose D
# pin is fed from outside it, by the registers that the list names and no others
proc listed_crossing {register} {
    set name [get_full_name $register]
    foreach {synchroniser feeders} $::listed_crossings {
        if {![string match $synchroniser.* $name]} {
            continue
        }
        set data [register_pin $register D]
        if {$data eq ""} {
            return 0
        }
        foreach output [source_registers $data 0] {
            set feeder [cell_label [get_full_name [$output instance]]]
            if {![matches_any $feeders $feeder]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# A name without the suffix that synthesis gives a register's cell, pin kept
proc cell_label {name} {
    return [regsub {\$[^/]*} $name {}]
}

proc names_or_none {names} {
    if {![llength $names]} {
        return none
    }
    return [lsort $names]
}

proc live_registers {names cleared} {
    set live {}
    foreach name $names {
        if {![dict exists $cleared $name]} {
            lappend live $name
        }
    }
    return $live
}

proc unit_of {name} {
    return [expr {[regexp {^(u_core\.[^.]+)} $name - unit] ? $unit : "top"}]
}

proc measure {} {
    global corner database sdc spef reset_port transmit_clock group_pattern listed_ends
    read_corner_liberty $corner
    set parasitics [load_timing $database $sdc $spef]
    time_clear_arcs
    load_registers
    measure_line reset_tx_parasitics $corner $parasitics

    # clk_tx registers, and the pins at which they sample: D, the enables of the
    # clock gates that clock them, and their reset pins
    set transmit [dict create]
    foreach register [all_registers -cells] {
        if {[lsearch -exact [register_clocks $register] $transmit_clock] >= 0} {
            dict set transmit [get_full_name $register] $register
        }
    }
    if {![dict size $transmit]} {
        error "no register is clocked by $transmit_clock"
    }
    set end_registers [dict create]
    set ends {}
    set reset_pins {}
    set with_reset 0
    foreach name [dict keys $transmit] {
        set register [dict get $transmit $name]
        set data [register_pin $register D]
        if {$data ne ""} {
            dict set end_registers [get_full_name $data] [list $name]
            lappend ends $data
        }
        set reset [register_pin $register $::reset_pin_name]
        if {$reset ne ""} {
            dict set end_registers [get_full_name $reset] [list $name]
            lappend ends $reset
            lappend reset_pins $reset
            if {[reset_state $register] eq "reset"} {
                incr with_reset
            }
        }
    }
    set gates 0
    foreach gate [get_cells -hierarchical -filter "ref_name =~ $::clock_gate_masters"] {
        set loads {}
        foreach load [lsort -unique [gated_registers $gate 0]] {
            if {[dict exists $transmit $load]} {
                lappend loads $load
            }
        }
        if {[llength $loads]} {
            set enable [register_pin $gate GATE]
            dict set end_registers [get_full_name $enable] $loads
            lappend ends $enable
            incr gates
        }
    }
    measure_line reset_tx_registers $corner $transmit_clock registers [dict size $transmit] with_reset $with_reset \
        clock_gates $gates ends [llength $ends]

    # rst_n clears every clk_tx register that has a reset; if the trace did not see
    # that, it could not see a soft reset's clear either
    set rst_n_cleared [dict create]
    foreach end [path_ends [get_ports $reset_port] 1 max -unconstrained -fall_to $reset_pins] {
        dict set rst_n_cleared [get_full_name [[lindex $end 0] instance]] 1
    }
    measure_line reset_tx_rst_n_clears $corner registers [dict size $rst_n_cleared] of $with_reset
    if {[dict size $rst_n_cleared] != $with_reset} {
        error "$reset_port clears [dict size $rst_n_cleared] of the $with_reset clk_tx registers with a reset"
    }

    # Registers behind the clk_tx reset pins that can launch a clear on a clock edge.
    # Reset synchroniser stages and release flops only release on an edge.
    lassign [reset_sources $reset_pins] source_registers source_ports
    set crossing_sources {}
    set transmit_sources {}
    set release_only 0
    foreach register $source_registers {
        if {[constant_fed $register 0]} {
            incr release_only
        } elseif {[lsearch -exact [register_clocks $register] $transmit_clock] >= 0} {
            lappend transmit_sources $register
        } else {
            lappend crossing_sources $register
        }
    }
    measure_line reset_tx_sources $corner ports {*}[names_or_none $source_ports] release_only $release_only \
        other_clocks {*}[names_or_none [lmap register $crossing_sources {cell_label [get_full_name $register]}]] \
        $transmit_clock {*}[names_or_none [lmap register $transmit_sources {cell_label [get_full_name $register]}]]

    # What each launching register clears among the clk_tx registers
    set cleared_by [dict create]
    set groups [get_cells $group_pattern]
    if {![llength $groups]} {
        error "no reset group flop matches $group_pattern"
    }
    foreach register [concat $groups $crossing_sources $transmit_sources] {
        set name [get_full_name $register]
        if {[dict exists $cleared_by $name]} {
            continue
        }
        set cleared [dict create]
        foreach end [path_ends [clock_pin $register] 0 max -unconstrained -fall_to $reset_pins] {
            dict set cleared [get_full_name [[lindex $end 0] instance]] 1
        }
        dict set cleared_by $name $cleared
    }

    # Events: each source with its group flops, and each other clk_core register
    # behind a clk_tx reset pin on its own
    set events [reset_events $groups]
    set event_sources [dict create]
    foreach event $events {
        dict set event_sources [get_full_name [lindex $event 0]] 1
    }

    # The crossing bounds into clk_tx leave the launching clock's latency out of the
    # arrival, so the latest arrival would count from the launching clock pin and the
    # earliest from the clock port. Without them both count from the clock edge at its
    # port. Only arrivals are read from these paths.
    set launch_clocks {}
    foreach register [concat $groups $crossing_sources] {
        lappend launch_clocks {*}[register_clocks $register]
    }
    foreach event $events {
        set source_pin [lindex $event 0]
        if {$source_pin ne ""} {
            lappend launch_clocks {*}[register_clocks [$source_pin instance]]
        }
    }
    foreach clock [lsort -unique $launch_clocks] {
        if {$clock ne $transmit_clock} {
            set_false_path -from [get_clocks $clock] -to [get_clocks $transmit_clock]
        }
    }
    set grouped [lmap group $groups {get_full_name $group}]
    foreach register $crossing_sources {
        if {[lsearch -exact $grouped [get_full_name $register]] < 0} {
            lappend events [list "" "" [list $register]]
        }
    }

    # clk_tx clears that an event raises through a synchroniser
    set raised_by [dict create]
    foreach register $transmit_sources {
        foreach source [sources_behind $register $event_sources 1] {
            dict lappend raised_by $source [get_full_name $register]
        }
    }

    # What each launching register reaches with no case held. A case only removes
    # paths, so an event whose registers reach no running end here reaches none with
    # its source held either, and needs no timing of its own.
    set free_reach [dict create]
    foreach event $events {
        lassign $event source_pin - flops
        set launchers $flops
        if {$source_pin ne ""} {
            lappend launchers [$source_pin instance]
        }
        foreach register $launchers {
            set name [get_full_name $register]
            if {[dict exists $free_reach $name]} {
                continue
            }
            set reach [dict create]
            foreach delay {min max} {
                foreach end [path_ends [clock_pin $register] 0 $delay -unconstrained -to $ends] {
                    lassign $end pin arrival
                    dict set reach [list [get_full_name $pin] $delay] $arrival
                }
            }
            dict set free_reach $name $reach
        }
    }

    set races {}
    set allowed 0
    foreach event $events {
        lassign $event source_pin value flops
        if {$source_pin ne ""} {
            set event_name [regsub {\$[^/]*/Q$} [get_full_name $source_pin] {}]
            set source_name [get_full_name $source_pin]
        } else {
            set event_name [cell_label [get_full_name [lindex $flops 0]]]
            set source_name ""
        }
        set cleared [dict create]
        foreach flop $flops {
            set cleared [dict merge $cleared [dict get $cleared_by [get_full_name $flop]]]
        }
        set raised {}
        if {[dict exists $raised_by $source_name]} {
            set raised [dict get $raised_by $source_name]
        }
        foreach register $raised {
            set cleared [dict merge $cleared [dict get $cleared_by $register]]
        }
        measure_line reset_tx_event $corner $event_name asserted_at [expr {$value eq "" ? "none" : $value}] \
            group_flops {*}[lmap flop $flops {cell_label [get_full_name $flop]}] \
            raised_clk_tx_clears [llength $raised] clk_tx_cleared [dict size $cleared]

        # The group flops with the source held at its asserting value, as it stays
        # from the edge before them to after the next; the source itself without
        set reached [dict create]
        set live_free 0
        foreach flop $flops {
            foreach key [dict keys [dict get $free_reach [get_full_name $flop]] [list * max]] {
                if {[llength [live_registers [dict get $end_registers [lindex $key 0]] $cleared]]} {
                    set live_free 1
                }
            }
        }
        if {$live_free} {
            if {$source_pin ne ""} {
                set_case_analysis $value $source_pin
            }
            foreach flop $flops {
                foreach delay {min max} {
                    foreach end [path_ends [clock_pin $flop] 0 $delay -unconstrained -to $ends] {
                        lassign $end pin arrival
                        dict set reached [list [get_full_name $pin] [cell_label [get_full_name $flop]] $delay] $arrival
                    }
                }
            }
            if {$source_pin ne ""} {
                unset_case_analysis $source_pin
            }
        }
        if {$source_pin ne ""} {
            dict for {key arrival} [dict get $free_reach [get_full_name [$source_pin instance]]] {
                lassign $key pin delay
                dict set reached [list $pin $event_name $delay] $arrival
            }
        }

        set running 0
        set event_allowed 0
        set units [dict create]
        foreach key [dict keys $reached [list * * max]] {
            lassign $key pin launcher
            set live [live_registers [dict get $end_registers $pin] $cleared]
            if {![llength $live]} {
                continue
            }
            if {[string match */D $pin] && [listed_crossing [dict get $transmit [lindex $live 0]]]} {
                incr event_allowed
                continue
            }
            incr running
            dict incr units [unit_of [lindex $live 0]]
            set late [dict get $reached $key]
            set min_key [list $pin $launcher min]
            set early [expr {[dict exists $reached $min_key] ? [dict get $reached $min_key] : $late}]
            lappend races [list $early $late $event_name $launcher [cell_label $pin]]
        }
        incr allowed $event_allowed
        set unit_counts {}
        foreach unit [lsort [dict keys $units]] {
            lappend unit_counts $unit [dict get $units $unit]
        }
        if {![llength $unit_counts]} {
            set unit_counts none
        }
        measure_line reset_tx_event_ends $corner $event_name running_reached $running \
            listed_crossing $event_allowed units {*}$unit_counts
    }

    # The first ends that the clears reach, with their arrival from the launching
    # clk_core edge at its port
    set races [lsort -real -index 0 $races]
    foreach race [lrange $races 0 [expr {$listed_ends - 1}]] {
        lassign $race early late event_name launcher pin
        measure_line reset_tx_race $corner $event_name from $launcher to $pin earliest [ns $early] latest [ns $late]
    }
    set failed [expr {[llength $races] > 0}]
    measure_line reset_tx_races $corner ends [llength $races] listed_crossing $allowed limit 0 \
        [expr {$failed ? "FAIL" : "PASS"}]

    # Clears launched on clk_tx edges, against the clk_tx registers they leave running:
    # reached within the period, with setup and hold met. The register in front of the
    # launching flop is held at the value that raised it, which removes the paths that
    # it blocks (a transmitter that ignores its queue while the isolation is high).
    if {![llength $transmit_sources]} {
        measure_line reset_tx_clocked_clear $corner sources 0
    }
    foreach register $transmit_sources {
        set name [get_full_name $register]
        set cleared [dict get $cleared_by $name]
        lassign [driven_reset_pins $register] output driven
        set value [asserting_value $output $driven]
        lassign [holding_register $register $value] holder held
        set held_by none
        set figures {}
        foreach state {free held} {
            if {$state eq "held"} {
                if {$holder eq ""} {
                    break
                }
                set_case_analysis $held $holder
                set held_by [regsub {\$[^/]*/[^/]*$} [get_full_name $holder] {}]=$held
            }
            set slacks [dict create]
            foreach delay {min max} {
                foreach end [path_ends [clock_pin $register] 0 $delay -to $ends] {
                    lassign $end pin - slack
                    set live [live_registers [dict get $end_registers [get_full_name $pin]] $cleared]
                    if {[llength $live] && $slack ne ""} {
                        dict lappend slacks $delay $slack
                    }
                }
            }
            if {$state eq "held"} {
                unset_case_analysis $holder
            }
            set setup ""
            set hold ""
            set outside 0
            foreach delay {max min} {
                if {![dict exists $slacks $delay]} {
                    continue
                }
                foreach slack [dict get $slacks $delay] {
                    if {$delay eq "max"} {
                        set setup [worst $setup $slack]
                    } else {
                        set hold [worst $hold $slack]
                    }
                    if {$slack < 0.0} {
                        incr outside
                    }
                }
            }
            set count 0
            if {[dict exists $slacks max]} {
                set count [llength [dict get $slacks max]]
            }
            dict set figures $state [list $count $setup $hold $outside]
        }
        # The verdict is taken with the holding register's value when there is one
        set verdict_state [expr {[dict exists $figures held] ? "held" : "free"}]
        lassign [dict get $figures free] count setup hold outside
        measure_line reset_tx_clocked_clear_free $corner [cell_label $name] running_reached $count \
            setup_slack [figure $setup] hold_slack [figure $hold] outside_one_period $outside
        lassign [dict get $figures $verdict_state] count setup hold outside
        set pass [expr {$outside == 0}]
        measure_line reset_tx_clocked_clear $corner [cell_label $name] asserted_at $value held_by $held_by \
            clk_tx_cleared [dict size $cleared] running_reached $count setup_slack [figure $setup] \
            hold_slack [figure $hold] outside_one_period $outside limit 0 [expr {$pass ? "PASS" : "FAIL"}]
        if {!$pass} {
            set failed 1
        }
    }
    return $failed
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line reset_tx $corner ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
