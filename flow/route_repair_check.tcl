# Pins over a slew or capacitance limit on the final routes, for the last round of the
# repair on the final routes: the routes as written there, extracted as the flow's
# other stages extract them. Writes one line per pin: kind, pin, net. The pads'
# board-side pins are left out (their limit lies below any board load).

source $::env(FLOW_DIR)/load.tcl

read_db $out/route_repair_routed.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
extract_corners route_repair_check

set found {}
foreach {kind option} {slew -max_slew capacitance -max_capacitance} {
    report_check_types $option -violators > $out/route_repair_check_$kind.rpt
    set file [open $out/route_repair_check_$kind.rpt]
    set report [read $file]
    close $file
    foreach line [split $report "\n"] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin_name]} {
            error "unparsed line in the $kind report: $line"
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            # A port
            continue
        }
        set inst [$pin instance]
        if {[string match sg13g2_IOPad* [get_property $inst ref_name]] && [get_property $pin lib_pin_name] eq "pad"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "pin $pin_name is on no net"
        }
        lappend found [list $kind $pin_name [get_full_name $net]]
    }
}
set list [open $out/route_repair_violators.txt w]
foreach entry $found {
    puts $list $entry
    puts "over the $entry"
}
close $list
puts "pins over a limit: [llength $found]"
foreach corner {"" _slow _fast} {
    file delete $out/route_repair_check$corner.spef
}
