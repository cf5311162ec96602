# Fill cells, final checks and the hand-off views: final.odb, final.def, final.v

source $::env(FLOW_DIR)/load.tcl

read_db $out/route_repair.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Instances named like a net get a suffix
# A parasitics file names a net's inner nodes NET:N and pins INSTANCE:PIN, so an
# instance that shares a net's name makes those nodes unreadable.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "instances renamed apart from nets: $renamed"

# Fill cells, without decap: the kit's decap cells break its Metal1 rules (M1.b)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Wide gaps left open for Activ fill
# The kit's fill cells hold no Activ, and the chip needs 35% Activ over the die. Fill
# shapes may not lie over a cell, so runs of fill cells wider than open_gap are taken
# out again and the GDS gets Activ fill there. Each opening is cut to a 4.8 um grid
# (ten sites) and the ends are filled again, so that the NWell edges of neighbouring
# rows either line up or lie 4.8 um apart (NW.b asks 0.62 um).
set open_gap 10.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set opening_grid [expr {10 * $site_width}]
set core_left [[$block getCoreArea] xMin]
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    lappend fill_masters [[ord::get_db] findMaster $name]
}
proc refill {block masters x1 x2 y orient prefix} {
    set x $x1
    foreach master $masters {
        while {$x + [$master getWidth] <= $x2} {
            set inst [odb::dbInst_create $block $master ${prefix}_[incr ::refilled]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
        }
    }
}
set refilled 0
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
# Where a row's cells stop at a blockage or a macro's halo, its NWell edge is off the
# opening grid. The kit's cells draw NWell 0.24 um past their left and right sides, so
# an opening end in the row that shares this NWell, two sites from such an edge, leaves
# 0.48 um between the two NWells (NW.b asks 0.62 um; the closing run: 1 marker). Such
# an end moves one grid step into the opening.
set nwell_overhang [expr {round(0.24 * $dbu)}]
set nwell_space [expr {round(0.62 * $dbu)}]
# The NWell lies on the power-rail side of a cell
set fill_master [lindex $fill_masters end]
foreach mterm [$fill_master getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
        set nwell_above [expr {[[$mterm getBBox] yMin] > [$fill_master getHeight] / 2}]
    }
}
set row_height [$fill_master getHeight]
set row_spans [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        lassign [$inst getLocation] x y
        dict lappend row_spans $y [list $x [expr {$x + [$master getWidth]}]]
    }
}
set nwell_starts [dict create]
set nwell_ends [dict create]
dict for {y spans} $row_spans {
    set covered -1
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {$x1 > $covered} {
            if {$covered >= 0} {
                dict lappend nwell_ends $y $covered
            }
            dict lappend nwell_starts $y $x1
        }
        set covered [expr {max($covered, $x2)}]
    }
    dict lappend nwell_ends $y $covered
}
# Whether an opening end at position faces one of the edges too closely; direction 1
# for the opening's start and NWell starting to its right, -1 for its end
proc faces_nwell_edge {edges position direction} {
    foreach edge $edges {
        set space [expr {$direction * ($edge - $position) - 2 * $::nwell_overhang}]
        if {$space > 0 && $space < $::nwell_space} {
            return 1
        }
    }
    return 0
}
set nwell_moved 0
set opened 0
set opened_area 0.0
dict for {y cells} $fill_rows {
    set run {}
    set run_end -1
    foreach cell [concat [lsort -integer -index 0 $cells] [list {-1 -1 {}}]] {
        lassign $cell x1 x2 inst
        if {$x1 != $run_end && [llength $run]} {
            set run_start [lindex $run 0 0]
            set start [expr {$core_left + int(ceil(($run_start - $core_left) / double($opening_grid))) * $opening_grid}]
            set end [expr {$core_left + int(floor(($run_end - $core_left) / double($opening_grid))) * $opening_grid}]
            # An end one site from the grid would be refilled by a lone fill_1, and two
            # of those above each other in adjacent rows broke pSD.k (the closing run:
            # 6 markers), so such an end moves one grid step into the opening
            if {$start - $run_start == $site_width} {
                set start [expr {$start + $opening_grid}]
            }
            if {$run_end - $end == $site_width} {
                set end [expr {$end - $opening_grid}]
            }
            set above [expr {([[lindex $run 0 2] getOrient] eq "R0") == $nwell_above}]
            set neighbour [expr {$above ? $y + $row_height : $y - $row_height}]
            if {($end - $start) / double($dbu) >= $open_gap && [dict exists $nwell_starts $neighbour]} {
                while {[faces_nwell_edge [dict get $nwell_starts $neighbour] $start 1]} {
                    set start [expr {$start + $opening_grid}]
                    incr nwell_moved
                }
                while {[faces_nwell_edge [dict get $nwell_ends $neighbour] $end -1]} {
                    set end [expr {$end - $opening_grid}]
                    incr nwell_moved
                }
            }
            if {($end - $start) / double($dbu) >= $open_gap} {
                set orient [[lindex $run 0 2] getOrient]
                set height [[[lindex $run 0 2] getMaster] getHeight]
                foreach member $run {
                    odb::dbInst_destroy [lindex $member 2]
                }
                refill $block $fill_masters $run_start $start $y $orient FILL_EDGE
                refill $block $fill_masters $end $run_end $y $orient FILL_EDGE
                incr opened
                set opened_area [expr {$opened_area + ($end - $start) * double($height) / $dbu / $dbu}]
            }
            set run {}
        }
        if {$inst ne {}} {
            lappend run $cell
            set run_end $x2
        }
    }
}
puts "gaps opened for Activ fill: $opened, [format %.0f $opened_area] um2"
puts "opening ends moved off an NWell edge of the neighbouring row: $nwell_moved"
check_placement -verbose

# Supply pins of the cells kept from the resizer
# global_connect leaves a dont_touch instance alone, so the delay cells that the clock
# tree stage keeps are released for it and kept again.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "supply pins joined on [llength $kept] kept cells"
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}

# Ports on their bond pads' Metal5
# Signals end at Metal5, and the bond pad carries every metal from Metal2 up, so each
# signal port's pin moves from the pad's TopMetal2 to its Metal5 on the same square.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set ports_moved 0
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach bpin [$port getBPins] {
        set squares {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend squares [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $squares]} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $port]
        foreach square $squares {
            odb::dbBox_create $moved $metal5 {*}$square
        }
        $moved setPlacementStatus $status
        incr ports_moved
    }
}
puts "port pins moved to Metal5: $ports_moved"

set antennas [check_antennas -report_file $out/final_antennas.rpt]
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# Views, written before extraction, which drops the router's patches
write_stage final
write_def $out/final.def
# Physical-only cells (fill, I/O fill, corners, bond pads) have no logic view
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_Corner bondpad_70x70
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}
write_verilog -remove_cells $physical_only $out/final.v

# Timing on extracted parasitics
extract_corners final

# Hold buffers (named hold* by the resizer) against the standard-cell area, fill left out
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

set report [open $out/final.rpt w]
puts $report "antenna violations (technology LEF rules): $antennas"
puts $report [format "hold buffers: %.0f um2 of %.0f um2 standard-cell area (%.2f%%)" $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
puts $report "gaps opened for Activ fill: $opened, [format %.0f $opened_area] um2"
puts $report "opening ends moved off an NWell edge of the neighbouring row: $nwell_moved"
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
        puts $report [format "%s %s: worst slack %.3f ns at %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $report
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $out/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $out/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_design_area
