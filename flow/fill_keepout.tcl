# Wires that the metal fill keeps clear of: clock nets and nets on late paths, fill_keepout.txt

source $::env(FLOW_DIR)/load.tcl

read_db $out/final.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $out/final_$corner.spef
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Nets whose worst setup slack is under this keep the fill away
# A path with less has every net in this list, since a net's slack is that of the worst
# path through it. With every fill square in the extraction as grounded metal, the
# largest loss of setup slack at any functional endpoint of run R11 was 0.674 ns; with
# the fill kept clear of this list on the same layout, endpoints that had 1.0 to 1.5 ns
# lost up to 0.574 ns (design record Metal fill in the extraction).
set slack_limit 1.0

# Worst setup slack through a net's driver, in ns; none for an unconstrained net
proc driver_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [$iterm getName]]
            return [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
        }
    }
    foreach bterm [$net getBTerms] {
        set port [get_ports -quiet [$bterm getName]]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            return [get_property $port slack_max]
        }
    }
    return ""
}

proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [$iterm getName]]
            return [expr {$pin ne "" && [llength [get_property $pin clocks]] > 0}]
        }
    }
    return 0
}

# A via's landing as a square of the layer's width around its centre
proc write_landing {file layer x y} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2.0 / $::dbu}]
    set x [expr {$x / double($::dbu)}]
    set y [expr {$y / double($::dbu)}]
    puts $file [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

# Wire segments and via landings of one net, in um, one line each: layer and box
# Widths are the layer's default: the keep-out is more than a micron wider either way.
# The router writes each segment as a path of its own, so a segment joins two points
# of one path; a via lands on both its layers at the path's last point.
proc write_wires {file net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    set count 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne ""} {
                lassign $last x1 y1
                lassign $point x2 y2
                set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
                puts $file [format "%s %.3f %.3f %.3f %.3f" $layer [expr {(min($x1, $x2) - $half) / double($::dbu)}] \
                    [expr {(min($y1, $y2) - $half) / double($::dbu)}] [expr {(max($x1, $x2) + $half) / double($::dbu)}] \
                    [expr {(max($y1, $y2) + $half) / double($::dbu)}]]
                incr count
            }
            set last $point
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA && $last ne ""} {
            set via [$decoder getTechVia]
            lassign $last x y
            foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
                set name [$side getName]
                write_landing $file $name $x $y
                if {$name ne $layer} {
                    set next $name
                }
            }
            set layer $next
            incr count
        } elseif {$opcode == $::odb::dbWireDecoder_VIA && $last ne ""} {
            set via [$decoder getVia]
            lassign $last x y
            foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
                set name [$side getName]
                write_landing $file $name $x $y
                if {$name ne $layer} {
                    set next $name
                }
            }
            set layer $next
            incr count
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $count
}

set file [open $out/fill_keepout.txt w]
puts $file "# Generated by flow/fill_keepout.tcl from final.odb; do not edit"
puts $file "# layer xmin ymin xmax ymax (um)"
set clocks 0
set late 0
set signals 0
set shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr signals
    if {[clock_net $net]} {
        incr clocks
    } else {
        set slack [driver_slack $net]
        if {$slack eq "" || $slack >= $slack_limit} {
            continue
        }
        incr late
    }
    incr shapes [write_wires $file $net]
}
close $file
if {!$clocks || !$late || !$shapes} {
    error "fill keep-out: $clocks clock nets, $late late nets, $shapes shapes"
}
set report [open $out/fill_keepout.rpt w]
puts $report "nets: $signals; kept clear of fill: $clocks clock nets, $late nets under $slack_limit ns setup slack; shapes: $shapes"
close $report
puts "fill keep-out: $signals nets; $clocks clock nets, $late nets under $slack_limit ns; $shapes shapes"
