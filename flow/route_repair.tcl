# Repair on the final routes: the violations that the reroute after the extracted
# repair left. A first round repairs on the extracted wires and routes the design
# again along the kept global routes; a last round repairs the pins that are still
# over a slew or capacitance limit on those routes and routes only their nets again.

source $::env(FLOW_DIR)/load.tcl

read_db $out/eco.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

hold_port_nets
hold_delay_nets

# Forwarded-clock pins left out of repair (see the repair on the extracted wires)
set_false_path -hold -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]
set_false_path -setup -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]

proc worst_slack {corner delay} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
    return [get_property $path slack]
}
proc electrical_violations {} {
    set count 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        set report [report_check_types $kind -violators]
        incr count [llength [regexp -all -inline {VIOLATED} $report]]
    }
    return $count
}
proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup %.3f ns, hold %.3f ns" $label $corner [worst_slack $corner max] [worst_slack $corner min]]
    }
}

extract_corners route_repair_before
summary "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_repair_electrical_before.rpt

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}

# Scan input strings driven from beside their pads
# The clock tree stage puts each scan input's delay cells at its chain's first flop and
# holds the net into them, which the resizer then cannot buffer, so the pad itself drove
# that net across the core: in run R10 the host_rx_data[5] pad drove its receive
# register and a delay string 1,960 um away, 1.29 ns of slew at the pad's core pin at
# slow against its 1.2 ns. A held buffer beside each such pad now drives the string's
# first cell; the pad's net keeps its register and that buffer. The buffer adds delay
# on the scan input path only, whose shift hold had about 0.9 ns to spare at fast.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pad_buffers 0
set pad_diodes_moved 0
set pad_targets {}
foreach port [$block getBTerms] {
    if {![string match {host_rx_data*} [$port getName]]} {
        continue
    }
    set pad_output ""
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad_output [[$iterm getInst] findITerm p2c]
        }
    }
    if {$pad_output eq ""} {
        error "port [$port getName] reaches no pad"
    }
    set net [$pad_output getNet]
    lassign [$pad_output getAvgXY] found pad_x pad_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[$iterm getInst] isDoNotTouch]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $pad_x) + abs($y - $pad_y) >= 1000 * $dbu} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        lappend pad_targets [list $net $pad_x $pad_y $far]
    }
}

# Strings of repair buffers on late paths taken out
# repair_timing can leave long strings of single-load buffers in series on a path it
# then fails to close: in run R20 the worst setup path at slow (-0.374 ns, from the
# host receive queue's read pointer into the segmenter) passed 44 such rebuffer
# cells, about 5.3 ns, each driving 3 to 20 fF. On every path under the slack limit,
# each run of at least min_run rebuffer cells in series, each driving only the next,
# is removed, so that the run's first driver drives its far end and the repairs below
# size that net again. Removed inside the incremental global route, the buffers
# stopped it (GRT-0703, no segment at a pin position), so they go before it, and the
# pin at each string's far end is connected again inside it, which makes the global
# route route that net anew. Returns the far-end pins.
proc remove_repair_strings {slack_limit min_run} {
    set block [ord::get_db_block]
    set names [dict create]
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $slack_limit] {
        set run {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$pin instance]
            set name [get_full_name $inst]
            set cell [$block findInst $name]
            set single 0
            if {$cell ne "NULL" && [string match rebuffer* $name] && ![$cell isDoNotTouch]
                    && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                set net [[$cell findITerm X] getNet]
                set single [expr {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
            }
            if {$single} {
                lappend run $name
                continue
            }
            if {[llength $run] >= $min_run && ![dict exists $names [lindex $run 0]]} {
                foreach member $run {
                    dict set names $member 1
                }
                # The load of the string's last buffer
                set last [$block findInst [lindex $run end]]
                foreach iterm [[[$last findITerm X] getNet] getITerms] {
                    if {[$iterm getInst] ne $last} {
                        lappend ends [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                    }
                }
            }
            set run {}
        }
    }
    set removed [dict keys $names]
    # remove_buffers with no argument would take out every buffer, the clock tree's too
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    puts "repair string buffers removed: [llength $removed], strings: [llength $ends]"
    return $ends
}
set string_ends [remove_repair_strings 0.0 8]

# Repairs on the extracted final wires
# The margins are small: the wires of unchanged nets stay as they are, and a changed
# net is routed again along a route of about its former length.
global_route -start_incremental
# The far ends of the removed strings, connected again so that their nets are routed anew
# (a far end that was itself a removed buffer is gone, and its string's far end serves)
foreach end $string_ends {
    lassign $end inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}
# No buf_1 from here: a buffer sized on a global route drives the net as routed again,
# with its antenna diodes. In the closing run a buf_1 that this repair put on an SPI
# write data net read 404 fF at sign-off (limit 300) and 2.55 ns of slew.
set_dont_use sg13g2_buf_1
# The buffers beside the pads, placed by the legalisation below
hold_delay_nets 0
foreach target $pad_targets {
    lassign $target net pad_x pad_y far
    foreach iterm $far {
        set inst [$iterm getInst]
        # The cell's name differs from its net's, or the net's nodes in the parasitics
        # read as pins of the cell (STA-1652)
        set name scan_in_pad_[incr pad_buffers]
        set cell [odb::dbInst_create $block $pad_buffer_master ${name}_buffer]
        $cell setLocation [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 10 * $dbu)}] \
            [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $inst setDoNotTouch 1
        $cell setDoNotTouch 1
    }
    # The antenna diodes of the former long route go with it to the buffer's net: in
    # the first trial of this step (T4 on run R10's database), diodes left at the far
    # delay cell kept the pad's net 1,900 um long. Taken out instead, they crashed the
    # antenna repair after the reroute (trials T5 and T6).
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $pad_x) + abs($y - $pad_y) >= 1000 * $dbu} {
            $iterm disconnect
            $iterm connect $output
            incr pad_diodes_moved
        }
    }
}
global_connect
hold_delay_nets
puts "scan input pad buffers: $pad_buffers, far antenna diodes moved to their nets: $pad_diodes_moved"

