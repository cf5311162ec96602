# Scan chains stitched by placement, with lockup latches and the test-mode output muxes

source $::env(FLOW_DIR)/load.tcl

read_db $out/global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Eight chains, as the plan has them (scan_in[k] = host_rx_data[k], scan_out[k] = host_tx_data[k])
set chain_count 8

# Pad instance of a port
proc pad_of_port {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $port reaches no pad"
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set test_mode_net [[[pad_of_port test_mode] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
    error "the test_mode pad drives nothing"
}

# Clock domain of a register pin
# The clock is traced back through buffers, inverters, clock gates and the functional
# side of the test clock muxes to its source port. In shift mode every domain runs on
# clk_core, but through a tree of its own, so a chain that crosses roots needs a lockup.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Root and inversion of a clock net, kept per net since a root net has thousands of loads
proc net_domain {net} {
    if {[info exists ::net_domain($net)]} {
        return $::net_domain($net)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set domain [list [$net getName] 0]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set domain [list [[[$inst findITerm pad] getNet] getName] 0]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set domain [net_domain [[$inst findITerm A] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lassign [net_domain [[$inst findITerm A] getNet]] root inverted
            set domain [list $root [expr {!$inverted}]]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set domain [net_domain [[$inst findITerm CLK] getNet]]
        } elseif {[string match sg13g2_mux2_* $master] && [[$inst findITerm S] getNet] eq $::test_mode_net} {
            set domain [net_domain [[$inst findITerm A0] getNet]]
        } else {
            set domain [list [$inst getName] 0]
        }
    }
    set ::net_domain($net) $domain
    return $domain
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "no scan flops: the scan stage has not run"
}

# Location, root and edge of each flop
foreach inst $flops {
    set flop_location($inst) [pin_location [$inst findITerm CLK]]
    lassign [net_domain [[$inst findITerm CLK] getNet]] root inverted
    set flop_root($inst) $root
    set flop_falling($inst) $inverted
}

# Synchroniser pairs
# A first stage (named *meta*) is always followed in its chain by its own second
# stage, so that its output feeds one flop only and no chain ends on it.
set d_readers [dict create]
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        dict lappend d_readers $net $inst
    }
}
set paired [dict create]
set units {}
foreach inst $flops {
    if {[dict exists $paired $inst]} {
        continue
    }
    set unit [list $inst]
    if {[string match *meta* [$inst getName]]} {
        set q [[$inst findITerm Q] getNet]
        set second ""
        if {$q ne "NULL" && [dict exists $d_readers $q]} {
            foreach reader [dict get $d_readers $q] {
                if {$flop_root($reader) eq $flop_root($inst) && $flop_falling($reader) == $flop_falling($inst)} {
                    set second $reader
                    break
                }
            }
        }
        if {$second eq ""} {
            puts "Warning: synchroniser stage [$inst getName] has no second stage in its domain"
        } else {
            lappend unit $second
            dict set paired $second 1
        }
    }
    lappend units $unit
}
# A second stage can come up before its first stage in the list above
set units [lmap unit $units {
    if {[llength $unit] == 1 && [dict exists $paired [lindex $unit 0]]} {
        continue
    }
    set unit
}]

# Units by domain: a domain is a clock root and an edge
set domains [dict create]
foreach unit $units {
    set head [lindex $unit 0]
    dict lappend domains [list $flop_root($head) $flop_falling($head)] $unit
}

proc unit_cycles {unit} {
    return [llength $unit]
}

proc unit_entry {unit} {
    return $::flop_location([lindex $unit 0])
}

proc unit_exit {unit} {
    return $::flop_location([lindex $unit end])
}

proc cycles_of {units} {
    set total 0
    foreach unit $units {
        incr total [unit_cycles $unit]
    }
    return $total
}

proc centroid {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        lassign [unit_entry $unit] ux uy
        set x [expr {$x + $ux}]
        set y [expr {$y + $uy}]
    }
    set count [llength $units]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Shift cycles
# A falling-edge flop behind a rising-edge one takes its bit in the same cycle and adds
# no shift cycle, and so does one at the head of a chain, behind the tester's input.
set rising_cycles 0
set falling_domains {}
dict for {domain members} $domains {
    if {[lindex $domain 1]} {
        lappend falling_domains $domain
    } else {
        incr rising_cycles [cycles_of $members]
    }
}
set base_length [expr {$rising_cycles / $chain_count}]
set longer_chains [expr {$rising_cycles % $chain_count}]
set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend targets [expr {$base_length + ($chain < $longer_chains)}]
}

# The largest domain is shared out by region; every other rising-edge domain stays whole in one chain
set main_domain ""
set main_cycles 0
dict for {domain members} $domains {
    if {![lindex $domain 1] && [cycles_of $members] > $main_cycles} {
        set main_domain $domain
        set main_cycles [cycles_of $members]
    }
}
set small_domains {}
dict for {domain members} $domains {
    if {![lindex $domain 1] && $domain ne $main_domain} {
        lappend small_domains [list $domain [cycles_of $members]]
    }
}
set small_domains [lsort -integer -decreasing -index 1 $small_domains]
if {[llength $small_domains] > $chain_count} {
    error "[llength $small_domains] clock domains besides the largest: more than one a chain"
}

