# Repair on the final routes: the violations that the reroute after the extracted
# repair left, with only the changed nets routed again

source $::env(FLOW_DIR)/load.tcl

read_db $out/eco.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

hold_port_nets
hold_delay_nets

# Forwarded-clock pins left out of repair (see the repair on the extracted wires)
set_false_path -hold -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]
set_false_path -setup -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]

proc worst_slack {corner delay} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
    return [get_property $path slack]
}
proc electrical_violations {} {
    set count 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        set report [report_check_types $kind -violators]
        incr count [llength [regexp -all -inline {VIOLATED} $report]]
    }
    return $count
}
proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup %.3f ns, hold %.3f ns" $label $corner [worst_slack $corner max] [worst_slack $corner min]]
    }
}

extract_corners route_repair_before
summary "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_repair_electrical_before.rpt

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}

# Repairs on the extracted final wires
# The margins are small: the wires of unchanged nets stay as they are, and a changed
# net is routed again along a route of about its former length.
global_route -start_incremental
# No buf_1 from here: a buffer sized on a global route drives the net as routed again,
# with its antenna diodes. In the closing run a buf_1 that this repair put on an SPI
# write data net read 404 fF at sign-off (limit 300) and 2.55 ns of slew.
set_dont_use sg13g2_buf_1
# Weak drivers on late paths, sized while every net still has its extracted
# parasitics (see load.tcl); the resizer's own repairs follow
for {set round 0} {$round < 2} {incr round} {
    puts "cells sized up on late paths: [size_up_late_paths 0.05 0.25]"
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
hold_clock_muxes
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.03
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
hold_delay_nets 0

# Changed cells and the nets on them
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
global_route -end_incremental -congestion_report_file $out/route_repair_congestion.rpt
puts "cells new or resized: $changed; nets with new global routes: [dict size $touched]"

# Every signal wire taken out, the global routes kept
# Routing the changed nets among the old wires left the router 710,000 violations at
# 30 % of its first pass (a trial on run R4), and wires read back from the database
# stop it on slanted joins at off-grid pins (DRT-1010). Routed again along the same
# global routes, the unchanged nets come out about as they were.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set route_options [list -output_drc $out/route_repair_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas -report_file $out/route_repair_antennas.rpt]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_options
}
puts "antenna rounds: $round"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

write_stage route_repair

extract_corners route_repair_after
summary "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_repair_electrical.rpt
set markers 0
set drc [open $out/route_repair_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $drc
set report [open $out/route_repair.rpt w]
puts $report "cells new or resized: $changed"
puts $report "nets with new global routes: [dict size $touched]"
puts $report "router markers: $markers"
foreach corner {slow fast} {
    puts $report [format "%s setup: worst slack %.3f ns" $corner [worst_slack $corner max]]
    puts $report [format "%s hold: worst slack %.3f ns" $corner [worst_slack $corner min]]
}
close $report