# Weak drivers on late paths, sized while every net still has its extracted
# parasitics (see load.tcl); the resizer's own repairs follow
for {set round 0} {$round < 2} {incr round} {
    puts "cells sized up on late paths: [size_up_late_paths 0.05 0.25]"
}
for {set round 0} {$round < 2} {incr round} {
    size_up_reset_assertion 0.05 0.25
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
hold_clock_muxes
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.03
hold_clock_muxes 0

# Legal places for new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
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
global_connect
hold_delay_nets 0

# Changed cells and the nets on them
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
global_route -end_incremental -congestion_report_file $out/route_repair_congestion.rpt
puts "cells new or resized: $changed; nets with new global routes: [dict size $touched]"

# Every signal wire taken out, the global routes kept
# Routing the changed nets among the old wires left the router 710,000 violations at
# 30 % of its first pass (a trial on run R4), and wires read back from the database
# stop it on slanted joins at off-grid pins (DRT-1010). Routed again along the same
# global routes, the unchanged nets come out about as they were.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set route_options [list -output_drc $out/route_repair_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas -report_file $out/route_repair_antennas.rpt]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_options
}
puts "antenna rounds: $round"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# A last round on the final routes
# The reroute above moves wires, and in run R10 it left two pins over their limits
# that the repair had not seen there: a net into an SRAM write-data flop (2.58 ns of
# slew against 2.51) and a fan-out buffer (305 fF against 300). A separate session
# extracts the routes as written here and lists every pin still over a slew or
# capacitance limit; their drivers are then sized up or buffered here, and only the
# nets on changed cells are routed again, in this session: a routed database read
# back stops the router on slanted joins at off-grid pins (DRT-1010), and an
# extraction in this session would drop the router's patches from every net.
write_db $out/route_repair_routed.odb
exec openroad -no_init -exit -threads $::env(THREADS) -log $out/route_repair_check.log \
    $::env(FLOW_DIR)/route_repair_check.tcl
set violators {}
set violator_file [open $out/route_repair_violators.txt]
foreach line [split [read $violator_file] "\n"] {
    if {$line ne ""} {
        lappend violators $line
    }
}
close $violator_file
puts "pins over a limit on the final routes: [llength $violators]"
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}
set last_sized 0
set last_buffered 0
set last_skipped {}
if {[llength $violators]} {
    global_route -start_incremental
    set done [dict create]
    foreach line $violators {
        lassign $line kind pin_name net_name
        if {[dict exists $done $net_name]} {
            continue
        }
        set sta_net [get_nets -quiet $net_name]
        if {$sta_net eq ""} {
            error "no net $net_name for $pin_name"
        }
        set net [sta::sta_to_db_net $sta_net]
        dict set done $net_name 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # Pads, SRAMs and clock cells are not changed here
        if {$driver eq "" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]
                || [regexp {^(sg13g2_IOPad|RM_IHPSG13|sg13g2_s?lgcp)} [[[$driver getInst] getMaster] getName]]
                || [regexp {^clk} [[$driver getInst] getName]]} {
            lappend last_skipped $pin_name
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set larger [larger_master $master]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && $larger ne ""} {
            # A buffer or inverter: the next larger size
            set sta_driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
            if {$sta_driver eq ""} {
                error "no driver of $net_name"
            }
            replace_cell [$sta_driver instance] $larger
            incr last_sized
        } else {
            # A logic cell: a buffer beside it takes the net
            lassign [$driver getAvgXY] found x y
            insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name last_repair_[incr last_buffered]_buffer -net_name last_repair_${last_buffered}
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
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
    global_connect
    set last_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set last_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $last_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_options
    for {set round 0} {$round < 3 && [check_antennas -report_file $out/route_repair_antennas.rpt]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 3
        detailed_route {*}$route_options
    }
    puts "last round: $last_sized cells sized up, $last_buffered buffers, [dict size $last_nets] nets routed again, antenna rounds $round"
    if {![design_is_routed]} {
        error "the design has unrouted nets"
    }
}
if {[llength $last_skipped]} {
    puts "last round: pins on held nets or drivers, not repaired: [join $last_skipped {, }]"
}
file delete $out/route_repair_routed.odb

write_stage route_repair

extract_corners route_repair_after
summary "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_repair_electrical.rpt
set markers 0
set drc [open $out/route_repair_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $drc
set report [open $out/route_repair.rpt w]
puts $report "cells new or resized: $changed"
puts $report "nets with new global routes: [dict size $touched]"
puts $report "router markers: $markers"
puts $report "scan input pad buffers: $pad_buffers (far antenna diodes moved to their nets: $pad_diodes_moved)"
puts $report "pins over a limit before the last round: [llength $violators]"
puts $report "last round: $last_sized cells sized up, $last_buffered buffers"
puts $report "last round, not repaired (held): [llength $last_skipped] [join $last_skipped { }]"
foreach corner {slow fast} {
    puts $report [format "%s setup: worst slack %.3f ns" $corner [worst_slack $corner max]]
    puts $report [format "%s hold: worst slack %.3f ns" $corner [worst_slack $corner min]]
}
close $report
