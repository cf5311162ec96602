# Timing and electrical repair of the ECO's new logic, on placement estimates, before
# its routes: only new cells are sized and only the nets that the edits changed are
# buffered, and every cell of release 1.7 keeps its master and its place.
#
# The edit list's cells come from synthesis at the smallest drive that its wire-free
# timing allows, and they stand where their pins are, which for the transmit queues'
# empty flags and the slot timer's flush request spans the four links. In the first ECO
# run, routed without this stage, new and2_1 and nor3_1 cells drove 0.14 pF with a
# 2.6 ns slew and setup at slow missed by 4.181 ns at the flush request, with one
# existing register's output at fanout 9 against Liberty's 8.

source $::env(ECO_DIR)/eco_load.tcl
package require json

read_db $out/eco_placed.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
release_forwarded_clock_pins
set block [ord::get_db_block]

set edits_file [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $edits_file]]
close $edits_file
set new_insts [dict create]
foreach cell [dict get $edits insts] {
    dict set new_insts [dict get $cell name] 1
}
set touched [read_eco_nets]

# Nets that the edits did not change are not to be buffered, nor clock nets, which stay
# as the tree built them. Cells of release 1.7 are not to be sized: those with no pin on
# a changed net are held; those with one must stay free, since the resizer cannot put a
# buffer before a held load (RSZ-3006), and any of them that it sizes gets its own master
# back after the repair, so that no cell of the release grows into its neighbours.
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]]} {
        continue
    }
    set on_changed_net 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
            set on_changed_net 1
            break
        }
    }
    if {!$on_changed_net} {
        $inst setDoNotTouch 1
        lappend start_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "held: [llength $start_insts] cells, [llength $held_nets] nets"

estimate_parasitics -placement
lassign [worst_path slow max] setup_before setup_before_end
puts [format "setup at slow before repair: %.3f ns at %s" $setup_before $setup_before_end]

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The margins are the flow's repair margins on extracted wires (flow/route_repair.tcl).
# Long nets of the new logic are buffered whatever their estimated slew: in run E1 a new
# o21ai_1 (the kit has no larger o21ai) that the legaliser had put 266 um from its pins
# drove a link's sending register through a route whose slew came out at 3.232 ns at
# slow against the sign-off's 2.507 ns, where the placement estimate read it as within
# the limit. 400 um of Metal2 and Metal3 load a size-1 cell to about 1.5 ns at slow.
set max_wire_um 400
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
# Buffer removal, pin swaps and gate cloning would rewire the held nets (ODB-0372). The
# setup margin covers the difference between placement estimates and extracted routes
# on the new logic (0.3 ns in the second ECO run)
set setup_margin_ns 0.35
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -skip_last_gasp -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning

# New cells on slow edges take larger sizes: on placement estimates the resizer reads
# the long nets of the new logic as fast enough, and once routed they were not (the
# second ECO run: new nand2_1 and nor2_2 cells driving 0.2 pF with 1.3 to 2.0 ns
# slews, setup at slow -0.256 ns at a link's tx_data). Each new cell whose output slew
# at slow passes new_cell_slew_ns takes the next larger size, in up to two rounds.
set new_cell_slew_ns 0.5
set sized_for_slew 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![dict exists $new_insts $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(sg13g2_s?df|sg13g2_tie)} $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            # New cells and the resizer's buffers have plain names
            set cell [get_cells -quiet $name]
            set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
            if {[llength $cell] == 1 && [llength $pin] == 1 && [get_property $pin slew_max] > $new_cell_slew_ns} {
                set larger [larger_master $master]
                if {$larger ne ""} {
                    replace_cell $cell $larger
                    incr sized_for_slew
                }
            }
        }
    }
}
puts "new cells sized for slew: $sized_for_slew"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -skip_last_gasp -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning

