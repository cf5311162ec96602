# Clock trees: core clock trunk from the north pad, the tree builder below it, SRAM clocks at early taps

source $::env(FLOW_DIR)/load.tcl

read_db $out/repair.odb
read_constraints
set_layers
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
# The wire's own delay is small over 300 um, so a shorter spacing only adds buffer
# delay to an insertion delay budget of 3.5 ns.
set buffer_step 300.0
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
set loads {}
foreach iterm [$root_net getITerms] {
    if {$iterm ne $root_pin} {
        lappend loads $iterm
    }
}

set trunk_master [[ord::get_db] findMaster $trunk_cell]
set input_net $root_net
set trunk_nets {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($root_x + ($centre_x - $root_x) * $fraction)}]
    set y [expr {round($first_y + ($centre_y - $first_y) * $fraction)}]
    set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_$stage]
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    return $net
}
set tap_location [[$block findInst clk_core_trunk_$stages] getLocation]
set register_net [branch clk_core_registers $tap_location $tap_net]
set gate_net [branch clk_core_gates $tap_location $tap_net]
foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    $iterm disconnect
    if {[string match sg13g2_*lgcp_* $master]} {
        $iterm connect $gate_net
    } else {
        $iterm connect $register_net
    }
}
global_connect

# Trunk wires at double width and spacing, the tap net left to the tree builder
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Clock nets below the trunk and below each pad
# Followed through buffers, inverters, the test clock muxes and the clock gates, so
# that every gated branch and every receive clock gets a tree of its own.
set clock_nets [list $register_net $gate_net]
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
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2}
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size $max_fanout \
    -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
    -distance_between_buffers $buffer_step -no_insertion_delay -repair_clock_nets -apply_ndr none

# Timing with the built tree
# The constraints are read again so that port budgets follow the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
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
detailed_placement
estimate_parasitics -placement

# SRAM clock pins on the early side of the flops' window
# Each is hung on the register branch net, with room under the fanout limit, whose
# arrival at the pin comes nearest the wanted one. A_CLK loads its net with 4 fF only.
# The stub to a tap is taken at 0.03 ns per 100 um.
set sram_lead 0.15
set stub_delay 0.0003
set tap_search 300.0
set flops [arrivals [sinks_below $register_net]]
set gated [arrivals [sinks_below $gate_net 1]]
set window_low [lindex [lsort -real [concat $flops $gated]] 0]
set window_high [lindex [lsort -real [concat $flops $gated]] end]
set wanted [expr {$window_high - $sram_lead - 0.6 + 2.0 * $sram_lead}]
set wanted [expr {max($window_low, $window_high - 0.6 + $sram_lead)}]
set taps {}
foreach net [nets_below $register_net] {
    set loads 0
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [lrange [$iterm getAvgXY] 1 2]
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads < $max_fanout} {
        lappend taps [list $net [arrival [driver_of $net]] $points]
    }
}
foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net at points
        set distance 1e12
        foreach point $points {
            lassign $point x y
            set distance [expr {min($distance, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
        }
        if {$distance > $tap_search} {
            continue
        }
        set error [expr {abs($at + $stub_delay * $distance - $wanted)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    $pin connect $best
}
estimate_parasitics -placement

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
