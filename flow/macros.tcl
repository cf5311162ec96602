# Macro placement: SRAM rows grouped by data flow, keep-out and channel blockages

source $::env(FLOW_DIR)/load.tcl

read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Plan figures
# I/O bands along the west, south and east edges hold each interface's pad-side
# logic; a macro's halo may lie in a band. SRAM pins need a 40 um halo for their
# buffers, and a 100 um gap carries the clock trunk and the nets across a row.
set band 120.0
set halo 40.0
set min_gap 100.0
set keepout 300.0

# Core outline
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

# Site grid for macro origins
set site_width [um [[core_site] getWidth]]
set row_height [um [[core_site] getHeight]]
proc on_grid {value step origin} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Each SRAM by its wrapper's instance name and the macro master
set masters {
    cal_ram0 RM_IHPSG13_1P_512x32_c2_bm_bist
    cal_ram1 RM_IHPSG13_1P_512x32_c2_bm_bist
    cbuf_ram0 RM_IHPSG13_1P_512x64_c2_bm_bist
    cbuf_ram1 RM_IHPSG13_1P_512x64_c2_bm_bist
    rbank_ram0 RM_IHPSG13_1P_512x64_c2_bm_bist
    rbank_ram1 RM_IHPSG13_1P_512x64_c2_bm_bist
    rbank_ram2 RM_IHPSG13_1P_512x64_c2_bm_bist
    rbank_ram3 RM_IHPSG13_1P_512x64_c2_bm_bist
    ftab_ram RM_IHPSG13_1P_256x48_c2_bm_bist
}
set macros [dict create]
dict for {name master} $masters {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${name}\[./\]u_macro$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name ($master): found [llength $found] instances"
    }
    dict set macros $name [lindex $found 0]
}
proc size_of {name} {
    set master [[dict get $::macros $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of cbuf_ram0] wide_width wide_height
lassign [size_of cal_ram0] cal_width cal_height
lassign [size_of ftab_ram] ftab_width ftab_height

# Depth of the strip along each macro's pin edge
# The strip holds the cells on the macro's pins (pin_cells), counted as the scan
# twins that flops become, with an antenna diode for each pin (global route),
# filled to 0.45: below the core's placement density of about 0.5, since repair
# adds no buffer inside the strip. The grid stage cuts rows 2 um short of each
# macro, and the strip is never shallower than the halo.
set strip_fill 0.45
set row_cut 2.0
proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set diode_area [area_of [[ord::get_db] findMaster sg13g2_antennanp]]
# Cells that belong beside a macro pin (as the global placement stage finds them): on the pin's net, a cell of the wrapper or a
# tie; or an inverter there with the wrapper's flop behind it, since a flop that
# resets to ones is a reset-to-zero flop between inverters
proc pin_cells {macro net wrapper} {
    set cells {}
    foreach other [$net getITerms] {
        set cell [$other getInst]
        set master [$cell getMaster]
        if {$cell eq $macro || ![$master isCore]} {
            continue
        }
        if {[string first "$wrapper." [$cell getName]] == 0 || [string match sg13g2_tie* [$master getName]]} {
            lappend cells $cell
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$input getNet] getITerms] {
                    if {[$driver isOutputSignal] && [string first "$wrapper." [[$driver getInst] getName]] == 0} {
                        lappend cells $cell [$driver getInst]
                    }
                }
            }
        }
    }
    return $cells
}
set strips [dict create]
dict for {name inst} $macros {
    set wrapper [regsub {\.u_macro$} [$inst getName] {}]
    set area 0.0
    set members [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set area [expr {$area + $diode_area}]
        # A pin register, read-data flop or tie is alone on its pin's net; the clock pin's
        # net reaches every flop
        if {[llength [$net getITerms]] != 2} {
            continue
        }
        foreach cell [pin_cells $inst $net $wrapper] {
            if {[dict exists $members [$cell getName]]} {
                continue
            }
            dict set members [$cell getName] 1
            set master [$cell getMaster]
            set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
            set area [expr {$area + [area_of [expr {$twin ne "NULL" ? $twin : $master}]]}]
        }
    }
    set width [lindex [size_of $name] 0]
    set depth [expr {$row_cut + ceil($area / ($width * $strip_fill) / $row_height) * $row_height}]
    dict set strips $name [expr {max($halo, $depth)}]
}

