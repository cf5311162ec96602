# ECO edits on release 1.7's final database: new cells placed beside their pins with
# every cell of the release locked where it stands, and global routes for the nets
# that the edits change

source $::env(FLOW_DIR)/load.tcl
package require json

read_db $::env(ECO_START)
set_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set edits_file [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $edits_file]]
close $edits_file
foreach key {nets insts connect remove} {
    if {![dict exists $edits $key]} {
        error "edit list $::env(ECO_EDITS): no \"$key\""
    }
}

# Places of the start database's cells, fill aside
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Fill cells out: the finishing stage places them again around the new cells
set fill_cells [expr {[llength [$block getInsts]] - [dict size $start_places]}]
remove_fillers
puts "fill cells removed: $fill_cells"

# Checks of the whole list before any change
set errors {}
set new_nets [dict create]
foreach name [dict get $edits nets] {
    if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
        lappend errors "new net $name exists already"
    }
    dict set new_nets $name 1
}
proc known_net {name} {
    return [expr {[dict exists $::new_nets $name] || [$::block findNet $name] ne "NULL"}]
}
set kinds {logic register tie}
set new_insts [dict create]
foreach cell [dict get $edits insts] {
    set name [dict get $cell name]
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {[$block findInst $name] ne "NULL" || [dict exists $new_insts $name]} {
        lappend errors "new instance $name exists already"
    }
    dict set new_insts $name 1
    if {$master eq "NULL"} {
        lappend errors "$name: no master [dict get $cell master]"
        continue
    }
    if {[dict get $cell kind] ni $kinds} {
        lappend errors "$name: kind [dict get $cell kind] is none of $kinds"
    }
    if {![llength [dict get $cell near]]} {
        lappend errors "$name: no place hint"
    }
    set pins [dict get $cell pins]
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" && ![dict exists $pins $pin]} {
            lappend errors "$name: input $pin is not connected"
        }
    }
    dict for {pin net} $pins {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
            lappend errors "$name: [$master getName] has no signal pin $pin"
        } elseif {![known_net $net]} {
            lappend errors "$name/$pin: no net $net"
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            # A new register joins a leaf of the existing tree
            set clock [$block findNet $net]
            if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
                lappend errors "$name/$pin: $net is not a clock net of the start database"
            }
        }
    }
}
set moved_pins [dict create]
foreach move [dict get $edits connect] {
    set inst [$block findInst [dict get $move inst]]
    set pin [dict get $move pin]
    set label "[dict get $move inst]/$pin"
    if {$inst eq "NULL"} {
        lappend errors "connect: no instance [dict get $move inst]"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        lappend errors "connect: no pin $label"
        continue
    }
    set net [$iterm getNet]
    set from [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$from ne [dict get $move from]} {
        lappend errors "connect: $label is on net \"$from\", not \"[dict get $move from]\""
    }
    if {![known_net [dict get $move to]]} {
        lappend errors "connect: $label: no net [dict get $move to]"
    }
    if {[dict exists $moved_pins $label]} {
        lappend errors "connect: $label is moved twice"
    }
    dict set moved_pins $label 1
}
foreach name [dict get $edits remove] {
    if {[$block findInst $name] eq "NULL"} {
        lappend errors "remove: no instance $name"
    }
    foreach move [dict get $edits connect] {
        if {[dict get $move inst] eq $name} {
            lappend errors "remove: $name also has a pin moved"
        }
    }
}
if {[llength $errors]} {
    foreach line $errors {
        puts "edit list error: $line"
    }
    error "edit list $::env(ECO_EDITS): [llength $errors] errors"
}

# The global router follows the edits from here, so that the nets whose pins change
# get new global routes with the edits. The changes must happen inside this window: a
# window opened in a later session read every net as unchanged (GRT-0009, rerouting 0
# nets, on this stage's database).
global_route -start_incremental

# Nets whose pins change: the next stage routes them again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

foreach name [dict get $edits nets] {
    odb::dbNet_create $block $name
}

