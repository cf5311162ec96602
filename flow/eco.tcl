# Repair on the extracted wires of the routed design, then routes again

source $::env(FLOW_DIR)/load.tcl

read_db $out/detail_route.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

hold_port_nets
hold_delay_nets

# Forwarded-clock pins left out of hold repair
# With two corners in one session a generated clock's latency mixes them (slow clock
# against fast data), so the flow reads hold misses at these pins that the sign-off,
# one corner at a time, does not; the clock tree stage sets their delay.
set_false_path -hold -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]
# Their setup is read the same mixed way (-2.3 ns at these pins in the closing run,
# met at sign-off), and the resizer spent its effort there, so setup is left to the
# sign-off as well.
set_false_path -setup -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]

# Cells as routed, so that only new and resized cells move below
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}

# SPI frame reset off the delayed reset trunk
# Hold repair puts delay on the rst_n trunk for the reset synchronisers' removal check
# (rst_n may change at the clock edge, which reaches them 3 ns later). The SPI frame
# registers, released by rst_n without a synchroniser, then missed their crossing
# bound (run S1: -0.64 ns). The gate that makes their reset takes rst_n from the
# pad's own net instead.
proc is_buffer_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set reset_pad_net ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set reset_pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$reset_pad_net eq ""} {
    error "rst_n reaches no input pad"
}
set reset_tree [dict create [$reset_pad_net getName] 1]
set pending [list $reset_pad_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_buffer_cell $inst]} {
            set next [output_of $inst]
            if {$next ne "NULL" && ![dict exists $reset_tree [$next getName]]} {
                dict set reset_tree [$next getName] 1
                lappend pending $next
            }
        }
    }
}
set reset_gates [dict create]
foreach inst [$block getInsts] {
    if {![string match u_core.u_spi.* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
        continue
    }
    set gate [driver_inst [[$inst findITerm RESET_B] getNet]]
    while {$gate ne "" && [is_buffer_cell $gate]} {
        set gate [driver_inst [[$gate findITerm A] getNet]]
    }
    # Combinational gates only: a flop or a pad there is not the SPI's own reset gate
    if {$gate ne "" && [$gate findITerm CLK] eq "NULL" && [[$gate getMaster] isCore]} {
        dict set reset_gates [$gate getName] $gate
    }
}
# Each gate input fed from the trunk through buffers, or through an inverter and
# buffers, gets its own copy of that path's inverter on the pad's net, so that the
# trunk's other loads keep their delay
set rewired 0
dict for {name gate} $reset_gates {
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $reset_pad_net} {
            continue
        }
        set source [driver_inst $net]
        while {$source ne "" && [is_buffer_cell $source]} {
            set source [driver_inst [[$source findITerm A] getNet]]
        }
        set inverted [expr {$source ne "" && [string match sg13g2_inv_* [[$source getMaster] getName]]
            && [dict exists $reset_tree [[[$source findITerm A] getNet] getName]]}]
        if {!$inverted && ![dict exists $reset_tree [$net getName]]} {
            continue
        }
        set feed $reset_pad_net
        incr rewired
        if {$inverted} {
            set copy [odb::dbInst_create $block [$source getMaster] spi_reset_inverter_$rewired]
            $copy setLocation {*}[$gate getLocation]
            $copy setPlacementStatus PLACED
            set feed [odb::dbNet_create $block spi_reset_$rewired]
            [$copy findITerm A] connect $reset_pad_net
            [$copy findITerm Y] connect $feed
        }
        $iterm disconnect
        $iterm connect $feed
    }
}
puts "SPI frame reset gates: [dict size $reset_gates]; gate inputs fed from the rst_n pad's net: $rewired"

extract_corners eco_before

proc timing_summary {label} {
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
            puts [format "%s: %s %s worst slack %.3f ns at %s" $label $corner $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
timing_summary "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical_before.rpt

# Repairs
# Slew, capacitance and fanout first, then setup with a margin for the slow corner's
# maximum RC, then hold. The hold margin covers the new routes after repair and the
# sign-off's minimum RC at the fast corner: run R3 repaired to 0.05 ns, read 0.017 ns
# after the routes and -0.007 ns at sign-off (an SRAM data input), so 0.057 ns went.
# The routes after repair are new, so the margins also cover the change from the
# wires that were repaired to the final ones: after margins of 10 % and 0.15 ns the
# closing run's sign-off read capacitance up to 38 % over its limit.
set setup_margin 0.3
set hold_margin 0.1
set slew_margin 20
set cap_margin 25
# Weak drivers on late paths, sized while every net still has its extracted
# parasitics (see load.tcl); the resizer's own repairs follow
for {set round 0} {$round < 2} {incr round} {
    puts "cells sized up on late paths: [size_up_late_paths $setup_margin 0.25]"
}
# The reset's asserting path to the SRAM enables, which no repair times (see load.tcl)
for {set round 0} {$round < 2} {incr round} {
    size_up_reset_assertion $setup_margin 0.25
}
# test_mode and scan_en are freed while the nets are repaired, as in the repair
# stage: the resizer leaves nets that case analysis holds constant, and on the routed
# wires test_mode's net reached 3.46 ns of slew at sign-off (the closing run).
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
hold_clock_muxes
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
hold_clock_muxes 0

# Legal places for new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_pin_fences
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}
puts "repair: $added cells added"
hold_delay_nets 0

# Routes again from the start
# Routing only the changed nets on top of the old wires left the router hundreds of
# thousands of violations on this design, so every signal wire is taken out and the
# design is routed again, with the global route stage's layer adjustments.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/eco_congestion.rpt -verbose

# Antennas repaired in up to three rounds, each routed again in this session: a
# routed database read back stops the router on the slanted joins at off-grid pins
# (DRT-1010), so no later stage can route. One round left 19 nets in run R2.
set route_options [list -output_drc $out/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas -report_file $out/eco_antennas.rpt]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_options
}
puts "antenna rounds: $round"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# Database written before extraction, which drops the router's patches (a database
# written after it read 19,000 minimum-area faults in run S2)
write_stage eco

# Timing on the new wires
extract_corners eco_after
timing_summary "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical.rpt

set markers 0
set drc [open $out/eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $drc
set report [open $out/eco.rpt w]
puts $report "cells added by repair on the extracted wires: $added"
puts $report "router markers: $markers"
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
        puts $report [format "%s %s: worst slack %.3f ns at %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $report
