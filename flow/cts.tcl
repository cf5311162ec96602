# Clock trees: core clock trunk from the north pad, the tree builder below it, SRAM clocks at early taps

source $::env(FLOW_DIR)/load.tcl

read_db $out/repair.odb
read_constraints
set_layers
# Clock wires estimated at Metal4's resistance and capacitance
# The platform's clock wire figure (2.49 ohm/um) is near Metal2's, while the router takes
# long clock wires to the upper layers. With it the register branch's 450 um feeders read
# 0.11 ns slower against the gate branch than their extraction on run R16's routed
# layout (register flops 0.253 ns earlier once extracted, gated flops 0.140 ns), so the
# branches were balanced on the wrong figures and the skew came to 0.698 ns. With
# Metal4's figures the step from estimate to extraction is within 0.04 ns between the
# two branches and the SRAMs on the layouts of runs R14 and R16.
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

hold_port_nets

# Core side of a clock's input pad
proc pad_core_pin {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst findITerm p2c]
        }
    }
    error "port $port reaches no pad"
}

# A pin of a port's pad
proc pad_pin_location {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [lrange [[[$iterm getInst] findITerm $pin] getAvgXY] 1 2]
        }
    }
    error "port $port reaches no pad"
}

# SRAM clock pins off the tree
# The tree builder puts the macros on a tree of their own, clocked apart from the
# flops; they are hung on the register tree at an early tap once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
        [$inst findITerm A_CLK] disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# Core clock trunk
# Buffers on the line from the north-centre pad to the core centre, through the gap
# between the calendar copies and the gap of the middle rows. The tree builder starts
# at the last one, so that its branches are balanced from the centre.
set trunk_cell sg13g2_buf_16
# Buffer spacing on the trunk and in the tree
# Over 450 um a Metal4 wire adds about 280 ohms and 75 fF, 11 ps of its own delay and a
# slew near 60 ps behind a buf_16, so a shorter spacing only adds buffer delay to an
# insertion delay budget of 3.5 ns (the closing run, at 300 um: 3.46 ns).
set buffer_step 450.0
set root_pin [pad_core_pin clk_core]
set root_net [$root_pin getNet]
lassign [$root_pin getAvgXY] found root_x root_y
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first_y [expr {[$core yMax] - round(10.0 * $dbu)}]
set trunk_length [expr {hypot($centre_x - $root_x, $first_y - $centre_y)}]
set stages [expr {int(ceil($trunk_length / ($buffer_step * $dbu)))}]

# Loads of the pad, moved to the end of the trunk
# The transmit clock's test mux stays on the pad's net, beside it: in scan shift its
# flops then come about as late as the core flops, not a whole core tree later.
set loads {}
foreach iterm [$root_net getITerms] {
    if {$iterm ne $root_pin && ![string match *u_clk_tx_mux* [[$iterm getInst] getName]]} {
        lappend loads $iterm
    }
}

# Buffers and their output nets are named apart, as parasitics files cannot tell
# an instance's pins from the inner nodes of a net of the same name
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set input_net $root_net
set trunk_nets {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($root_x + ($centre_x - $root_x) * $fraction)}]
    set y [expr {round($first_y + ($centre_y - $first_y) * $fraction)}]
    set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_buffer_$stage]
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block clk_core_trunk_$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    lappend trunk_nets $output_net
    set input_net $output_net
}
set tap_net $input_net
puts "trunk: [expr {$stages + 1}] x $trunk_cell over [format %.0f [expr {$trunk_length / $dbu}]] um"

# Two branches from the end of the trunk: one for the flops, one for the clock gates
# The gated flops sit behind a gate and its own small tree, so the register branch is
# delayed by that much once both are built. Each branch is then balanced in itself.
proc branch {name location input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] ${name}_buffer]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    return $net
}
set tap_location [[$block findInst clk_core_trunk_buffer_$stages] getLocation]
set register_net [branch clk_core_registers $tap_location $tap_net]
set gate_net [branch clk_core_gates $tap_location $tap_net]

# Register branch by logic band
# The SRAM rows cut the core into bands of logic. One tree over the whole core put
# branch points on the macros and fed a band's far half from across a row, up to
# 0.95 ns late (run R1). Each half of the two tall bands, north and south of the middle
# rows, gets a feeder of its own from the trunk's end and a tree built inside it; the
# feeders are evened out once the trees stand. Flops outside the tall bands (the
# channels and the centre gap) join the nearest region.
proc macro_rows {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend rows [list [$box yMin] [$box yMax]]
        }
    }
    return [lsort -integer -index 0 -unique $rows]
}
set free_bands {}
set band_bottom [$core yMin]
foreach row [concat [macro_rows] [list [list [$core yMax] [$core yMax]]]] {
    lassign $row row_bottom row_top
    if {$row_bottom > $band_bottom} {
        lappend free_bands [list [expr {$row_bottom - $band_bottom}] $band_bottom $row_bottom]
    }
    set band_bottom [expr {max($band_bottom, $row_top)}]
}
set tall_bands [lrange [lsort -integer -decreasing -index 0 $free_bands] 0 1]
set regions {}
foreach band $tall_bands {
    lassign $band height bottom top
    lappend regions [list [$core xMin] $bottom $centre_x $top]
    lappend regions [list $centre_x $bottom [$core xMax] $top]
}
proc region_distance {region x y} {
    lassign $region x1 y1 x2 y2
    return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}