# Columns of the wide rows: outer halos in the bands, the gap on the core's centre line
set left_x [on_grid [expr {$core_left + $band - $halo}] $site_width $core_left]
set right_x [on_grid [expr {$core_right - $band + $halo - $wide_width}] $site_width $core_left]
set gap [expr {$right_x - $left_x - $wide_width}]

# Rows, south to north
# Banks 2 and 3 face north into the egress channel; the cell buffers (pins north)
# and banks 0 and 1 (pins south) stand back to back in the middle; the calendar
# copies face south into the ingress channel. The middle pair splits the height
# between the two channels evenly.
set south_y [on_grid [expr {$core_bottom + $band - $halo}] $row_height $core_bottom]
set cal_y [on_grid [expr {$core_top - $halo - $cal_height}] $row_height $core_bottom]
set pair_height [expr {2.0 * $wide_height + 2.0 * $halo}]
set free_bottom [expr {$south_y + $wide_height}]
set middle_y [on_grid [expr {($free_bottom + $cal_y - $pair_height) / 2.0}] $row_height $core_bottom]
set upper_y [expr {$middle_y + $wide_height + 2.0 * $halo}]

# Calendar copies either side of the north-centre gap, as wide as the rows' gap
set cal0_x [on_grid [expr {$centre - $gap / 2.0 - $cal_width}] $site_width $core_left]
set cal1_x [on_grid [expr {$centre + $gap / 2.0}] $site_width $core_left]

# Flow table at the east end of the egress channel, under bank 1's pin strip, pins facing the channel
set ftab_x [on_grid [expr {$core_right - $band + $halo - $ftab_width}] $site_width $core_left]
set ftab_y [on_grid [expr {$middle_y - [dict get $strips rbank_ram1] - $halo - $ftab_height}] $row_height $core_bottom]

set places [dict create \
    rbank_ram2 [list $left_x $south_y MX] \
    rbank_ram3 [list $right_x $south_y MX] \
    rbank_ram0 [list $left_x $middle_y R0] \
    rbank_ram1 [list $right_x $middle_y R0] \
    cbuf_ram0 [list $left_x $upper_y MX] \
    cbuf_ram1 [list $right_x $upper_y MX] \
    cal_ram0 [list $cal0_x $cal_y R0] \
    cal_ram1 [list $cal1_x $cal_y R0] \
    ftab_ram [list $ftab_x $ftab_y R0]]

dict for {name place} $places {
    lassign $place x y orient
    set inst [dict get $macros $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Edge of a macro that carries its signal pins, bottom or top
proc pin_edge {inst} {
    set box [$inst getBBox]
    set bottom 0
    set top 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y - [$box yMin] < [$box yMax] - $y} {
            incr bottom
        } else {
            incr top
        }
    }
    return [expr {$bottom > $top ? "bottom" : "top"}]
}

# Halos as hard placement blockages, on the three sides without pins
# The strip along the pin edge is a soft blockage: global placement leaves it empty,
# and a fence there (global placement stage) then holds the macro's pin registers,
# read-data flops, ties and antenna diodes beside its pins.
dict for {name inst} $macros {
    set box [$inst getBBox]
    set depth [dbu [dict get $strips $name]]
    set x1 [expr {max([$box xMin] - [dbu $halo], [$core xMin])}]
    set x2 [expr {min([$box xMax] + [dbu $halo], [$core xMax])}]
    if {[pin_edge $inst] eq "bottom"} {
        set y1 [expr {max([$box yMin] - $depth, [$core yMin])}]
        set y2 [expr {min([$box yMax] + [dbu $halo], [$core yMax])}]
        odb::dbBlockage_create $block $x1 [$box yMin] $x2 $y2
        odb::dbBlockage_create $block $x1 $y1 [$box xMin] [$box yMin]
        odb::dbBlockage_create $block [$box xMax] $y1 $x2 [$box yMin]
        set strip [odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] [$box yMin]]
    } else {
        set y1 [expr {max([$box yMin] - [dbu $halo], [$core yMin])}]
        set y2 [expr {min([$box yMax] + $depth, [$core yMax])}]
        odb::dbBlockage_create $block $x1 $y1 $x2 [$box yMax]
        odb::dbBlockage_create $block $x1 [$box yMax] [$box xMin] $y2
        odb::dbBlockage_create $block [$box xMax] [$box yMax] $x2 $y2
        set strip [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $y2]
    }
    $strip setSoft
}

