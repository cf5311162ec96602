# DC current density on the supply grid against the technology LEF's DCCURRENTDENSITY

source [file join [file dirname [info script]] views.tcl]

# Limit: each layer's and cut layer's own DCCURRENTDENSITY; the worst ratio may reach 1
set ratio_limit 1.0
# Currents: the sign-off command's ir/NET.current.csv, or else this session's own analysis
set current_dir [expr {[info exists ::env(MEASURE_CURRENT_DIR)] ? $::env(MEASURE_CURRENT_DIR) : ""}]
set out_dir [expr {[info exists ::env(MEASURE_OUT)] ? $::env(MEASURE_OUT) : "build/measure"}]
# The sign-off command's power and drop analysis runs at the typical corner by default
set corner typ_1p20V_25C
set sdc constraints/beaumaris_func.sdc
# Rectangles are filed in square bins of this side (um) for the search
set bin_um 20.0

# DCCURRENTDENSITY AVERAGE of every layer in a LEF: a single value, or a table
# over WIDTH (routing layers) or CUTAREA (cut layers) with its TABLEENTRIES
proc read_current_limits {path} {
    set stream [open [need_file $path]]
    set text [read $stream]
    close $stream
    set limits [dict create]
    # Layer blocks, line by line (a regular expression with a back reference is far too slow here)
    set blocks [dict create]
    set name ""
    foreach line [split $text \n] {
        set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
        if {$name eq "" && [lindex $words 0] eq "LAYER" && [llength $words] == 2} {
            set name [lindex $words 1]
            set body ""
        } elseif {$name ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $name} {
            dict set blocks $name $body
            set name ""
        } elseif {$name ne ""} {
            append body " " [join $words " "]
        }
    }
    dict for {name body} $blocks {
        set statements [lmap statement [split $body ";"] {string trim $statement}]
        for {set i 0} {$i < [llength $statements]} {incr i} {
            set words [lindex $statements $i]
            if {[lindex $words 0] ne "DCCURRENTDENSITY" || [lindex $words 1] ne "AVERAGE"} {
                continue
            }
            if {[string is double -strict [lindex $words 2]]} {
                dict set limits $name [list single [lindex $words 2]]
                continue
            }
            set keys [lrange $words 3 end]
            set entries [lindex $statements [incr i]]
            if {[lindex $entries 0] ne "TABLEENTRIES" || [llength $entries] - 1 != [llength $keys]} {
                error "$path: layer $name has a DCCURRENTDENSITY table that cannot be read"
            }
            dict set limits $name [list [string tolower [lindex $words 2]] $keys [lrange $entries 1 end]]
        }
    }
    if {[dict size $limits] == 0} {
        error "$path gives no DCCURRENTDENSITY"
    }
    return $limits
}

# Limit for a width (um) or cut area (um2): the entry of the largest key not above it
proc current_limit {layer size} {
    if {![dict exists $::limits $layer]} {
        error "the technology LEF gives $layer no DCCURRENTDENSITY"
    }
    lassign [dict get $::limits $layer] kind keys values
    if {$kind eq "single"} {
        return $keys
    }
    set limit [lindex $values 0]
    foreach key $keys value $values {
        if {$size >= $key} {
            set limit $value
        }
    }
    return $limit
}

# Rectangles of a net, filed by layer and bin: wires, via landings and the supply
# pins of macros, pads and bond pads (standard-cell rails lie under the follow-pins)
proc file_rectangle {layer x1 y1 x2 y2 payload} {
    global bins bin_um
    set rectangle [list $x1 $y1 $x2 $y2 $payload]
    for {set i [expr {int(floor($x1 / $bin_um))}]} {$i <= int(floor($x2 / $bin_um))} {incr i} {
        for {set j [expr {int(floor($y1 / $bin_um))}]} {$j <= int(floor($y2 / $bin_um))} {incr j} {
            dict lappend bins $layer,$i,$j $rectangle
        }
    }
}