# Regions: recursive bisection across the longer side, each part sized to its chains' targets
proc split_region {units targets} {
    if {[llength $targets] == 1} {
        return [list $units]
    }
    set half [expr {[llength $targets] / 2}]
    set first_targets [lrange $targets 0 $half-1]
    set want [tcl::mathop::+ {*}$first_targets]
    set xs [lmap unit $units {lindex [unit_entry $unit] 0}]
    set ys [lmap unit $units {lindex [unit_entry $unit] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap unit $units {list [lindex [unit_entry $unit] $axis] $unit}]
    set first {}
    set second {}
    set taken 0
    foreach item [lsort -real -index 0 $keyed] {
        set unit [lindex $item 1]
        if {$taken < $want} {
            lappend first $unit
            incr taken [unit_cycles $unit]
        } else {
            lappend second $unit
        }
    }
    return [concat [split_region $first $first_targets] [split_region $second [lrange $targets $half end]]]
}

# Equal regions first, to find where each small domain belongs
set main_units [dict get $domains $main_domain]
set trial_regions [split_region $main_units $targets]
set region_domain [lrepeat $chain_count ""]
foreach small $small_domains {
    lassign $small domain cycles
    set place [centroid [dict get $domains $domain]]
    set best ""
    for {set region 0} {$region < $chain_count} {incr region} {
        if {[lindex $region_domain $region] ne "" || [lindex $targets $region] <= $cycles} {
            continue
        }
        set gap [distance $place [centroid [lindex $trial_regions $region]]]
        if {$best eq "" || $gap < $best_gap} {
            set best $region
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "clock domain [lindex $domain 0] ($cycles flops) fits in no chain"
    }
    lset region_domain $best $domain
}

# Final regions, each leaving room for its small domain
set region_targets {}
for {set region 0} {$region < $chain_count} {incr region} {
    set domain [lindex $region_domain $region]
    set room [lindex $targets $region]
    if {$domain ne ""} {
        set room [expr {$room - [cycles_of [dict get $domains $domain]]}]
    }
    lappend region_targets $room
}
set regions [split_region $main_units $region_targets]

# Nearest-neighbour order from a start point
proc nearest_order {units start} {
    set remaining $units
    set entries [lmap unit $units {unit_entry $unit}]
    lassign $start x y
    set ordered {}
    while {[llength $remaining] > 0} {
        set best 0
        set best_gap Inf
        set index 0
        foreach entry $entries {
            set gap [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
            incr index
        }
        set unit [lindex $remaining $best]
        lappend ordered $unit
        lassign [unit_exit $unit] x y
        set remaining [lreplace $remaining $best $best]
        set entries [lreplace $entries $best $best]
    }
    return $ordered
}

# Chains matched to regions from south to north by their scan-in pads
set pad_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_pad [pad_of_port "host_rx_data\[$chain\]"]
    lappend pad_order [list $chain [lindex [pin_location [$in_pad findITerm p2c]] 1]]
}
set pad_order [lsort -real -index 1 $pad_order]
set region_order {}
for {set region 0} {$region < $chain_count} {incr region} {
    set members [lindex $regions $region]
    set domain [lindex $region_domain $region]
    if {$domain ne ""} {
        set members [concat $members [dict get $domains $domain]]
    }
    lappend region_order [list $region [lindex [centroid $members] 1]]
}
set region_order [lsort -real -index 1 $region_order]
foreach pad $pad_order region $region_order {
    set chain_region([lindex $pad 0]) [lindex $region 0]
}

# Falling-edge domains lead the chain that holds their root's rising edge
set chain_falling [lrepeat $chain_count {}]
foreach domain $falling_domains {
    set root [lindex $domain 0]
    set home ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[lindex [lindex $region_domain $chain_region($chain)] 0] eq $root} {
            set home $chain
        }
    }
    if {$home eq ""} {
        error "falling-edge domain $root has no rising-edge flops to follow"
    }
    lset chain_falling $home [concat [lindex $chain_falling $home] [list $domain]]
}