set region_nets {}
set feeder_cells 0
foreach region $regions {
    lassign $region x1 y1 x2 y2
    set index [llength $region_nets]
    set target_x [expr {($x1 + $x2) / 2}]
    set target_y [expr {($y1 + $y2) / 2}]
    lassign $tap_location from_x from_y
    set steps [expr {max(1, int(ceil((abs($target_x - $from_x) + abs($target_y - $from_y)) / ($buffer_step * $dbu))))}]
    set input_net $register_net
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set location [list [expr {round($from_x + ($target_x - $from_x) * $fraction)}] \
            [expr {round($from_y + ($target_y - $from_y) * $fraction)}]]
        set input_net [branch clk_core_region_${index}_$step $location $input_net]
        incr feeder_cells
    }
    lappend region_nets $input_net
}
foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    $iterm disconnect
    if {[string match sg13g2_*lgcp_* $master]} {
        $iterm connect $gate_net
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set distances [lmap region $regions {region_distance $region $x $y}]
    $iterm connect [lindex $region_nets [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
}
global_connect
puts "register branch: [llength $regions] regions, $feeder_cells feeder buffers"

# Trunk wires at double width and spacing, the tap net left to the tree builder
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Clock gates at the centre of their flops
# Placement leaves a gate beside its enable logic, up to several hundred um from the
# flops it clocks. The gate (a weak slgcp_1) then drives the wire to its tree's root:
# 70 fF and 0.46 ns for the segmenter's frame gate, whose flops came 0.3 ns after the
# core flops. Each gate moves to the centre of its clock pins, so that its own output
# wire is short and the gate branch's tree reaches it there.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    set cx [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
    set cy [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
    $inst setLocation [expr {$cx - [[$inst getMaster] getWidth] / 2}] $cy
    incr gates_moved
}
detailed_placement
puts "clock gates moved to the centre of their clock pins: $gates_moved"

# Receive clock muxes beside their pads
# Placement had put the host receive clock's test mux 1,000 um from its pad (closing
# run): the pad drove 430 fF of wire (0.50 ns), the mux took 0.59 ns, and the receive
# flops beside the pad missed hold by 0.15 ns. Each receive clock's mux moves beside
# its pad's core pin, and a buffer beside it takes the mux's loads, so that the mux
# drives only that buffer.
set receive_clock_ports {host_rx_clk link0_rx_clk link1_rx_clk link2_rx_clk link3_rx_clk}
proc driver_of_mux_net {port} {
    set buffer [[ord::get_db_block] findInst ${port}_mux_buffer]
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "no driver ahead of ${port}_mux_buffer"
}
set muxes_moved 0
foreach port $receive_clock_ports {
    set pad_net [[pad_core_pin $port] getNet]
    foreach mux [test_clock_muxes] {
        if {[[$mux findITerm A0] getNet] ne $pad_net} {
            continue
        }
        set location [pad_pin_location $port p2c]
        $mux setLocation {*}$location
        set mux_net [[$mux findITerm X] getNet]
        set buffer [odb::dbInst_create $block $trunk_master ${port}_mux_buffer]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set tree_net [odb::dbNet_create $block ${port}_tree]
        $tree_net setSigType CLOCK
        foreach iterm [$mux_net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $tree_net
            }
        }
        [$buffer findITerm A] connect $mux_net
        [$buffer findITerm X] connect $tree_net
        incr muxes_moved
    }
}
if {$muxes_moved != [llength $receive_clock_ports]} {
    error "receive clock muxes found: $muxes_moved of [llength $receive_clock_ports]"
}
global_connect
detailed_placement
# Held in place from here on: the tree builder had moved the buffer 800 um away to
# the root of its tree (a trial on run R5), which left the mux 215 fF of wire
foreach port $receive_clock_ports {
    [$block findInst ${port}_mux_buffer] setPlacementStatus FIRM
    [[driver_of_mux_net $port] getInst] setPlacementStatus FIRM
}
puts "receive clock muxes moved beside their pads, each behind a buffer: $muxes_moved"

# Clock nets below the trunk and below each pad
# Followed through buffers, inverters, the test clock muxes and the clock gates, so
# that every gated branch and every receive clock gets a tree of its own.
set clock_nets [concat $region_nets [list $gate_net]]
foreach port {clk_tx link0_rx_clk link1_rx_clk link2_rx_clk link3_rx_clk host_rx_clk spi_sclk} {
    lappend clock_nets [[pad_core_pin $port] getNet]
}
set max_fanout 8
set tree_nets {}
set visited [dict create]
while {[llength $clock_nets]} {
    set clock_nets [lassign $clock_nets net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set loads 0
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gated [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend clock_nets [$output getNet]
                }
            }
        }
    }
    # A net with one load needs no tree, and a clock gate drives up to 8 flops itself
    # (the kit's fanout limit), which keeps small gated groups at the gate's own delay
    if {$loads > 1 && !($gated && $loads <= $max_fanout)} {
        lappend tree_nets [$net getName]
    }
}
puts "clock nets for the tree builder: [llength $tree_nets]"

# Tree
# The kit's Liberty allows a fanout of 8, on clocks too, so leaf clusters hold at most 8 sinks.
# A leaf drives its cluster of at most 8 pins within 50 um, about 40 fF, which a buf_8
# does with a slew near 50 ps. The tree builder had taken buf_16 for every leaf, 1,344
# of them and 61,000 um2 in the closing run, against a core already over its utilisation.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2}
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size $max_fanout \
    -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
    -distance_between_buffers $buffer_step -no_insertion_delay -repair_clock_nets -apply_ndr none

# Timing with the built tree
# The constraints are read again so that port budgets follow the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
join_pin_fences
detailed_placement
estimate_parasitics -placement

# Clock tree helpers: pins by database object, arrivals at the slow corner (late, rising)
proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc arrival {iterm} {
    return [sta::pin_property [sta_pin $iterm] arrival_max_rise]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc is_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Clock pins below a net through buffers, and through clock gates when asked
proc sinks_below {net {through_gates 0}} {
    set sinks {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || ($through_gates && [is_gate $inst])} {
            # Dummy loads that the tree builder adds drive nothing
            lappend sinks {*}[sinks_below [output_net $inst] $through_gates]
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc arrivals {iterms} {
    set values {}
    foreach iterm $iterms {
        lappend values [arrival $iterm]
    }
    return [lsort -real $values]
}

# Tree nets below a net, through buffers only
proc nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            set next [output_net [$iterm getInst]]
            if {$next ne "NULL"} {
                lappend nets {*}[nets_below $next]
            }
        }
    }
    return $nets
}

# Taps: nets below a branch with room under the fanout limit, with the arrival at each
# of their pins; a stub joins a tap where its wire already passes, so the pin's arrival
# counts, not the driver's
proc tap_candidates {net} {
    set taps {}
    foreach tap [nets_below $net] {
        set loads 0
        set points {}
        foreach iterm [$tap getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y [arrival $iterm]]
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads < $::max_fanout} {
            lappend taps [list $tap $loads $points]
        }
    }
    return $taps
}