# Keep-out in the north-east corner: no cells, and no wires below the top metals
set keepout_box [list [dbu [expr {$core_right - $keepout}]] [dbu [expr {$core_top - $keepout}]] [$core xMax] [$core yMax]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Channel mouths
# The gaps between the macros of a row and the band strips beside the rows carry
# the clock trunk and the nets that cross a row. Soft blockages keep global
# placement from filling them, so that routing does not overflow there.
set mouths {}
foreach y [list $south_y $middle_y $upper_y] {
    lappend mouths [list [expr {$left_x + $wide_width + $halo}] $y [expr {$right_x - $halo}] [expr {$y + $wide_height}]]
    lappend mouths [list $core_left $y [expr {$left_x - $halo}] [expr {$y + $wide_height}]]
    lappend mouths [list [expr {$right_x + $wide_width + $halo}] $y $core_right [expr {$y + $wide_height}]]
}
lappend mouths [list [expr {$cal0_x + $cal_width + $halo}] $cal_y [expr {$cal1_x - $halo}] [expr {$cal_y + $cal_height}]]
foreach mouth $mouths {
    lassign $mouth x1 y1 x2 y2
    if {$x2 > $x1} {
        set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        $blockage setSoft
    }
}

# Checks (DR-09): in the core, orientation, halos, gaps and keep-out
set failures {}
set boxes [dict create]
dict for {name inst} $macros {
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b margin} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set eps 0.001
    return [expr {$ax1 - $margin < $bx2 - $eps && $bx1 < $ax2 + $margin - $eps && $ay1 - $margin < $by2 - $eps && $by1 < $ay2 + $margin - $eps}]
}
set keepout_um [list [expr {$core_right - $keepout}] [expr {$core_top - $keepout}] $core_right $core_top]
dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top} {
        lappend failures "$name lies outside the core"
    }
    if {[[dict get $macros $name] getOrient] ni {R0 MX}} {
        lappend failures "$name is turned ([[dict get $macros $name] getOrient])"
    }
    if {[overlap $box $keepout_um 0.0]} {
        lappend failures "$name overlaps the keep-out"
    }
    dict for {other other_box} $boxes {
        if {$other ne $name && [overlap $box $other_box $halo]} {
            lappend failures "$name is within its halo of $other"
        }
    }
}
set north_gap [expr {$cal1_x - $cal0_x - $cal_width}]
if {$gap < $min_gap} {
    lappend failures "the rows' gap is [format %.1f $gap] um (at least $min_gap)"
}
if {$north_gap < $min_gap} {
    lappend failures "the north-centre gap is [format %.1f $north_gap] um (at least $min_gap)"
}

set report [open $out/macros.rpt w]
dict for {name box} $boxes {
    puts $report [format "%-10s %-32s %-3s %8.2f %8.2f %8.2f %8.2f" $name [[[dict get $macros $name] getMaster] getName] \
        [[dict get $macros $name] getOrient] {*}$box]
}
dict for {name depth} $strips {
    puts $report [format "pin_strip_um %-10s %.2f" $name $depth]
}
puts $report [format "row_gap_um %.2f" $gap]
puts $report [format "north_gap_um %.2f" $north_gap]
puts $report [format "ingress_channel_um %.2f" [expr {$cal_y - $upper_y - $wide_height}]]
puts $report [format "egress_channel_um %.2f" [expr {$middle_y - $south_y - $wide_height}]]
puts $report "failures [llength $failures]"
foreach failure $failures {
    puts $report "  $failure"
}
close $report
if {[llength $failures]} {
    error "macro placement: [join $failures {; }]"
}

write_stage macros
