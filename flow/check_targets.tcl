# Floorplan and scan targets of the plan, held on a placed database and the flow's settings

source $::env(FLOW_DIR)/load.tcl

read_db $out/$::env(CHECKED).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}
set lines {}

proc fail {text} {
    lappend ::failures $text
}
proc note {text} {
    lappend ::lines $text
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilisation: the plan's 53%, cells without fill and decap plus SRAMs over the
# whole core, keep-out included (DR-12). A placed design must not exceed it, since
# the clock tree and hold repair still add cells.
set target 0.53
if {$::env(CORE_UTILISATION) != $target} {
    fail "the flow sizes the core for $::env(CORE_UTILISATION), the plan's utilisation is $target"
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]) || [$master isBlock]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilisation [expr {$used / ($core_width * $core_height)}]
note [format "utilisation %.3f (target %.2f)" $utilisation $target]
if {$utilisation > $target} {
    fail [format "utilisation %.3f is above the plan's %.2f" $utilisation $target]
}

# Square core: width and height within one row of each other
set row_height [um [[core_site] getHeight]]
note [format "core %.2f x %.2f um" $core_width $core_height]
if {abs($core_width - $core_height) > $row_height} {
    fail "the core is not square"
}

# Keep-out: 300 x 300 um at the core's north-east corner, hard placement blockage
# and obstructions on Metal1 to Metal5, no cell inside, only TopMetal1 and TopMetal2 supply wires over it
set keepout 300.0
set box [list [expr {[$core xMax] - round($keepout * $dbu)}] [expr {[$core yMax] - round($keepout * $dbu)}] [$core xMax] [$core yMax]]
proc covers {shape box} {
    lassign $box x1 y1 x2 y2
    return [expr {[$shape xMin] <= $x1 && [$shape yMin] <= $y1 && [$shape xMax] >= $x2 && [$shape yMax] >= $y2}]
}
proc meets {shape box} {
    lassign $box x1 y1 x2 y2
    return [expr {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1}]
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $box]} {
        set hard 1
    }
}
if {!$hard} {
    fail "no hard placement blockage covers the keep-out"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer $layer] && [covers [$obstruction getBBox] $box]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "no $layer obstruction covers the keep-out"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [meets [$inst getBBox] $box]} {
        fail "[$inst getName] lies in the keep-out"
    }
}
set over_keepout {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || ![meets $wire $box]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} {
                fail "[$net getName] has a $layer wire over the keep-out"
            } elseif {$layer ni $over_keepout} {
                lappend over_keepout $layer
            }
        }
    }
}
if {[lsort $over_keepout] ne {TopMetal1 TopMetal2}} {
    fail "the grid crosses the keep-out on [lsort $over_keepout], not on TopMetal1 and TopMetal2"
}

# Pad sides: links 0 and 1 west, 2 and 3 south, host east, the rest north with
# clk_core and clk_tx the two pads nearest the middle of the north side
set sides {
    west {link0_* link1_*}
    south {link2_* link3_*}
    east {host_*}
    north {spi_* clk_core clk_tx rst_n cycle_start test_mode scan_en}
}
proc side_of {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}
set north_pads {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pad ""
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        fail "port [$port getName] has no pad"
        continue
    }
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                set wanted $side
            }
        }
    }
    set found [side_of $pad]
    if {$found ne $wanted} {
        fail "[$port getName] is on the $found side, the plan puts it $wanted"
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [side_of $inst] eq "north"} {
        set box [$inst getBBox]
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        lappend north_pads [list [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}] $inst]
    }
}
set central {}
foreach pair [lrange [lsort -real -index 0 $north_pads] 0 1] {
    set pad [lindex $pair 1]
    foreach iterm [$pad getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            lappend central [[$iterm getNet] getName]
        }
    }
}
if {[lsort $central] ne {clk_core clk_tx}} {
    fail "the pads at the middle of the north side carry [lsort $central], not clk_core and clk_tx"
}
note "north centre pads: [lsort $central]"

# Supply pads: each core rail on three sides, north with VSS only
set supply_sides [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        dict lappend supply_sides $master [side_of $inst]
    }
}
foreach {master wanted} {
    sg13g2_IOPadVdd {east south west}
    sg13g2_IOPadVss {north south west}
    sg13g2_IOPadIOVdd {east south west}
    sg13g2_IOPadIOVss {east south west}
} {
    set found [lsort [dict get $supply_sides $master]]
    if {$found ne $wanted} {
        fail "$master pads are on $found, the plan puts them on $wanted"
    }
}