# The tap whose arrival at the pin comes nearest the wanted one, within reach
# The stub to a tap is taken at 0.03 ns per 100 um.
set stub_delay 0.0003
proc nearest_tap {pin wanted taps reach} {
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net loads points
        foreach point $points {
            lassign $point x y at
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
            if {$distance > $reach} {
                continue
            }
            # Loads taken by earlier calls count: a tap fills up to the fanout limit
            if {[llength [$net getITerms]] - 1 >= $::max_fanout} {
                continue
            }
            set error [expr {abs($at + $::stub_delay * $distance - $wanted)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
    }
    return $best
}

# Tree edits ahead of the balancing
# The split and far-sink buffers below change arrivals, by up to 0.35 ns for far
# groups of gated flops, so they are made before the gated branches and the regions
# are evened out, which then see the final tree.

# Clock nets over the fanout limit
# The tree builder leaves a small gated branch behind one buffer with up to 16 sinks,
# against the kit's fanout limit of 8. Such a net's loads are cut by position into
# groups of at most 8, each behind a buffer of its own at the group's centre.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set driver_inst [$driver getInst]
    if {![string match clkbuf_* [$driver_inst getName]] && ![is_gate $driver_inst]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $max_fanout} {
        continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {![llength $members]} {
            continue
        }
        set cx [expr {round([tcl::mathfunc::double [expr [join [lmap m $members {lindex $m 0}] +]]] / [llength $members])}]
        set cy [expr {round([tcl::mathfunc::double [expr [join [lmap m $members {lindex $m 1}] +]]] / [llength $members])}]
        set name clk_split_[incr split_count]
        set buffer [odb::dbInst_create $block $split_master ${name}_buffer]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
}
global_connect
join_pin_fences
detailed_placement
estimate_parasitics -placement
puts "clock nets over the fanout limit split behind $split_count buffers"

# Clock pins far from their driver
# The tree builder leaves a few sinks on a net that runs into another part of the
# core. In run R3 the fifth clock monitor's reset synchroniser hung 1,400 um from its
# leaf buffer (366 ps at its clock pin at typical, against 150 ps) with receive flops
# on the same net, and transmit data flops up to 800 um from theirs. Sinks beyond
# reach of their driver are grouped by place, and each group gets a buffer at its
# centre, fed through a buffer every far step along the way. A forwarding gate
# counts as a sink, so that it stays with the data flops beside it.
# The tree builder's sink wires average 160 um on this design (its CTS-0101 report), so
# a sink beyond 250 um is outside its leaf's cluster; a group spans about one cluster.
set sink_reach 250.0
set group_span 150.0
# A buf_16 holds a clock pin's slew under 150 ps at typical over about 700 um of wire
# (run R3: 166 ps at 780 um, 366 ps at 1,400 um)
set far_step 600.0
set far_master [[ord::get_db] findMaster $trunk_cell]
proc is_clock_sink {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_gate $inst]} {
        return [expr {$pin eq "CLK" && [string match *u_forward_gate* [$inst getName]]}]
    }
    return [expr {$pin in {CLK GATE GATE_N} && [[$inst getMaster] isCore]}]
}
set far_groups 0
set far_sinks 0
set far_buffers 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
        continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_clock_sink $iterm]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $sink_reach * $dbu} {
            lappend far [list $x $y $iterm $distance]
        }
    }
    while {[llength $far]} {
        # Seeded by the farthest sink
        set far [lsort -integer -decreasing -index 3 $far]
        lassign [lindex $far 0] sx sy
        set members {}
        set rest {}
        foreach sink $far {
            lassign $sink x y
            if {[llength $members] < $max_fanout && abs($x - $sx) + abs($y - $sy) <= $group_span * $dbu} {
                lappend members $sink
            } else {
                lappend rest $sink
            }
        }
        set far $rest
        set cx [expr {round([tcl::mathfunc::double [expr [join [lmap m $members {lindex $m 0}] +]]] / [llength $members])}]
        set cy [expr {round([tcl::mathfunc::double [expr [join [lmap m $members {lindex $m 1}] +]]] / [llength $members])}]
        set steps [expr {max(1, int(ceil((abs($cx - $dx) + abs($cy - $dy)) / ($far_step * $dbu))))}]
        incr far_groups
        # The line starts as many tree levels above the driver as it has buffers, on a
        # net that a tree buffer drives with room under the fanout limit, so that the
        # group keeps about its net's arrival. Fed from the net itself, the far groups
        # of run R5's trials came up to 0.35 ns after their leaf's other sinks.
        set input $net
        for {set climbed 0} {$climbed < $steps} {incr climbed} {
            set above [driver_of $input]
            if {$above eq "" || ![is_buffer [$above getInst]]} {
                break
            }
            set candidate [[[$above getInst] findITerm A] getNet]
            set feeder [driver_of $candidate]
            if {$feeder eq "" || ![is_buffer [$feeder getInst]] || [llength [$candidate getITerms]] > $max_fanout} {
                break
            }
            set input $candidate
        }
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step) / $steps}]
            set name clk_far_${far_groups}_$step
            set buffer [odb::dbInst_create $block $far_master ${name}_buffer]
            $buffer setLocation [expr {round($dx + ($cx - $dx) * $fraction)}] [expr {round($dy + ($cy - $dy) * $fraction)}]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            set input $output
            incr far_buffers
        }
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $input
            incr far_sinks
        }
    }
}
global_connect
join_pin_fences
detailed_placement
estimate_parasitics -placement
puts "clock pins beyond $sink_reach um of their driver: $far_sinks in $far_groups groups, $far_buffers buffers"