# What the repair changed: new buffers, and new cells of the edits that it sized. A cell
# of release 1.7 that it sized keeps the larger master only where that fits in place,
# beside no other cell of the release in its row (the fill is out, so most cells have
# free sites beside them); otherwise it gets its own master back. In the second ECO run,
# which restored every such cell, an old nand3_1 whose net the new logic had lengthened
# drove 0.135 pF with a 1.83 ns slew and setup at slow missed by 0.003 ns.
proc row_key {box} {
    return [$box yMin]
}
set row_spans [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]] || ![dict exists $before [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_spans [row_key $box] [list [$box xMin] [$box xMax] [$inst getName]]
}
proc fits_in_place {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {[$box xMax] > [$core xMax] || [$box xMin] < [$core xMin]} {
        return 0
    }
    if {![dict exists $::row_spans [row_key $box]]} {
        return 0
    }
    foreach span [dict get $::row_spans [row_key $box]] {
        lassign $span x_min x_max name
        if {$name ne [$inst getName] && $x_min < [$box xMax] && [$box xMin] < $x_max} {
            return 0
        }
    }
    return 1
}
set buffers {}
set resized {}
set restored {}
set kept_larger {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend buffers $name
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        if {[dict exists $new_insts $name]} {
            lappend resized $name
        } elseif {[$inst getGroup] eq "NULL" && [fits_in_place $inst]} {
            lappend kept_larger $name
        } else {
            $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
            lappend restored $name
        }
    }
}
foreach name $buffers {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

foreach inst $start_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Legal places for the repair's cells and the resized new cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $buffers $name] < 0 && [lsearch -exact $resized $name] < 0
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

# Drivers of long new nets, on the legal places: the legaliser can put a new cell or a
# repair buffer far from where the repair saw it, across a macro from its loads (run E5:
# an o21ai_1 and a nand4_1 of a link's sending logic, 552 um from the buffers that
# repair_design had put at the far ends, 3.6 ns slews at slow). Where a new cell or a
# repair buffer lies more than max_wire_um from one of its loads, a buffer beside it
# takes the net, in place of the weak cell driving the long wire.
proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set driver_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set driver_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_insts $name] && [lsearch -exact $buffers $name] < 0} {
        continue
    }
    if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        lassign [iterm_point $iterm] x y
        set farthest 0
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load isInputSignal]} {
                lassign [iterm_point $load] lx ly
                set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
            }
        }
        if {$farthest <= $max_wire_um * $dbu} {
            continue
        }
        set serial [expr {[llength $driver_buffers] + 1}]
        set buffer [odb::dbInst_create $block $driver_buffer_master "eco1_drive$serial"]
        set inner [odb::dbNet_create $block "eco1_drive_net$serial"]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        $buffer setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
        $buffer setPlacementStatus PLACED
        lappend driver_buffers [$buffer getName]
        lappend buffers [$buffer getName]
        dict set touched [$net getName] 1
        dict set touched [$inner getName] 1
        puts [format "driver buffer %s: %s/%s drove %s to a load %.0f um away" [$buffer getName] $name \
            [[$iterm getMTerm] getName] [$net getName] [expr {double($farthest) / $dbu}]]
    }
}
if {[llength $driver_buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $driver_buffers [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
global_connect
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/eco_repair_congestion.rpt

estimate_parasitics -placement
lassign [worst_path slow max] setup_after setup_after_end

set nets_file [open $out/eco_repair_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $nets_file $name
    }
}
close $nets_file

write_db $out/eco_repaired.odb
set report [open $out/eco_repair.rpt w]
puts $report [format "setup at slow on placement estimates: before %.3f ns at %s, after %.3f ns at %s" \
    $setup_before $setup_before_end $setup_after $setup_after_end]
puts $report "buffers added: [llength $buffers] [join $buffers { }]"
puts $report "new cells resized: [llength $resized] [join $resized { }]"
puts $report "driver buffers beside new cells far from a load: [llength $driver_buffers] [join $driver_buffers { }]"
puts $report "cells of release 1.7 that the resizer sized, kept in place at the larger size: [llength $kept_larger] [join $kept_larger { }]"
puts $report "cells of release 1.7 that the resizer sized, given their own masters back: [llength $restored] [join $restored { }]"
puts $report "nets to route: [dict size $touched]"
close $report
