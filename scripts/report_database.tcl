# Cell kinds, clk_core tree levels and supply feed pads of the final database, for the report excerpts

source [file join [file dirname [info script]] cell_area.tcl]

set clock_root clk_core
set supply_nets {VDD VSS}

proc report_line {args} {
    puts "REPORT [join $args { }]"
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# A clock cell drives a clock net, or is a tree builder's dummy load that drives nothing
proc is_clock_cell {inst} {
    set outputs [output_nets $inst]
    foreach net $outputs {
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    if {[llength $outputs] > 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Kinds in order of precedence; hold and delay cells by the hold-share script's names
proc cell_kind {inst} {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[string match sg13g2_fill_* $master_name]} {
        return fill
    }
    if {[string match sg13g2_decap_* $master_name]} {
        return decap
    }
    if {[string match sg13g2_tie* $master_name]} {
        return tie
    }
    if {[string match sg13g2_antenna* $master_name]} {
        return antenna_diode
    }
    if {[string match hold* $name]} {
        return hold
    }
    foreach prefix $::hold_cell_prefixes {
        if {$prefix ne "hold" && [string match "${prefix}*" $name]} {
            return delay
        }
    }
    if {[is_clock_cell $inst]} {
        return clock
    }
    if {[$master isSequential]} {
        return flop
    }
    return logic
}

proc report_cells {block} {
    set kinds {logic flop clock hold delay tie antenna_diode fill decap}
    foreach kind $kinds {
        set count($kind) 0
        set area($kind) 0.0
    }
    set buffers 0
    set counted_area 0.0
    set counted_cells 0
    set other [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} {
            dict incr other [string tolower [$master getType]]
            continue
        }
        set kind [cell_kind $inst]
        set cell_area [master_area_um2 $master]
        incr count($kind)
        set area($kind) [expr {$area($kind) + $cell_area}]
        if {$kind eq "logic" && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            incr buffers
        }
        if {[is_counted_cell $master]} {
            set counted_area [expr {$counted_area + $cell_area}]
            incr counted_cells
        }
    }
    if {$counted_cells == 0} {
        error "the database holds no standard cells"
    }
    foreach kind $kinds {
        report_line cells $kind $count($kind) area_um2 [format %.1f $area($kind)]
    }
    report_line cells_logic_buffers $buffers
    report_line cells_counted $counted_cells area_um2 [format %.1f $counted_area]
    dict for {type number} $other {
        report_line cells_outside_rows $type $number
    }
}

# Walk the clock from the pad's core-side pin. Level n is the nth cell after the pad.
# A multiplexer input ends the walk: the test clock muxes hand clk_core to other domains
# only in test mode.
proc report_clock_tree {block} {
    set port [$block findBTerm $::clock_root]
    if {$port eq "NULL"} {
        error "the database has no port $::clock_root"
    }
    set pad ""
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        error "port $::clock_root meets no pad"
    }
    set roots [lsearch -all -inline -not -exact [output_nets $pad] [$port getNet]]
    if {[llength $roots] != 1} {
        error "pad [$pad getName] drives [llength $roots] nets, one expected"
    }
    report_line clock_tree_root $::clock_root pad [$pad getName] net [[lindex $roots 0] getName]

    set frontier [list [list [lindex $roots 0] 0]]
    set seen [dict create]
    set cells [dict create]
    set sinks [dict create]
    set muxes {}
    set diodes 0
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set cell_level [expr {$level + 1}]
                if {[$master isBlock]} {
                    dict lappend sinks sram $cell_level
                    continue
                }
                if {[string match sg13g2_antenna* [$master getName]]} {
                    incr diodes
                    continue
                }
                if {[string match sg13g2_mux* [$master getName]]} {
                    lappend muxes "[$inst getName]/[[$iterm getMTerm] getName]"
                    continue
                }
                set outputs [output_nets $inst]
                if {[$master isSequential] && ![is_clock_cell $inst]} {
                    dict lappend sinks flop $cell_level
                    continue
                }
                # Groups by who placed the cell: the flow's clock-tree script names its own
                # buffers, the tree builder names clkbuf_ and clkload, the repair stages
                # name theirs by purpose
                set name [$inst getName]
                if {[string match sg13g2_slgcp* [$master getName]]} {
                    set group clock_gate
                } elseif {[string match clkbuf_* $name]} {
                    set group tree_builder
                } elseif {[string match clkload* $name]} {
                    set group tree_builder_dummy_load
                } elseif {[regexp {^(fanout|wire|load_slew|rebuffer|max_cap|split)[0-9]} $name]} {
                    set group repair
                } else {
                    set group clock_tree_script
                }
                dict lappend cells $cell_level "$group [$master getName]"
                foreach output $outputs {
                    lappend next [list $output $cell_level]
                }
            }
        }
        set frontier $next
    }
    if {![dict exists $sinks flop] || ![dict exists $sinks sram]} {
        error "the walk from [$pad getName] reached no flop or no SRAM"
    }

    foreach level [lsort -integer [dict keys $cells]] {
        set tally [dict create]
        foreach entry [dict get $cells $level] {
            dict incr tally $entry
        }
        dict for {entry number} $tally {
            report_line clock_tree_level $level {*}$entry $number
        }
    }
    foreach kind {flop sram} {
        set levels [dict get $sinks $kind]
        set tally [dict create]
        foreach level $levels {
            dict incr tally $level
        }
        foreach level [lsort -integer [dict keys $tally]] {
            report_line clock_tree_sinks $kind level $level [dict get $tally $level]
        }
    }
    report_line clock_tree_diodes $diodes
    report_line clock_tree_muxes [llength $muxes] {*}[lsort $muxes]
}

# Bond pads with a pin on the supply net: the feed points of the static drop analysis
proc report_supply_pads {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    foreach net_name $::supply_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "the database has no net $net_name"
        }
        set found 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "COVER"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net} {
                    continue
                }
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
                report_line supply_pad $net_name [$inst getName] side $side \
                    x [format %.1f [expr {$x / $dbu}]] y [format %.1f [expr {$y / $dbu}]]
                incr found
            }
        }
        if {$found == 0} {
            error "no bond pad is on net $net_name"
        }
    }
}

proc report {} {
    read_db [need_file $::env(REPORT_DB)]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no design"
    }
    report_cells $block
    report_clock_tree $block
    report_supply_pads $block
}

if {[catch {report} failed]} {
    report_line ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit 0