# Gated branches evened out
# Each gate and the tree behind it take 0.3 to 1.1 ns. The target is the upper quartile
# over the gated flops: a quicker gate gets delay buffers ahead of its clock pin and a
# slower one an earlier tap on the gate branch, so that the gated flops share one
# window. A second pass tops up the delay where the first fell short.
set gate_delay_cell sg13g2_buf_2
set gate_delay_step 0.1
set gate_tolerance 0.05
proc gate_delays {} {
    set gates {}
    foreach iterm [sinks_below $::gate_net] {
        if {![is_gate [$iterm getInst]]} {
            continue
        }
        set at [arrival $iterm]
        set below [arrivals [sinks_below [output_net [$iterm getInst]] 1]]
        lappend gates [list $iterm $at [expr {([lindex $below 0] + [lindex $below end]) / 2.0 - $at}] [llength $below]]
    }
    return $gates
}
set gates [gate_delays]
set weighted {}
foreach gate $gates {
    lassign $gate iterm at behind flops
    lappend weighted {*}[lrepeat $flops $behind]
}
set gate_target [lindex [lsort -real $weighted] [expr {int(0.75 * [llength $weighted])}]]
set delay_master [[ord::get_db] findMaster $gate_delay_cell]
set delayed 0
set retapped 0
for {set pass 0} {$pass < 2} {incr pass} {
    set taps [tap_candidates $gate_net]
    foreach gate $gates {
        lassign $gate iterm at behind
        # Earlier taps for slower gates, in the first pass only
        if {$pass == 0 && $behind - $gate_target > $gate_tolerance} {
            set tap [nearest_tap $iterm [expr {$at - ($behind - $gate_target)}] $taps 300.0]
            if {$tap ne "" && $tap ne [$iterm getNet]} {
                $iterm disconnect
                $iterm connect $tap
                incr retapped
            }
            continue
        }
        set shortfall [expr {$gate_target - $behind}]
        set count [expr {int(round($shortfall / $gate_delay_step))}]
        if {$shortfall < $gate_tolerance || $count < 1} {
            continue
        }
        # Chain of delay buffers at the gate
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        for {set stage 0} {$stage < $count} {incr stage} {
            set name clk_core_gate_delay_[incr delayed]
            set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set net $output
        }
        $iterm disconnect
        $iterm connect $net
    }
    global_connect
    join_pin_fences
    detailed_placement
    estimate_parasitics -placement

    # Delay behind each gate now counts from the branch net, ahead of its delay buffers
    set gates {}
    foreach gate [gate_delays] {
        lassign $gate iterm at behind flops
        set start $iterm
        while {[string match clk_core_gate_delay_* [[$start getNet] getName]]} {
            set start [[[driver_of [$start getNet]] getInst] findITerm A]
        }
        set start_at [arrival $start]
        lappend gates [list $start $start_at [expr {$behind + $at - $start_at}] $flops]
    }
}
puts "gates: [llength $gates], delay behind a gate [format %.3f $gate_target] ns (upper quartile over flops); $delayed delay buffers added, $retapped gates moved to earlier taps"

# Regions evened out
# Each region's feeder takes delay buffers at its head until its median flop comes
# with the slowest region's.
set branch_driver [driver_of $register_net]
set stage_delay [expr {[arrival $branch_driver] - [arrival [[$branch_driver getInst] findITerm A]]}]
set region_medians [lmap net $region_nets {median [arrivals [sinks_below $net]]}]
set slowest_region [tcl::mathfunc::max {*}$region_medians]
set region_delays {}
foreach net $region_nets region_median $region_medians index [lsearch -all $region_nets *] {
    set count [expr {int(round(($slowest_region - $region_median) / $stage_delay))}]
    lappend region_delays $count
    set head [[$block findInst clk_core_region_${index}_1_buffer] findITerm A]
    set input_net $register_net
    for {set stage 0} {$stage < $count} {incr stage} {
        set input_net [branch clk_core_region_${index}_delay_$stage $tap_location $input_net]
    }
    $head disconnect
    $head connect $input_net
}
global_connect
join_pin_fences
detailed_placement
estimate_parasitics -placement
puts "regions: medians [join [lmap m $region_medians {format %.3f $m}] {, }] ns before; delay buffers [join $region_delays {, }]; medians now [join [lmap net $region_nets {format %.3f [median [arrivals [sinks_below $net]]]}] {, }] ns"

# Register branch delayed to the gated flops
set flops [arrivals [sinks_below $register_net]]
set gated [arrivals [sinks_below $gate_net 1]]
puts "after the tree: flops [format %.3f [lindex $flops 0]] to [format %.3f [lindex $flops end]] ns, gated flops [format %.3f [lindex $gated 0]] to [format %.3f [lindex $gated end]] ns"
set branch_driver [driver_of $register_net]
set stage_delay [expr {[arrival $branch_driver] - [arrival [[$branch_driver getInst] findITerm A]]}]
set delay_stages [expr {max(0, int(round(([median $gated] - [median $flops]) / $stage_delay)))}]
set input_net $tap_net
for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set input_net [branch clk_core_register_delay_$stage $tap_location $input_net]
}
set branch_input [[$branch_driver getInst] findITerm A]
$branch_input disconnect
$branch_input connect $input_net
global_connect
puts "register branch delayed by $delay_stages x $trunk_cell ([format %.3f $stage_delay] ns each)"
join_pin_fences
detailed_placement
estimate_parasitics -placement

# Forwarded clocks from their data flops' leaf
# Each link's forwarding gate takes the clock of the leaf that clocks its tx_data
# flops, so that clock and data leave the core together.
set forwarded 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *u_forward_gate.u_gate $name]} {
        continue
    }
    set prefix "[string range $name 0 [expr {[string first u_forward_gate $name] - 1}]]tx_data"
    set leaf ""
    foreach flop [$block getInsts] {
        if {[string first $prefix [$flop getName]] == 0 && [$flop findITerm CLK] ne "NULL"} {
            set leaf [[$flop findITerm CLK] getNet]
            break
        }
    }
    if {$leaf eq ""} {
        error "no tx_data flops beside $name"
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
    incr forwarded
}
puts "forwarding gates on their data flops' leaf: $forwarded"

