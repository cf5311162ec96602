# Detailed route on the global routes, antenna repair, and the router's own rule check

source $::env(FLOW_DIR)/load.tcl

read_db $out/global_route.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# Layers as set for global routing (Metal2 to Metal5)
set route_options [list -output_drc $out/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas left by the final wires, repaired once and routed again
if {[check_antennas -report_file $out/detail_route_antennas.rpt]} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_options
    check_antennas -report_file $out/detail_route_antennas.rpt
}

if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# Router markers left after the last iteration
set markers 0
set drc [open $out/detail_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $drc
set report [open $out/detail_route.rpt w]
puts $report "router markers: $markers"
close $report

write_stage detail_route