# Macros: upright or mirrored about the x axis only, never turned
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX}} {
        fail "[$inst getName] has orientation [$inst getOrient]"
    }
}

# Routing layers: signals up to Metal5, as the database records the flow's setting; no signal wire above
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_signal ne "Metal5"} {
    fail "the flow routes signals up to $top_signal, the plan stops at Metal5"
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[string match TopMetal* [[$shape getTechLayer] getName]]} {
            fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# TM2.bR: TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside them for over 50 um
set lines_tm2 {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend lines_tm2 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set tm2_faults 0
foreach a $lines_tm2 {
    lassign $a ax1 ay1 ax2 ay2
    if {min($ax2 - $ax1, $ay2 - $ay1) <= $wide} {
        continue
    }
    foreach b $lines_tm2 {
        if {$a eq $b} {
            continue
        }
        lassign $b bx1 by1 bx2 by2
        set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            continue
        }
        set gap [expr {max(-$overlap_x, -$overlap_y)}]
        set parallel [expr {max($overlap_x, $overlap_y)}]
        if {$parallel > $run && $gap < $wide} {
            incr tm2_faults
        }
    }
}
note "TopMetal2 lines: [llength $lines_tm2], TM2.bR spacing faults: $tm2_faults"
if {$tm2_faults} {
    fail "$tm2_faults TopMetal2 line pairs break TM2.bR"
}

# Scan: every register is a scan flop with its enable driven; chains are stitched later
set flops 0
set plain {}
set undriven 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            incr undriven
        }
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
note "scan flops $flops, other flops [llength $plain]"
if {[llength $plain]} {
    fail "[llength $plain] flops have no scan mux, such as [lindex $plain 0]"
}
if {$undriven} {
    fail "$undriven scan flops have an open scan enable"
}
# Chains, once stitched: eight, each from host_rx_data[k] to host_tx_data[k], equal in
# length to a cycle, and none ending on a synchroniser's first stage
proc through_buffers {net direction} {
    # Follows buffers and delay cells up (to the driver) or down (to the single load)
    for {set step 0} {$step < 32} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            if {$direction eq "up" && [$iterm isOutputSignal]} {
                set next [[$inst findITerm A] getNet]
            } elseif {$direction eq "down" && [$iterm isInputSignal]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}
proc pad_net_of {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    return "NULL"
}
set chain_file $out/scan_chains.txt
if {![file exists $chain_file]} {
    note "scan chains: not stitched at this stage, so their number and ends are not checked"
} else {
    set chains {}
    set stream [open $chain_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*#} $line] || [llength $line] != 4} {
            continue
        }
        lappend chains $line
    }
    close $stream
    set chain_count 8
    if {[llength $chains] != $chain_count} {
        fail "[llength $chains] scan chains in $chain_file, $chain_count planned"
    }
    set lengths {}
    foreach chain $chains {
        lassign $chain index length first last
        lappend lengths $length
        # The database keeps a name's brackets escaped
        set first_inst [$block findInst [string map {[ \\[ ] \\]} $first]]
        set last_inst [$block findInst [string map {[ \\[ ] \\]} $last]]
        if {$first_inst eq "NULL" || $last_inst eq "NULL"} {
            fail "scan chain $index: its first or last flop is not in the design"
            continue
        }
        set scan_in [through_buffers [[$first_inst findITerm SCD] getNet] up]
        if {$scan_in ne [pad_net_of "host_rx_data\[$index\]" p2c]} {
            fail "scan chain $index does not start at host_rx_data\[$index\]"
        }
        set scan_out [through_buffers [[$last_inst findITerm Q] getNet] down]
        set reaches 0
        foreach iterm [$scan_out getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [through_buffers [[$inst findITerm X] getNet] down] eq [pad_net_of "host_tx_data\[$index\]" c2p]} {
                set reaches 1
            }
        }
        if {!$reaches} {
            fail "scan chain $index does not end at host_tx_data\[$index\]'s test mux"
        }
        if {[string match *sync.meta* $last]} {
            fail "scan chain $index ends on a synchroniser's first stage ($last)"
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    note "scan chains: [llength $chains], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cycles, ends checked"
    if {$spread > 1} {
        fail "scan chain lengths differ by $spread cycles"
    }
}

set report [open $out/check_$::env(CHECKED).rpt w]
foreach line $lines {
    puts $report $line
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report "[expr {[llength $failures] ? "FAILED" : "PASSED"}]: [llength $failures] failures"
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
    puts [join [lmap failure $failures {string cat "FAIL " $failure}] "\n"]
    error "[llength $failures] floorplan or scan targets missed"
}
puts "floorplan and scan targets held"
