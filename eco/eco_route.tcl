# Detailed routes for the nets that the ECO's edits changed, hold and antenna repair
# limited to them, and the routed database under the name that release 1.7's
# finishing stage reads (route_repair.odb)

source $::env(ECO_DIR)/eco_load.tcl

read_db $out/eco_repaired.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
release_forwarded_clock_pins
set block [ord::get_db_block]

set touched [read_eco_nets eco_repair_nets.txt]
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        error "changed net $name is not in the database"
    }
}

# Wires of the other nets as they stand, to find those that the router moves: a print
# of each wire's points, vias and layers (the decoder gives no patch's shape in Tcl)
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            lappend shapes [$decoder getPoint]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lappend shapes [$decoder getPoint_ext]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend shapes [[$decoder getTechVia] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend shapes [[$decoder getVia] getName]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            lappend shapes $opcode [[$decoder getLayer] getName] [$decoder getWireType]
        } else {
            lappend shapes $opcode
        }
    }
    odb::delete_dbWireDecoder $decoder
    return [list [string length $shapes] [zlib crc32 $shapes]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set start_wires [$net getName] [wire_print $net]
    }
}

# Nets routed again, by cause
set rerouted [dict create]
foreach name [dict keys $touched] {
    dict set rerouted $name edit
}

# Detailed routing of the nets without wires
# Nets with a non-default rule (the clk_core trunk) are routed whole each time. Read
# back from the database, their double-width jogs give the router same-net spacing
# markers (22 on release 1.7's database with no edit at all), so it rips them up and
# routes them again piece by piece, and one such piece came out open
# (clk_core_trunk_2, a Metal3 segment of a single point at 1424.16 1788.78 um: the
# sign-off's routing check). Routed whole from their global routes, as in the flow's
# repair stages, they came out connected.
# A pin of an unchanged net without an access point stops the router in an ECO
# (DRT-1231, in the sign-off notes on closing): that net's wires go too, and the
# router starts again, at most route_retries times.
set route_options [list -output_drc $out/eco_route_drc.rpt -verbose 1]
set route_retries 3
proc route_changes {} {
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            if {![dict exists $::rerouted [$net getName]]} {
                dict set ::rerouted [$net getName] "non-default rule"
            }
        }
    }
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route {*}$::route_options} message]} {
            return
        }
        if {$attempt >= $::route_retries || ![string match *DRT-1231* $message]} {
            error $message
        }
        set freed 0
        foreach word [regexp -all -inline {[^\s(),:]+} $message] {
            set net [$::block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$::block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net ne "NULL" && $net ne "" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set ::rerouted [$net getName] "pin access"
                incr freed
            }
        }
        if {!$freed} {
            error $message
        }
        puts "router stopped on a pin without access; wires of $freed more nets taken out"
    }
}

# The router's antenna repair names a new diode ANTENNA_<number of cells so named>, so a
# diode that the edits removed leaves a gap below the highest such name, and the repair
# then makes a name that exists and stops (a crash in repair_antennas in the first ECO
# run). Each gap is held by an unplaced, unconnected diode while the repair runs.
proc hold_diode_name_gaps {} {
    set block [ord::get_db_block]
    set highest -1
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index] && $index > $highest} {
            set highest $index
        }
    }
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set holders {}
    for {set index 0} {$index < $highest} {incr index} {
        if {[$block findInst ANTENNA_$index] eq "NULL"} {
            lappend holders [odb::dbInst_create $block $master ANTENNA_$index]
        }
    }
    return $holders
}

proc release_diode_name_gaps {holders} {
    foreach inst $holders {
        odb::dbInst_destroy $inst
    }
}

# Antennas repaired in up to three rounds, each routed again, as in the flow's repair
# stages; every net repaired is listed
proc repair_changed_antennas {label} {
    set report $::out/eco_route_antennas.rpt
    for {set round 0} {$round < 3 && [check_antennas -report_file $report]} {incr round} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^Net: (\S+)} $line -> name]} {
                set cause [expr {[dict exists $::rerouted $name] ? [dict get $::rerouted $name] : "neighbour"}]
                puts "$label antenna round [expr {$round + 1}]: $name ($cause)"
                if {![dict exists $::rerouted $name]} {
                    dict set ::rerouted $name antenna
                }
            }
        }
        close $file
        set holders [hold_diode_name_gaps]
        repair_antennas sg13g2_antennanp -iterations 3
        release_diode_name_gaps $holders
        route_changes
    }
    return $round
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
route_changes
set antenna_rounds [repair_changed_antennas "first route"]

# Hold on the extracted routes, planned in a separate session (eco_route_check.tcl):
# an extraction in this one would drop the router's patches from every net (see
# flow/eco.tcl). Its cells are inserted here at its places.
write_db $out/eco_routed.odb
set nets_file [open $out/eco_routed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $nets_file $name
}
close $nets_file
exec openroad -no_init -exit -threads $::env(THREADS) -log $out/eco_route_check.log \
    $::env(ECO_DIR)/eco_route_check.tcl