proc index_net {net} {
    global bins dbu
    set bins [dict create]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set x1 [expr {[$wire xMin] / $dbu}]
            set y1 [expr {[$wire yMin] / $dbu}]
            set x2 [expr {[$wire xMax] / $dbu}]
            set y2 [expr {[$wire yMax] / $dbu}]
            if {![$wire isVia]} {
                file_rectangle [[$wire getTechLayer] getName] $x1 $y1 $x2 $y2 wire
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            set cuts 0
            set cut_area 0.0
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                    set cut_area [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
                } else {
                    file_rectangle [$layer getName] $x1 $y1 $x2 $y2 wire
                }
            }
            if {$cuts > 0} {
                file_rectangle $cut_layer $x1 $y1 $x2 $y2 [list $cut_layer $wire $cuts $cut_area]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isCore]} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            file_rectangle [$layer getName] [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
                [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}] pin
        }
    }
}

# Rectangles on a layer that meet a box (a point when the corners are equal)
proc rectangles_at {layer x1 y1 {x2 ""} {y2 ""}} {
    global bins bin_um
    if {$x2 eq ""} {
        set x2 $x1
        set y2 $y1
    }
    set found {}
    for {set i [expr {int(floor($x1 / $bin_um))}]} {$i <= int(floor($x2 / $bin_um))} {incr i} {
        for {set j [expr {int(floor($y1 / $bin_um))}]} {$j <= int(floor($y2 / $bin_um))} {incr j} {
            if {![dict exists $bins $layer,$i,$j]} {
                continue
            }
            foreach rectangle [dict get $bins $layer,$i,$j] {
                lassign $rectangle rx1 ry1 rx2 ry2
                if {$x2 >= $rx1 - 1e-6 && $x1 <= $rx2 + 1e-6 && $y2 >= $ry1 - 1e-6 && $y1 <= $ry2 + 1e-6} {
                    lappend found $rectangle
                }
            }
        }
    }
    return $found
}

# Worst ratio by layer: ratio, current (mA), limit, place
proc note_ratio {layer ratio current limit place} {
    global worst
    if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $ratio $current $limit $place]
    }
}

proc judge_net {net_name csv} {
    global worst cut_between
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "$csv: the database has no net $net_name"
    }
    index_net $net
    set stream [open [need_file $csv]]
    set header [gets $stream]
    if {[llength [split $header ,]] != 7} {
        error "$csv: the header does not have the seven columns of a segment file"
    }
    set segments 0
    set unjudged_wires 0
    set via_currents [dict create]
    set unjudged_vias 0
    set unjudged_current 0.0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            error "$csv: line [expr {$segments + 2}] cannot be read: $line"
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        foreach value [list $x0 $y0 $x1 $y1 $current] {
            if {![string is double -strict $value]} {
                error "$csv: line [expr {$segments + 2}] cannot be read: $line"
            }
        }
        incr segments
        set milliamps [expr {abs($current) * 1000.0}]

        if {$layer0 eq $layer1} {
            # Wire: the widest rectangle under the segment's middle, across its direction;
            # a segment from a cell's pin to its rail is judged on the rail
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set under [rectangles_at $layer0 $x $y]
            if {[llength $under] == 0} {
                set under [concat [rectangles_at $layer0 $x0 $y0] [rectangles_at $layer0 $x1 $y1]]
            }
            set width 0.0
            foreach rectangle $under {
                lassign $rectangle rx1 ry1 rx2 ry2
                if {$y0 == $y1 && $x0 != $x1} {
                    set across [expr {$ry2 - $ry1}]
                } elseif {$x0 == $x1 && $y0 != $y1} {
                    set across [expr {$rx2 - $rx1}]
                } else {
                    set across [expr {min($rx2 - $rx1, $ry2 - $ry1)}]
                }
                set width [expr {max($width, $across)}]
            }
            if {$width <= 0.0} {
                incr unjudged_wires
                set unjudged_current [expr {max($unjudged_current, $milliamps)}]
                continue
            }
            set limit [current_limit $layer0 $width]
            note_ratio $layer0 [expr {$milliamps / $width / $limit}] $milliamps $limit \
                "[format %.3f $x] [format %.3f $y] width [format %.3f $width]"
            continue
        }

        # Via: the array nearest the segment's middle among those that meet the
        # segment's box; the currents of its segments are added up
        if {![dict exists $cut_between $layer0,$layer1]} {
            error "$csv: line [expr {$segments + 1}] joins $layer0 and $layer1, which no cut layer joins"
        }
        set cut_layer [dict get $cut_between $layer0,$layer1]
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set via ""
        set nearest ""
        foreach rectangle [rectangles_at $cut_layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] {
            lassign $rectangle rx1 ry1 rx2 ry2 payload
            set distance [expr {hypot(($rx1 + $rx2) / 2.0 - $x, ($ry1 + $ry2) / 2.0 - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set via $payload
            }
        }
        if {$via eq ""} {
            incr unjudged_vias
            set unjudged_current [expr {max($unjudged_current, $milliamps)}]
            continue
        }
        dict set via_currents $via [expr {([dict exists $via_currents $via] ? [dict get $via_currents $via] : 0.0) + $milliamps}]
    }
    close $stream
    if {$segments == 0} {
        error "$csv holds no segments"
    }

    # Cut layers: the kit gives each limit per cut, so an array's current is shared by its cuts
    dict for {via milliamps} $via_currents {
        lassign $via cut_layer wire cuts cut_area
        set limit [current_limit $cut_layer $cut_area]
        set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $::dbu}]
        note_ratio $cut_layer [expr {$milliamps / $cuts / $limit}] [expr {$milliamps / $cuts}] $limit \
            "[format %.3f $x] [format %.3f $y] cuts $cuts"
    }
    measure_line current_segments $net_name $segments not_judged_wires $unjudged_wires \
        not_judged_vias $unjudged_vias not_judged_largest_ma [format %.4f $unjudged_current] \
        "(segments on no wire, via or macro, pad or bond pad pin of the net)"
}