# SPI output flop at the root of its tree
# spi_miso leaves half a period after its falling edge, and the output pad takes 4.4 ns
# of that into the board load at the slow corner; run R1 missed it by 0.21 ns. The
# flop's clock inverter is fed from the clock mux itself, ahead of the tree's three
# buffers (0.5 ns).
set miso_flop ""
foreach inst [$block getInsts] {
    if {[string match u_core.u_spi.miso_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set miso_flop $inst
    }
}
if {$miso_flop eq ""} {
    error "no SPI output flop u_core.u_spi.miso_q"
}
set sclk_root ""
foreach iterm [[[pad_core_pin spi_sclk] getNet] getITerms] {
    if {[string match *u_spi_sclk_mux* [[$iterm getInst] getName]]} {
        set sclk_root [output_net [$iterm getInst]]
    }
}
set miso_driver [driver_of [[$miso_flop findITerm CLK] getNet]]
if {$sclk_root eq "" || $miso_driver eq ""} {
    error "no SPI clock mux or no driver of the SPI output flop's clock"
}
set miso_input [[$miso_driver getInst] findITerm A]
$miso_input disconnect
$miso_input connect $sclk_root

# The mux beside the clock pad, the inverter and the flop beside the data pad: placement
# had put them with the SPI logic, a millimetre from both pads
[[driver_of $sclk_root] getInst] setLocation {*}[pad_pin_location spi_sclk p2c]
[$miso_driver getInst] setLocation {*}[pad_pin_location spi_miso c2p]
$miso_flop setLocation {*}[pad_pin_location spi_miso c2p]
global_connect
join_pin_fences
detailed_placement
puts "SPI output flop's clock [[$miso_driver getInst] getName] fed from [$sclk_root getName]; mux, inverter and flop moved beside their pads"

# SPI tree behind a buffer at the mux
# With the mux beside the clock pad, its output ran 1,400 um to the root of the SPI
# tree: 250 fF on a mux2_2, 0.72 ns at the slow corner ahead of the output flop's
# inverter (run R3). A buffer beside the mux takes the tree's wire, so that the mux
# drives only that buffer and the inverter.
set sclk_mux [[driver_of $sclk_root] getInst]
set sclk_tree_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] spi_sclk_tree_buffer]
$sclk_tree_buffer setLocation {*}[$sclk_mux getLocation]
$sclk_tree_buffer setPlacementStatus PLACED
set sclk_tree_net [odb::dbNet_create $block spi_sclk_tree]
$sclk_tree_net setSigType CLOCK
foreach iterm [$sclk_root getITerms] {
    if {[$iterm isOutputSignal] || $iterm eq $miso_input} {
        continue
    }
    $iterm disconnect
    $iterm connect $sclk_tree_net
}
[$sclk_tree_buffer findITerm A] connect $sclk_root
[$sclk_tree_buffer findITerm X] connect $sclk_tree_net
global_connect
join_pin_fences
detailed_placement
puts "SPI tree behind [$sclk_tree_buffer getName]; [$sclk_mux getName] drives [expr {[llength [$sclk_root getITerms]] - 1}] loads"

# Checkpoint with the tree built, for restarts of the balancing below
write_db $out/cts_tree.odb

# Early core clock leaves delayed
# A leaf whose flops come earlier than the window's bottom gets delay buffers ahead
# of its driver. The window is centred on the median flop and narrower than the skew
# limit, leaving room for the SRAMs' lead and for the step from estimated to
# extracted wires. Late leaves are left alone: in a trial on this design no tap within
# reach of them came earlier than their own feed. At 0.45 ns wide the window was wider
# than the SRAMs' place below its top (the skew limit less their lead, 0.38 ns), so the
# early leaves set the skew. Trials on run R16's placement, skew before the routing:
# 0.468 ns at 0.45 wide, 0.459 ns at 0.4 and 0.384 ns at 0.35, where 26 delay buffers
# lift the early leaves and the SRAMs come at the window's bottom. The step to the
# extracted wires has added 0.06 to 0.14 ns (runs R14 and R16).
set window_above 0.2
set window_below 0.15
set leaf_delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set leaf_delay_step 0.1
proc flop_leaves {root} {
    set leaves {}
    foreach net [nets_below $root] {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set clocks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]]} {
                lappend clocks $iterm
            }
        }
        if {[llength $clocks]} {
            lappend leaves [list $net [$driver getInst] [arrivals $clocks]]
        }
    }
    return $leaves
}
proc remove_idle_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![is_buffer $inst] || ![string match clk* [$inst getName]] && ![string match wire* [$inst getName]]} {
                continue
            }
            set output [output_net $inst]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
    }
    return $removed
}
set all_flops [concat [arrivals [sinks_below $register_net]] [arrivals [sinks_below $gate_net 1]]]
set leaf_centre [median $all_flops]
set leaf_high [expr {$leaf_centre + $window_above}]
set leaf_low [expr {$leaf_centre - $window_below}]
set leaves_delayed 0
for {set pass 0} {$pass < 2} {incr pass} {
    foreach leaf [flop_leaves $register_net] {
        lassign $leaf net driver times
        set input [$driver findITerm A]
        set late [lindex $times end]
        set early [lindex $times 0]
        if {$early < $leaf_low} {
            set count [expr {int(ceil(($leaf_low - $early) / $leaf_delay_step))}]
            set source [$input getNet]
            lassign [$driver getLocation] x y
            for {set stage 0} {$stage < $count} {incr stage} {
                set name clk_core_leaf_delay_[incr leaves_delayed]
                set buffer [odb::dbInst_create $block $leaf_delay_master ${name}_buffer]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set output [odb::dbNet_create $block $name]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $output
                set source $output
            }
            $input disconnect
            $input connect $source
        }
    }
    set idle [remove_idle_buffers]
    global_connect
    join_pin_fences
    detailed_placement
    estimate_parasitics -placement
    set flops [arrivals [sinks_below $register_net]]
    puts [format "leaf pass %d: window %.3f to %.3f ns, flops now %.3f to %.3f ns; %d delay buffers, %d idle buffers removed" \
        $pass $leaf_low $leaf_high [lindex $flops 0] [lindex $flops end] $leaves_delayed $idle]
}

# Late clock gates on a line from the gate branch's root
# A gate hangs on a leaf of the gate branch's own tree, and a gate far from the
# branch's root then clocks its flops late: in the trials on run R5's placement the
# segmenter's gates put theirs up to 0.5 ns after the window's top, which cost both
# the skew and the insertion delay limits. Such a gate's clock pin takes a buffered
# line from the branch's root net, with delay buffers at its end where the line gains
# more than the gate's flops need.
# Late gates behind delay buffers
# The gated branches are evened out to the upper quartile before the register branch
# and the leaves are balanced; a gate that then took delay buffers can come late
# against the window (run R8's tree: the queue managers' operation gates, their flops
# up to 0.13 ns over it), and the root net has room for two lines only. Such a gate
# gives back delay buffers, nearest first, as far as its flops are late.
set undelayed_gates 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || ![string match clk_core_gate_delay_* [$clock_net getName]]} {
        continue
    }
    set times [arrivals [sinks_below [output_net $inst] 1]]
    if {![llength $times] || [lindex $times end] <= $leaf_high} {
        continue
    }
    set needed [expr {([lindex $times 0] + [lindex $times end]) / 2.0 - $leaf_centre}]
    set now [arrival $clock_pin]
    set net $clock_net
    while {[string match clk_core_gate_delay_* [$net getName]]} {
        set upstream [[[driver_of $net] getInst] findITerm A]
        if {$now - [arrival $upstream] > $needed + $gate_tolerance} {
            break
        }
        set net [$upstream getNet]
    }
    if {$net ne $clock_net} {
        $clock_pin disconnect
        $clock_pin connect $net
        incr undelayed_gates
    }
}
set idle [remove_idle_buffers]
estimate_parasitics -placement
puts "late gates behind delay buffers: $undelayed_gates, $idle delay buffers taken out"

