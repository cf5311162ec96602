# Global placement, timing- and routability-driven

source $::env(FLOW_DIR)/load.tcl

read_db $out/grid.odb
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

hold_port_nets

# Target density
# Cells spread over the area that macros, halos and the keep-out leave free, with
# 15% headroom for the buffers that repair and the clock tree add.
set headroom 0.15
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
# The core less its hard blockages (macros with their halos, the keep-out); the rows,
# cut around the macros, would count the macros twice
set core [$block getCoreArea]
set free_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set free_area [expr {$free_area - ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
    }
}
set density [expr {min(0.9, $cell_area / $free_area + $headroom)}]
puts "placement density [format %.3f $density] (cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2)"

# Fences along the SRAM pin edges
# A read-data flop far from its macro loaded A_DOUT beyond the Liberty limit, and
# held BIST inputs tied from afar broke the antenna rule (sign-off run S3). Each
# macro's pin registers and read-data flops (cells of its wrapper on its pins, see
# pin_cells) and the ties on its pins are fenced in a strip along its pin edge, which a soft
# blockage kept empty in global placement. These cells, and the antenna diodes that
# global routing puts beside each pin, must fit its rows at the core's placement
# density. Each member stands fixed beside its pin, inside its strip, while the
# other cells are placed around it; the fences are made after that, since the
# global placer counts every fixed cell of the core against each region's room
# (GPL-0304). Legal placement then spreads the members inside their fences.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_area [expr {[$diode getWidth] * double([$diode getHeight])}]
set site [core_site]
set row_height [$site getHeight]
set fence_report {}
# Cells that belong beside a macro pin: on the pin's net, a cell of the wrapper or a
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
set fences {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set wrapper [regsub {\.u_macro$} [$inst getName] {}]
    set members [dict create]
    set pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        # A pin register, read-data flop or tie is alone on its pin's net; the clock pin's
        # net reaches every flop
        if {[llength [$net getITerms]] != 2} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach cell [pin_cells $inst $net $wrapper] {
            dict set members [$cell getName] [list $cell $pin_x]
        }
    }
    set area [expr {$pins * $diode_area}]
    dict for {name member} $members {
        set master [[lindex $member 0] getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    # The soft blockage along the pin edge, and the whole rows inside it
    set box [$inst getBBox]
    set strip ""
    foreach blockage [$block getBlockages] {
        set area_box [$blockage getBBox]
        if {[$blockage isSoft] && [$area_box xMin] == [$box xMin] && [$area_box xMax] == [$box xMax] \
                && ([$area_box yMax] == [$box yMin] || [$area_box yMin] == [$box yMax])} {
            set strip $area_box
        }
    }
    if {$strip eq ""} {
        error "[$inst getName]: no soft blockage along its pin edge"
    }
    set y1 [$strip yMax]
    set y2 [$strip yMin]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$strip yMin] && [$row_box yMax] <= [$strip yMax] \
                && [$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax]} {
            set y1 [expr {min($y1, [$row_box yMin])}]
            set y2 [expr {max($y2, [$row_box yMax])}]
        }
    }
    set rows [expr {($y2 - $y1) / $row_height}]
    set fill [expr {$area / (double([$box xMax] - [$box xMin]) * ($y2 - $y1))}]
    if {$rows < 1 || $fill > $density} {
        error [format "%s: %.0f um2 of cells and diodes in %d rows along the pin edge, above the placement density %.3f" \
            [$inst getName] [expr {$area / $dbu / $dbu}] $rows $density]
    }
    set fence_y [expr {($y1 + $y2) / 2}]
    dict for {name member} $members {
        lassign $member cell pin_x
        set master [$cell getMaster]
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
        $cell setLocation $x [expr {$fence_y - [$master getHeight] / 2}]
        $cell setPlacementStatus FIRM
    }
    lappend fences [list $wrapper [list [$box xMin] $y1 [$box xMax] $y2] [dict values $members]]
    lappend fence_report [format "%s: %d cells, %d pins, %d rows (%.1f um), filled to %.3f" $wrapper \
        [dict size $members] $pins $rows [expr {$rows * $row_height / double($dbu)}] $fill]
}
puts [join $fence_report "\n"]

global_placement -timing_driven -routability_driven -density $density -skip_io

foreach fence $fences {
    lassign $fence wrapper box members
    set region [odb::dbRegion_create $block ${wrapper}_pin_edge]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${wrapper}_pin_edge]
    foreach member $members {
        set cell [lindex $member 0]
        $group addInst $cell
        $cell setPlacementStatus PLACED
    }
}

write_stage global_place
