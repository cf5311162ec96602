# Repair on the extracted wires of the routed design, then routes again

source $::env(FLOW_DIR)/load.tcl

read_db $out/detail_route.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

hold_port_nets

# Forwarded-clock pins left out of hold repair
# With two corners in one session a generated clock's latency mixes them (slow clock
# against fast data), so the flow reads hold misses at these pins that the sign-off,
# one corner at a time, does not; the clock tree stage sets their delay.
set_false_path -hold -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]

# Extracted parasitics
# The kit's extraction rules at nominal, for both corners; the margins below cover
# the slow corner's maximum RC.
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::out/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::out/$name.spef
    }
}
extract eco_before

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

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# Slew, capacitance and fanout first, then setup with a margin for the slow corner's
# maximum RC, then hold.
set setup_margin 0.15
set hold_margin 0.05
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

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

set route_options [list -output_drc $out/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
if {[check_antennas -report_file $out/eco_antennas.rpt]} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_options
    check_antennas -report_file $out/eco_antennas.rpt
}
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# Timing on the new wires
extract eco_after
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

write_stage eco