proc measure {} {
    global limits worst cut_between current_dir out_dir corner sdc dbu ratio_limit
    set limits [read_current_limits $::platform/lef/sg13g2_tech.lef]
    read_physical_views
    read_db [need_file $::env(MEASURE_DB)]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Cut layer between each pair of routing layers
    set cut_between [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT"} {
            set below [[$layer getLowerLayer] getName]
            set above [[$layer getUpperLayer] getName]
            dict set cut_between $below,$above [$layer getName]
            dict set cut_between $above,$below [$layer getName]
        }
    }

    # Core supplies: power and ground nets that reach a standard cell
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isCore]} {
                lappend nets [$net getName]
                break
            }
        }
    }
    if {[llength $nets] == 0} {
        error "no supply net reaches a standard cell"
    }

    # Segment files
    set files [dict create]
    if {$current_dir ne ""} {
        foreach net $nets {
            dict set files $net [need_file $current_dir/$net.current.csv]
        }
        measure_line current_source "sign-off segment currents from $current_dir"
    } else {
        read_corner_liberty $corner
        read_sdc [need_file $sdc]
        set_propagated_clock [all_clocks]
        file mkdir $out_dir
        foreach net $nets {
            set csv $out_dir/$net.current.csv
            file delete $csv
            analyze_power_grid -net $net -enable_em -em_outfile $csv
            dict set files $net [need_file $csv]
        }
        measure_line current_source "this session's analyze_power_grid at $corner, default activity, no parasitics (an estimate)"
    }

    set worst [dict create]
    dict for {net csv} $files {
        judge_net $net $csv
    }

    # Each layer and cut layer that carries current, then the worst of all
    set failed 0
    set overall 0.0
    foreach layer [lsort [dict keys $worst]] {
        lassign [dict get $worst $layer] ratio milliamps limit place
        set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "mA_per_cut" : "mA_per_um"}]
        set verdict [expr {$ratio <= $ratio_limit ? "PASS" : "FAIL"}]
        measure_line current_density_ratio $layer [format %.4f $ratio] limit $ratio_limit $verdict \
            current_ma [format %.4f $milliamps] density_limit $limit $unit at $place
        set overall [expr {max($overall, $ratio)}]
        if {$verdict ne "PASS"} {
            set failed 1
        }
    }
    if {[dict size $worst] == 0} {
        error "no segment could be judged"
    }
    measure_line current_density_worst_ratio [format %.4f $overall] limit $ratio_limit [expr {$failed ? "FAIL" : "PASS"}]
    return $failed
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line current_density_worst_ratio ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