set gate_root [driver_of $gate_net]
set gate_root_arrival [arrival $gate_root]
lassign [$gate_root getAvgXY] found root_gx root_gy
set line_stage_delay [expr {[arrival [driver_of [lindex $trunk_nets 1]]] - [arrival [driver_of [lindex $trunk_nets 0]]]}]
set gate_branch_nets [dict create]
foreach net [nets_below $gate_net] {
    dict set gate_branch_nets [$net getName] 1
}
set late_gates 0
set late_gate_buffers 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || ![dict exists $gate_branch_nets [$clock_net getName]]} {
        continue
    }
    set times [arrivals [sinks_below [output_net $inst] 1]]
    if {![llength $times] || [lindex $times end] <= $leaf_high} {
        continue
    }
    # The gate's flops are centred on the window, as far as the line gains
    set needed [expr {([lindex $times 0] + [lindex $times end]) / 2.0 - $leaf_centre}]
    set now [arrival $clock_pin]
    lassign [$clock_pin getAvgXY] found gx gy
    set steps [expr {max(1, int(ceil((abs($gx - $root_gx) + abs($gy - $root_gy)) / ($far_step * $dbu))))}]
    # The line starts with a buffer beside the root, so that the root drives pins only:
    # on run R16's tree seven lines that started a step away loaded it with their first
    # wires, and the earliest gated flop came 0.04 ns later (2.990 to 3.030 ns)
    set gain [expr {$now - $gate_root_arrival - ($steps + 1) * $line_stage_delay}]
    # The root net keeps to the kit's fanout limit
    if {$gain < 0.05 || $needed < 0.05 || [llength [$gate_net getITerms]] > $max_fanout} {
        continue
    }
    set delays [expr {$gain > $needed ? int(floor(($gain - $needed) / $leaf_delay_step)) : 0}]
    set input $gate_net
    for {set step 0} {$step <= $steps + $delays} {incr step} {
        set fraction [expr {min(1.0, double($step) / $steps)}]
        set name clk_core_gate_line_${late_gates}_$step
        set master [expr {$step <= $steps ? $far_master : $leaf_delay_master}]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        $buffer setLocation [expr {round($root_gx + ($gx - $root_gx) * $fraction)}] [expr {round($root_gy + ($gy - $root_gy) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        set input $output
        incr late_gate_buffers
    }
    $clock_pin disconnect
    $clock_pin connect $input
    incr late_gates
}
set idle [remove_idle_buffers]
global_connect
join_pin_fences
detailed_placement
estimate_parasitics -placement
set gated [arrivals [sinks_below $gate_net 1]]
puts [format "late clock gates on lines from the gate branch's root: %d, %d buffers, %d idle buffers removed; gated flops now %.3f to %.3f ns" \
    $late_gates $late_gate_buffers $idle [lindex $gated 0] [lindex $gated end]]

# SRAM clock pins on the early side of the flops' window
# Each is hung on the register branch net whose arrival at the pin comes nearest the
# wanted one. A_CLK loads its net with 4 fF only.
# The specification's skew limit, less a lead that keeps the SRAMs inside it. Once
# extracted, the SRAM pins come earlier against the register flops than estimated
# here, on Metal4's clock wire figures by 0.012 ns on average (run R14) and 0.006 ns
# (run R16), with a spread of 0.028 ns a pin. The lead takes in the mean step and
# twice the spread.
set skew_limit 0.6
set sram_extraction_step 0.07
set sram_lead [expr {0.15 + $sram_extraction_step}]
set tap_search 300.0
set flops [arrivals [sinks_below $register_net]]
set gated [arrivals [sinks_below $gate_net 1]]
set window_low [lindex [lsort -real [concat $flops $gated]] 0]
set window_high [lindex [lsort -real [concat $flops $gated]] end]
set wanted [expr {max($window_low, $window_high - $skew_limit + $sram_lead)}]
set taps [tap_candidates $register_net]
foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    $pin connect [nearest_tap $pin $wanted $taps $tap_search]
}
estimate_parasitics -placement

# Test clock mux inputs on the core tree
# In test mode the receive clocks and the SPI clock come from clk_core through each
# mux's second input, which the tree builder had put on core leaves up to 1,000 um
# away (run R3): in shift the host receive flops then came 1 ns after the core flops,
# which cost chain 6's first scan pin its hold, and the SPI output flop 1.6 ns after
# them, over the port skew limit. Each such input is hung on the core tap whose
# arrival centres its domain's clock pins on the core flops' median. The transmit
# clock's mux stays on the pad's net (see the trunk above).
# A test mux sits beside its pad, off the register leaves, so its search reaches
# further than the SRAMs' (tap_search)
set mux_tap_search 400.0
# The specification's shift skew limit: 3% of the 40 ns shift period
set shift_skew_limit 1.2
proc early_arrival {iterm} {
    set pin [sta_pin $iterm]
    return [expr {min([sta::pin_property $pin arrival_max_rise], [sta::pin_property $pin arrival_max_fall])}]
}
# Clock pins below a net through buffers, inverters and clock gates
proc domain_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [is_gate $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend sinks {*}[domain_sinks $next]
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
set core_median [median [concat [arrivals [sinks_below $register_net]] [arrivals [sinks_below $gate_net 1]]]]
set tx_mux_net [[pad_core_pin clk_tx] getNet]
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        continue
    }
    set first [$inst findITerm A0]
    set second [$inst findITerm A1]
    if {[$first getNet] eq "NULL" || [$first getNet] eq $tx_mux_net} {
        continue
    }
    # Test clock muxes only: their first input is a clock pad's net
    set pad [driver_of [$first getNet]]
    if {$pad eq "" || ![string match sg13g2_IOPadIn* [[[$pad getInst] getMaster] getName]]} {
        continue
    }
    set base [early_arrival $first]
    set sinks [domain_sinks [output_net $inst]]
    set delays [lsort -real [lmap sink $sinks {expr {[early_arrival $sink] - $base}}]]
    set miso_pin [$miso_flop findITerm CLK]
    set old [[$second getNet] getName]
    $second disconnect
    if {$miso_pin ni $sinks} {
        # A receive domain: its median clock pin on the core flops' median
        set wanted [expr {$core_median - [median $delays]}]
        set tap [nearest_tap $second $wanted [tap_candidates $register_net] $mux_tap_search]
        if {$tap eq ""} {
            error "no core tap within $mux_tap_search um of [$inst getName]"
        }
        $second connect $tap
    } else {
        # The SPI domain's only port register in shift is its output flop, launched at
        # the falling edge, which the pad and the tree pass 0.7 ns slower than the rising
        # one (run R3). The core leaves near the mux came too late for the output's
        # budget (R3: 0.9 ns short), so the input takes a buffered line from the trunk
        # node that puts the flop half the shift skew limit ahead of the core flops'
        # median, which leaves the output most of its budget.
        set miso_delay [expr {[early_arrival $miso_pin] - $base}]
        set wanted [expr {$core_median - $shift_skew_limit / 2.0 - $miso_delay}]
        set trunk_stage_delay [expr {[arrival [driver_of [lindex $trunk_nets 1]]] - [arrival [driver_of [lindex $trunk_nets 0]]]}]
        # The SDC's core clock has the default waveform, falling at half its period
        set falling_edge [expr {[get_property [get_clocks clk_core] period] / 2.0}]
        lassign [$second getAvgXY] found mx my
        set best ""
        set best_error 1e9
        foreach net [lrange $trunk_nets 0 end-1] {
            set driver [driver_of $net]
            set pin [sta_pin $driver]
            lassign [$driver getAvgXY] found tx ty
            set steps [expr {max(1, int(ceil((abs($tx - $mx) + abs($ty - $my)) / ($far_step * $dbu))))}]
            set fall [expr {[sta::pin_property $pin arrival_max_fall] - $falling_edge + $steps * $trunk_stage_delay}]
            if {abs($fall - $wanted) < $best_error} {
                set best_error [expr {abs($fall - $wanted)}]
                set best [list $net $tx $ty $steps $fall]
            }
        }
        lassign $best tap tx ty steps fall
        set input $tap
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step) / $steps}]
            set name spi_test_clock_$step
            set buffer [odb::dbInst_create $block $far_master ${name}_buffer]
            $buffer setLocation [expr {round($tx + ($mx - $tx) * $fraction)}] [expr {round($ty + ($my - $ty) * $fraction)}]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            set input $output
        }
        $second connect $input
        set tap $input
        puts [format "SPI test clock from %s through %d buffers: falling edge at the mux %.3f ns estimated, wanted %.3f" \
            [$tap getName] $steps $fall $wanted]
    }
    global_connect
    join_pin_fences
    detailed_placement
    estimate_parasitics -placement
    puts [format "test clock mux %s: clock pins %.3f to %.3f ns behind it, second input moved from %s to %s (%.3f ns, wanted %.3f)" \
        [$inst getName] [lindex $delays 0] [lindex $delays end] $old [[$second getNet] getName] [arrival $second] $wanted]
}