# New cells at the centre of the pins that they connect to
set core [$block getCoreArea]
set hints [dict create]
set added [dict create]
foreach cell [dict get $edits insts] {
    set name [dict get $cell name]
    set master [[ord::get_db] findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} [dict get $cell pins] {
        set net [$block findNet $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point [dict get $cell near] {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $cell near]]
    set x [expr {round($sum_x / $count * $dbu)}]
    set y [expr {round($sum_y / $count * $dbu)}]
    dict set hints $name [list $x $y]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict incr added [dict get $cell kind]
}

# Pins that leave each net, for the antenna diodes on it (below)
set moved_from [dict create]
foreach move [dict get $edits connect] {
    set iterm [[$block findInst [dict get $move inst]] findITerm [dict get $move pin]]
    touch [$iterm getNet]
    dict lappend moved_from [[$iterm getNet] getName] $iterm
    $iterm disconnect
    set net [$block findNet [dict get $move to]]
    $iterm connect $net
    touch $net
}

# Removed cells; a net that they leave without any pin goes too, and a net left with
# only antenna diodes loses them, since they would stand on an undriven net
#
# An antenna diode on a net that dies goes with the nearest of the pins that left
# that net, to the pin's new net, as the flow's route repair moves diodes with the
# loads they guard. The diodes keep their names: the router's antenna repair names
# its new diodes ANTENNA_<count of such cells>, so a gap left by a removed diode
# makes it reuse a name that exists and stop (seen as a crash in repair_antennas).
proc follow_moved_pin {diode} {
    set net [[$diode findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $::moved_from [$net getName]]} {
        return 0
    }
    set box [$diode getBBox]
    set best ""
    set best_distance 0
    foreach iterm [dict get $::moved_from [$net getName]] {
        set pin_box [[$iterm getInst] getBBox]
        set distance [expr {abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    [$diode findITerm A] disconnect
    [$diode findITerm A] connect [$best getNet]
    touch [$best getNet]
    lappend ::diodes_moved "[$diode getName] [[$best getNet] getName]"
    return 1
}
set diodes_moved {}
set removed {}
set orphans [dict create]
foreach name [dict get $edits remove] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [follow_moved_pin $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
            dict set orphans [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
}
set diodes_removed {}
set nets_removed {}
dict for {name net} $orphans {
    set drivers 0
    set diodes {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$drivers == 0 && $others == 0 && ![llength [$net getBTerms]]} {
        foreach diode $diodes {
            if {[follow_moved_pin $diode]} {
                continue
            }
            lappend diodes_removed [$diode getName]
            odb::dbInst_destroy $diode
        }
        if {[llength [$net getITerms]]} {
            continue
        }
        lappend nets_removed $name
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# Every net that the edits reach keeps exactly one driver, and a new net has a load
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 && $loads > 0} {
        lappend errors "net $name has $drivers drivers after the edits"
    }
    if {[dict exists $new_nets $name] && $loads == 0} {
        lappend errors "new net $name has no load"
    }
}
if {[llength $errors]} {
    foreach line $errors {
        puts "edit list error: $line"
    }
    error "edit list $::env(ECO_EDITS): [llength $errors] errors after the edits"
}

# Supply pins of the new cells
global_connect

# A new cell whose every load lies in one pin-edge fence joins it, as the flow's
# buffers do (load.tcl), since the legaliser keeps other cells out of an exclusive
# fence: a tie on an SRAM pin register's reset would otherwise stand outside it
set fenced 0
foreach name [dict keys $new_insts] {
    set inst [$block findInst $name]
    set group ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {$cell eq $inst || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set sink_group [pin_edge_group $cell]
            if {$sink_group eq "NULL" || ($group ne "" && $sink_group ne $group)} {
                set group NULL
                break
            }
            set group $sink_group
        }
    }
    if {$group ne "" && $group ne "NULL"} {
        $group addInst $inst
        incr fenced
    }
}

# Legal places for the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/eco_apply_congestion.rpt

# Every pin of a changed net lies in its new global route
set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set covered 0
        foreach box $boxes {
            if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax]
                    && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend unrouted "$name ([[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
            break
        }
    }
}
if {[llength $unrouted]} {
    error "pins outside the global routes of their nets: [join $unrouted {, }]"
}

# Distance of each new cell's centre from its hint
set worst_name ""
set worst 0.0
dict for {name hint} $hints {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign $hint hint_x hint_y
    set distance [expr {(abs($x - $hint_x) + abs($y - $hint_y)) / $dbu}]
    if {$worst_name eq "" || $distance > $worst} {
        set worst $distance
        set worst_name $name
    }
}

# Cells of the start database against their places there
set moved {}
set kept 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    incr kept
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}

# Nets for the routing stage
set nets_file [open $out/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $nets_file $name
}
close $nets_file

set report [open $out/eco_apply.rpt w]
puts $report "edit list: $::env(ECO_EDITS)"
puts $report "start database: $::env(ECO_START)"
puts $report "fill cells removed: $fill_cells"
puts $report "cells added: [dict size $new_insts] ([join [lmap kind $kinds {
    format "%s %d" $kind [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]}] {, }])"
puts $report "new nets: [dict size $new_nets]"
puts $report "cells removed: [llength $removed] [join $removed { }]"
puts $report "antenna diodes moved with a pin that left their net: [llength $diodes_moved] [join $diodes_moved {, }]"
puts $report "antenna diodes removed with a dead net: [llength $diodes_removed] [join $diodes_removed { }]"
puts $report "nets removed, left without pins: [llength $nets_removed] [join $nets_removed { }]"
puts $report "pins moved: [llength [dict get $edits connect]]"
puts $report "new cells joined to pin-edge fences: $fenced"
puts $report [format "largest distance of a new cell from its hint: %.2f um (%s)" $worst $worst_name]
puts $report "nets to route again: [dict size $touched]"
puts $report "start cells in place: [expr {$kept - [llength $moved]}] of $kept; moved: [llength $moved] [join $moved { }]"
close $report

if {[llength $moved]} {
    error "[llength $moved] cells of the start database moved"
}
write_stage eco_placed