# Order within each chain: falling edges first, then segments by nearness from the scan-in pad
# A falling-edge flop at the end of a chain would drive its scan output half a period
# after the rising edge, too late for the tester's strobe. At the head it takes the
# tester's bit at the falling edge and hands it to its root's rising-edge flops, which
# follow it at once.
set chain_units [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set region $chain_region($chain)
    set segments [list [lindex $regions $region]]
    set domain [lindex $region_domain $region]
    set head {}
    foreach falling [lindex $chain_falling $chain] {
        lappend head [dict get $domains $falling]
    }
    if {$domain ne ""} {
        if {[llength $head] > 0} {
            lappend head [dict get $domains $domain]
        } else {
            lappend segments [dict get $domains $domain]
        }
    }
    set here [pin_location [[pad_of_port "host_rx_data\[$chain\]"] findITerm p2c]]
    set ordered {}
    foreach segment $head {
        set segment [nearest_order $segment $here]
        set ordered [concat $ordered $segment]
        set here [unit_exit [lindex $segment end]]
    }
    while {[llength $segments] > 0} {
        set gaps [lmap segment $segments {distance $here [centroid $segment]}]
        set next [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set segment [nearest_order [lindex $segments $next] $here]
        set ordered [concat $ordered $segment]
        set here [unit_exit [lindex $segment end]]
        set segments [lreplace $segments $next $next]
    }
    dict set chain_units $chain $ordered
}

# Stitching
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set mux_master [$db findMaster sg13g2_mux2_1]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst location} {
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Lockup latch between domains of one edge
# The latch is transparent while the launching clock is low, so it passes the launched
# bit half a period late and the next domain's flop takes it even where its tree is later.
proc lockup_latch {chain number launch data} {
    set name scan_lockup_${chain}_$number
    set latch [odb::dbInst_create $::block $::latch_master $name]
    set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_reset]
    set held [odb::dbNet_create $::block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $held
    place_beside $latch $::flop_location($launch)
    place_beside $tie $::flop_location($launch)
    return $held
}

set chain_lines {}
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_pad [pad_of_port "host_rx_data\[$chain\]"]
    set data [[$in_pad findITerm p2c] getNet]
    if {$data eq "NULL"} {
        set data [odb::dbNet_create $block scan_in_$chain]
        [$in_pad findITerm p2c] connect $data
    }
    set previous ""
    set cycles 0
    set latches 0
    set changes 0
    set wire 0
    set first [lindex [dict get $chain_units $chain] 0 0]
    set path [list $flop_root($first)]
    set here [pin_location [$in_pad findITerm p2c]]
    foreach unit [dict get $chain_units $chain] {
        foreach flop $unit {
            if {$previous ne ""} {
                set changed [expr {$flop_root($previous) ne $flop_root($flop) || $flop_falling($previous) != $flop_falling($flop)}]
                if {$changed} {
                    incr changes
                    lappend path "[expr {$flop_falling($flop) ? "falling " : ""}]$flop_root($flop)"
                }
                if {$flop_root($previous) ne $flop_root($flop) && $flop_falling($previous) == $flop_falling($flop)} {
                    incr latches
                    set data [lockup_latch $chain $latches $previous $data]
                }
            }
            # Rising edges count; a falling edge after a rising one shares its cycle
            if {!$flop_falling($flop) || ($previous ne "" && $flop_falling($previous))} {
                incr cycles
            }
            [$flop findITerm SCD] connect $data
            set data [output_net $flop Q]
            set wire [expr {$wire + [distance $here $flop_location($flop)]}]
            set here $flop_location($flop)
            set previous $flop
        }
    }
    if {[string match *meta* [$previous getName]]} {
        error "chain $chain ends on synchroniser stage [$previous getName]"
    }

    # Test-mode mux in front of the scan-out pad
    set out_pad [pad_of_port "host_tx_data\[$chain\]"]
    set pad_pin [$out_pad findITerm c2p]
    set functional [$pad_pin getNet]
    $pad_pin disconnect
    set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
    set selected [odb::dbNet_create $block scan_out_pad_$chain]
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $data
    [$mux findITerm S] connect $test_mode_net
    [$mux findITerm X] connect $selected
    $pad_pin connect $selected
    # Inside the core, at the edge nearest the pad
    set core [$block getCoreArea]
    lassign [pin_location $pad_pin] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$mux_master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$mux_master getHeight]))}]
    place_beside $mux [list $x $y]
    set wire [expr {$wire + [distance $here [list $x $y]]}]

    set names [lmap inst [list $first $previous] {string map {\\ ""} [$inst getName]}]
    lappend chain_lines [format "# chain %d: %d flops, %d lockup latches, clocks %s, about %.1f mm of wire" \
        $chain [llength [concat {*}[dict get $chain_units $chain]]] $latches [join $path " > "] \
        [expr {$wire / 1000.0 / [$block getDbUnitsPerMicron]}]]
    lappend chain_lines "$chain $cycles [join $names { }]"
    incr latch_total $latches
    puts "scan chain $chain: $cycles cycles, $changes clock changes, $latches lockup latches"
}

set file [open $out/scan_chains.txt w]
puts $file "# index length first_flop last_flop (length in shift cycles, lockup latches not counted)"
puts $file [join $chain_lines \n]
close $file
puts "scan chains: [llength $flops] flops in $chain_count chains, $latch_total lockup latches"

# Legal places for the new cells, and their supplies
detailed_placement
global_connect

write_stage scan_stitch