# Transmit port registers toward their clock's mean
# Port budgets count from the mean arrival over a clock's registers; run R3's transmit
# data flops came up to 0.53 ns ahead of it (limit 0.5) where the tree builder had hung
# them on branch nets. The forwarding gates stay where they are, so the data leave
# later against their forwarded clock: the output hold at the fast corner gains, and
# the setup at the slow corner, which has the larger margin, loses as much. A port register more than a window ahead of the mean gets delay
# buffers ahead of its clock pin; one more than a window after it is hung on the
# transmit tap whose arrival at its pin comes nearest the mean.
# Half the port skew limit of 0.5 ns
set port_window 0.25
set tx_root ""
foreach iterm [$tx_mux_net getITerms] {
    if {[$iterm isInputSignal]} {
        set tx_root [output_net [$iterm getInst]]
    }
}
proc clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set sum [expr {$sum + [sta::pin_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}
set tx_mean [clock_mean clk_tx]
set ports_moved 0
set port_delays 0
# Port registers of the transmit clock: the flops that launch the transmit data, and
# those that capture an input timed against clk_tx (cycle_start)
set port_flops {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(link[0-9]_tx_data|host_tx_data|host_tx_frame)} $name]} {
        set path [lindex [find_timing_paths -path_delay max -to [get_ports $name]] 0]
        set flop [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
        if {[$flop findITerm CLK] eq "NULL"} {
            error "port $name is not launched by a flop"
        }
        lappend port_flops $flop
    } elseif {[$port getIoType] eq "INPUT"} {
        foreach path [find_timing_paths -path_delay max -from [get_ports $name] -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set launch [get_property $path startpoint_clock]
            set capture [get_property $path endpoint_clock]
            if {$launch eq "" || $capture eq "" || [get_name $launch] ne "clk_tx" || [get_name $capture] ne "clk_tx"} {
                continue
            }
            set flop [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
            if {[$flop findITerm CLK] ne "NULL" && $flop ni $port_flops} {
                lappend port_flops $flop
            }
        }
    }
}
foreach flop $port_flops {
    set pin [$flop findITerm CLK]
    set before [arrival $pin]
    if {abs($before - $tx_mean) <= $port_window} {
        continue
    }
    if {$before > $tx_mean} {
        # Late: an earlier tap within reach
        set tap [nearest_tap $pin $tx_mean [tap_candidates $tx_root] $tap_search]
        if {$tap eq "" || $tap eq [$pin getNet]} {
            continue
        }
        $pin disconnect
        $pin connect $tap
    } else {
        # Early: delay buffers ahead of its clock pin, up to the window's middle
        set count [expr {int(ceil(($tx_mean - $port_window / 2.0 - $before) / $leaf_delay_step))}]
        set source [$pin getNet]
        lassign [$flop getLocation] x y
        for {set stage 0} {$stage < $count} {incr stage} {
            set name clk_port_delay_[incr port_delays]
            set buffer [odb::dbInst_create $block $leaf_delay_master ${name}_buffer]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $output
            set source $output
        }
        $pin disconnect
        $pin connect $source
    }
    puts [format "transmit port register %s: %.3f ns (mean %.3f)" [$flop getName] $before $tx_mean]
    incr ports_moved
}
global_connect
join_pin_fences
detailed_placement
estimate_parasitics -placement
puts "transmit port registers moved toward the mean: $ports_moved, $port_delays delay buffers"

# Transmit data behind the forwarded clock
# The output pad rises about 0.5 ns slower than it falls into the board load, so a
# falling data bit leaves ahead of the forwarded clock's rising edge: run R1 read hold
# down to -0.67 ns at the fast corner at these pins, with 2.9 ns of setup to spare at
# the slow one. Delay cells ahead of each transmit data and frame pad move the data
# behind the clock: three of 0.27 ns each at the fast corner (0.6 ns at the slow one),
# and at the links a fourth of 0.14 ns (0.3 ns), where a trial left 0.05 ns of hold;
# the host pins keep three, where that trial left 0.7 ns of setup.
set transmit_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set transmit_short_master [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
set transmit_delayed 0
set transmit_pins 0
foreach port [$block getBTerms] {
    if {![regexp {^(link[0-9]_tx_data|host_tx_data|host_tx_frame)} [$port getName]]} {
        continue
    }
    set chain [lrepeat 3 $transmit_delay_master]
    if {[string match link* [$port getName]]} {
        lappend chain $transmit_short_master
    }
    incr transmit_pins
    set pad_input ""
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad_input [[$iterm getInst] findITerm c2p]
        }
    }
    if {$pad_input eq ""} {
        error "port [$port getName] reaches no output pad"
    }
    set source [$pad_input getNet]
    lassign [$pad_input getAvgXY] found x y
    foreach master $chain {
        set name transmit_delay_[incr transmit_delayed]
        set cell [odb::dbInst_create $block $master ${name}_cell]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        [$cell findITerm A] connect $source
        [$cell findITerm X] connect $output
        # Kept by the resizer, which would take them for idle buffers
        $cell setDoNotTouch 1
        set source $output
    }
    $pad_input disconnect
    $pad_input connect $source
}
global_connect
join_pin_fences
detailed_placement
estimate_parasitics -placement
puts "transmit pins delayed: $transmit_pins, $transmit_delayed delay cells"