file delete $out/eco_routed.odb $out/eco_routed_nets.txt
set hold_cells {}
set hold_file [open $out/eco_hold_cells.txt]
foreach line [split [read $hold_file] "\n"] {
    if {$line ne ""} {
        lappend hold_cells $line
    }
}
close $hold_file
puts "hold cells planned: [llength $hold_cells]"

if {[llength $hold_cells]} {
    global_route -start_incremental
    set existing [dict create]
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    # Each cell after the one that drives it; a cell takes the start's pins that it
    # drove in the planning session, directly or through the cells after it
    set inserted [dict create]
    set hold_nets [dict create]
    set hold_count 0
    foreach line $hold_cells {
        lassign $line name master x y source pin_names
        lassign $source kind driver
        set net [expr {$kind eq "net" ? [get_nets -quiet $driver] : [dict get $inserted $driver]}]
        if {[llength $net] != 1} {
            error "hold cell $name: no net $driver"
        }
        set pins {}
        foreach pin_name $pin_names {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] != 1} {
                error "hold cell $name: no pin $pin_name"
            }
            lappend pins $pin
        }
        dict set hold_nets [[sta::sta_to_db_net $net] getName] 1
        # Named hold* so that the finishing stage counts their area with the resizer's
        # hold buffers; the net's name differs from the cell's (STA-1652, see
        # flow/route_repair.tcl)
        set hold_name hold_eco_[incr hold_count]
        set options [list -buffer_cell $master -location [list $x $y] -buffer_name $hold_name \
            -net_name ${hold_name}_net -load_pins $pins]
        if {[llength $pins] > 1} {
            lappend options -net $net
        }
        set cell [sta::sta_to_db_inst [insert_buffer {*}$options]]
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set inserted $name [get_nets [[$iterm getNet] getName]]
                dict set hold_nets [[$iterm getNet] getName] 1
            }
        }
    }

    # Legal places for the hold cells only
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    foreach name [dict keys $hold_nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![dict exists $rerouted $name]} {
            dict set rerouted $name hold
        }
    }
    global_route -end_incremental -congestion_report_file $out/eco_route_congestion.rpt
    route_changes
    incr antenna_rounds [repair_changed_antennas "hold route"]
}
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
set antennas [check_antennas -report_file $out/eco_route_antennas.rpt]

# Unchanged nets whose wires the router changed
set moved_wires {}
set moved_clocks {}
dict for {name print} $start_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $rerouted $name]} {
        continue
    }
    if {[wire_print $net] ne $print} {
        lappend moved_wires $name
        if {[$net getSigType] eq "CLOCK"} {
            lappend moved_clocks $name
        }
    }
}

# Database written before extraction, which drops the router's patches
write_stage route_repair

extract_eco_corners eco_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_route_electrical.rpt
# Counted from the report itself: report_check_types prints and returns nothing, so a
# count of its return value was always 0 (it read 0 in trial E5 beside two 3.6 ns slews).
# The pads' own board-facing pins, over their limits on release 1.7 as well, are counted
# apart; the sign-off holds their load to their tables' range.
set electrical 0
set electrical_pads 0
set stream [open $out/eco_route_electrical.rpt]
foreach line [split [read $stream] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
        if {[string match "*.u_pad/pad *" $line] || [string match "*u_pad/pad *" $line]} {
            incr electrical_pads
        } else {
            incr electrical
        }
    }
}
close $stream
set markers 0
set drc [open $out/eco_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $drc
set causes [dict create]
dict for {name cause} $rerouted {
    dict incr causes $cause
}
set report [open $out/eco_route.rpt w]
puts $report "nets routed again: [dict size $rerouted] ([join [lmap {cause count} $causes {format "%s %d" $cause $count}] {, }])"
puts $report "hold cells: [llength $hold_cells]"
puts $report "antenna rounds: $antenna_rounds; antenna violations left: $antennas"
puts $report "router markers: $markers"
puts $report "pins over a slew, capacitance or fanout limit: $electrical, and $electrical_pads entries at pads' board-facing pins (eco_route_electrical.rpt)"
puts $report "unchanged nets whose wires the router changed: [llength $moved_wires], clock nets among them: [llength $moved_clocks] [join $moved_clocks { }]"
foreach corner $eco_corners {
    foreach {check delay} {setup max hold min} {
        lassign [worst_path $corner $delay] slack endpoint
        puts $report [format "%s %s: worst slack %.3f ns at %s" $corner $check $slack $endpoint]
    }
}
puts $report "nets routed again, with the cause:"
dict for {name cause} $rerouted {
    puts $report "  $name $cause"
}
puts $report "unchanged nets whose wires the router changed:"
foreach name $moved_wires {
    puts $report "  $name"
}
close $report
