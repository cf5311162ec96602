# Global route on Metal2 to Metal5, antenna repair, and the nets that cross each macro row

source $::env(FLOW_DIR)/load.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

hold_port_nets
hold_delay_nets

# Antenna diodes at the SRAMs
# The SRAM abstracts carry no antenna values, so the router's check cannot see a long
# wire into an SRAM input, nor one from an SRAM output into a gate. A diode beside
# each SRAM input and beside each gate input that an SRAM drives protects them. Each
# joins the fence along its macro's pin edge (global placement), or its gate's fence,
# so that legal placement keeps it beside the pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set protected {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set fence [$block findGroup [regsub {\.u_macro$} [$inst getName] {}]_pin_edge]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend protected [list $iterm $fence]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} {
                    lappend protected [list $load [[$load getInst] getGroup]]
                }
            }
        }
    }
}
set count 0
set fenced 0
foreach entry $protected {
    lassign $entry iterm fence
    lassign [$iterm getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode antenna_sram_$count]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    if {$fence ne "NULL"} {
        $fence addInst $cell
        incr fenced
    }
    incr count
}
global_connect
join_pin_fences
detailed_placement
check_placement -verbose
puts "antenna diodes at SRAM pins: $count, $fenced of them in pin-edge fences"

# Layer adjustments
# Crowding Metal2 slows detailed routing most on this kit, so Metal2 keeps the most
# room in global routing, Metal3 less and the upper layers little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/global_route_congestion.rpt -verbose

# Repair on the routed wires' parasitics
# Placement estimates miss detours, so slew, capacitance and fanout are repaired
# again, then setup and hold, each followed by legal placement and incremental routes.
proc reroute_changes {} {
    global_route -start_incremental
    join_pin_fences
    detailed_placement
    global_route -end_incremental -congestion_report_file $::out/global_route_congestion.rpt
}
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
# Forwarded-clock pins left out of hold repair
# With two corners in one session a generated clock's latency mixes them, so the flow
# reads hold misses at these pins that the sign-off, one corner at a time, does not;
# the clock tree stage sets their delay.
set_false_path -hold -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]

# Margins: detailed routes run longer than the global ones, and the slow corner's
# extraction takes maximum RC; run R1 lost up to 1.9 ns of setup from here to sign-off
# through weak drivers on long nets.
set slew_margin 20
set cap_margin 20
set setup_margin 0.2
estimate_parasitics -global_routing
# test_mode and scan_en are freed while the nets are repaired, as in the repair
# stage: the resizer leaves nets that case analysis holds constant, and on the routed
# wires test_mode's net reached 3.46 ns of slew at sign-off (the closing run).
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
reroute_changes
estimate_parasitics -global_routing
hold_clock_muxes
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
hold_clock_muxes 0
reroute_changes
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}
puts "cells added by repair on the global routes: $added"

# Antennas by the technology LEF's rules
hold_delay_nets 0
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $out/global_route_antennas.rpt

# Timing on the global routes
estimate_parasitics -global_routing
set report [open $out/global_route.rpt w]
puts $report "cells added by repair on the global routes: $added"
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
        puts $report [format "%s %s: worst slack %.3f ns at %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Nets crossing each macro row (DR-10)
# A row is the span in y of SRAMs that share it; a net crosses it when its pins lie
# both below and above it.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set key "[$box yMin] [$box yMax]"
        dict lappend rows $key [lindex [split [$inst getName] .] end-1]
    }
}
dict for {span names} $rows {
    lassign $span row_bottom row_top
    set signals 0
    set clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set below 0
        set above 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$y < $row_bottom} {
                set below 1
            } elseif {$y > $row_top} {
                set above 1
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            if {[$box yMax] < $row_bottom} {
                set below 1
            } elseif {[$box yMin] > $row_top} {
                set above 1
            }
        }
        if {$below && $above} {
            if {[$net getSigType] eq "CLOCK"} {
                incr clocks
            } else {
                incr signals
            }
        }
    }
    puts $report [format "row %.1f to %.1f um (%s): %d signal nets and %d clock nets cross it" \
        [expr {$row_bottom / double($dbu)}] [expr {$row_top / double($dbu)}] [join $names {, }] $signals $clocks]
}
close $report

write_stage global_route