# Scan inputs behind the tree
# In scan shift the tester may change a scan input at the clock edge, and the chain's
# first flop sees that edge up to 3.1 ns later at the slow corner (run R1). Seven delay
# cells (4.2 ns at the slow corner, 1.9 ns at the fast one, where the tree is about
# twice as fast) ahead of each chain's first scan pin hold it; the 30 ns setup budget
# of a shift cycle leaves room for them. Six held with 0.038 ns in run R7 and missed
# by 0.018 ns in run R8, where the host receive test mux found its core tap 0.46 ns
# later, so that chain 6's first flop came later in shift.
set scan_delay_cells 7
set scan_delayed 0
foreach port [$block getBTerms] {
    if {![string match {host_rx_data*} [$port getName]]} {
        continue
    }
    set pad_output [pad_core_pin [$port getName]]
    set net [$pad_output getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            continue
        }
        set source $net
        lassign [$iterm getAvgXY] found x y
        for {set stage 0} {$stage < $scan_delay_cells} {incr stage} {
            set name scan_in_delay_[incr scan_delayed]
            set cell [odb::dbInst_create $block $transmit_delay_master ${name}_cell]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set output [odb::dbNet_create $block $name]
            [$cell findITerm A] connect $source
            [$cell findITerm X] connect $output
            $cell setDoNotTouch 1
            set source $output
        }
        $iterm disconnect
        $iterm connect $source
    }
}
global_connect
join_pin_fences
detailed_placement
estimate_parasitics -placement
puts "scan inputs delayed: [expr {$scan_delayed / $scan_delay_cells}] x $scan_delay_cells cells"

# Core clock figures at the slow corner, before timing repair
proc core_clock_report {file} {
    set flops [arrivals [sinks_below $::register_net]]
    set gated [arrivals [sinks_below $::gate_net 1]]
    set sram_arrivals {}
    foreach sram $::srams {
        lappend sram_arrivals [arrival [$sram findITerm A_CLK]]
    }
    set all [lsort -real [concat $flops $gated $sram_arrivals]]
    set pad [arrival [pad_core_pin clk_core]]
    puts $file "clk_core sinks: [llength $flops] flops, [llength $gated] gated flops, [llength $::srams] SRAM clock pins"
    puts $file [format "clk_core flops: %.3f to %.3f ns; gated flops: %.3f to %.3f ns; SRAMs: %.3f to %.3f ns" \
        [lindex $flops 0] [lindex $flops end] [lindex $gated 0] [lindex $gated end] \
        [lindex [lsort -real $sram_arrivals] 0] [lindex [lsort -real $sram_arrivals] end]]
    puts $file [format "clk_core insertion (slow, from the clk_core port): %.3f ns max, %.3f ns min; from the pad's core pin: %.3f ns max" \
        [lindex $all end] [lindex $all 0] [expr {[lindex $all end] - $pad}]]
    puts $file [format "clk_core skew (slow, flops and SRAM clock pins): %.3f ns" [expr {[lindex $all end] - [lindex $all 0]}]]
    foreach sram $::srams {
        puts $file [format "  %-40s A_CLK %.3f ns" [$sram getName] [arrival [$sram findITerm A_CLK]]]
    }
}
set report [open $out/cts.rpt w]
puts $report "Before timing repair"
core_clock_report $report
close $report
core_clock_report stdout

# Setup repair, then hold at both corners
# The hold margin covers the step from estimated to extracted parasitics.
hold_clock_muxes
repair_timing -setup -repair_tns 100 -skip_last_gasp
hold_clock_muxes 0

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$area / $::dbu / $::dbu}]
}
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
set hold_margin 0.05
hold_clock_muxes
repair_timing -hold -hold_margin $hold_margin
hold_clock_muxes 0

join_pin_fences
detailed_placement
check_placement -verbose
global_connect

# Hold buffers against the standard-cell area
set hold_cells {}
set core_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    lappend core_cells $inst
    if {![dict exists $existing [$inst getName]]} {
        lappend hold_cells $inst
    }
}
set hold_area [cell_area $hold_cells]
set core_area [cell_area $core_cells]

# Reports
estimate_parasitics -placement
set report [open $out/cts.rpt a]
puts $report "\nAfter timing repair"
core_clock_report $report
puts $report [format "hold buffers: %d cells, %.0f um2 of %.0f um2 standard-cell area (%.2f%%)" \
    [llength $hold_cells] $hold_area $core_area [expr {100.0 * $hold_area / $core_area}]]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
        puts $report [format "%s %s: worst slack %.3f ns at %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $report
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $out/cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $out/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.rpt
report_design_area

write_stage cts
