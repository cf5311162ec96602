# Hold repair planned on the extracted routes of the ECO's routing stage: the routes as
# written there, extracted as the flow's stages extract them. The resizer may buffer
# only the nets that the edits changed; the cells that it adds are written one a line
# (name, master, place, what drives it, the pins that it takes), for the routing stage
# to insert in its own session, which must not extract (see flow/eco.tcl).

source $::env(ECO_DIR)/eco_load.tcl

read_db $out/eco_routed.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
release_forwarded_clock_pins
extract_eco_corners eco_route_check
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The nets that the edits and the repair before routing changed, as the routing stage
# read them
set touched [read_eco_nets eco_routed_nets.txt]
# Margin as in the repair on the final routes (flow/route_repair.tcl): these are the
# final routes of the changed nets, and the new cells' nets are routed like them
set hold_margin 0.03

# Hold paths under the margin, and whether a changed net lies on them
proc hold_misses {label} {
    set misses {}
    foreach corner $::eco_corners {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $::hold_margin] {
            set on_change 0
            foreach pin [[$path_end path] pins] {
                set net [get_nets -quiet -of_objects $pin]
                set db_net [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
                if {$db_net ne "NULL" && [dict exists $::touched [$db_net getName]]} {
                    set on_change 1
                    break
                }
            }
            lappend misses [list $corner [get_full_name [get_property $path_end endpoint]] \
                [expr {[$path_end slack] * 1e9}] $on_change]
        }
    }
    foreach miss $misses {
        lassign $miss corner pin slack on_change
        puts [format "%s: hold %s %.3f ns at %s%s" $label $corner $slack $pin [expr {$on_change ? "" : " (no changed net on the path)"}]]
    }
    return $misses
}
set before [hold_misses "before repair"]

# Only the changed nets may take a buffer
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
set held 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "nets held from the repair: $held"
# The resizer reads its new cells' nets by wire load (EST-0027), as in the flow's
# repairs after routing; the margin covers their routes
repair_timing -hold -hold_margin $hold_margin
set after [hold_misses "after repair"]

# The cells added, each after the cell that drives it
set added [dict create]
set output_of [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        continue
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "" || $output eq ""} {
        error "added cell [$inst getName] is not a buffer"
    }
    dict set added [$inst getName] [list $inst $input $output]
    dict set output_of [$output getName] [$inst getName]
}
# The start's pins that a cell takes, through the cells that follow it
proc taken_pins {name} {
    lassign [dict get $::added $name] inst input output
    set pins {}
    foreach iterm [$output getITerms] {
        set sink [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[dict exists $::added $sink]} {
            lappend pins {*}[taken_pins $sink]
        } else {
            lappend pins "$sink/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}
set list [open $out/eco_hold_cells.txt w]
set pending {}
dict for {name cell} $added {
    if {![dict exists $output_of [[lindex $cell 1] getName]]} {
        lappend pending $name
    }
}
set written 0
while {[llength $pending]} {
    set pending [lassign $pending name]
    lassign [dict get $added $name] inst input output
    set source [expr {[dict exists $output_of [$input getName]]
        ? [list cell [dict get $output_of [$input getName]]] : [list net [$input getName]]}]
    lassign [$inst getLocation] x y
    puts $list [list $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $source [taken_pins $name]]
    incr written
    foreach iterm [$output getITerms] {
        set sink [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && [dict exists $added $sink]} {
            lappend pending $sink
        }
    }
    if {$written > [dict size $added]} {
        error "hold cells: a loop among the cells added"
    }
}
close $list
if {$written != [dict size $added]} {
    error "hold cells listed: $written of [dict size $added]"
}

set report [open $out/eco_route_check.rpt w]
puts $report "hold margin: $hold_margin ns"
foreach {label misses} [list "before repair" $before "after repair" $after] {
    set on_change 0
    foreach miss $misses {
        incr on_change [lindex $miss 3]
    }
    puts $report "$label: [llength $misses] hold paths under the margin, $on_change of them on a changed net"
    foreach miss $misses {
        lassign $miss corner pin slack flag
        puts $report [format "  %s %.3f ns %s%s" $corner $slack $pin [expr {$flag ? "" : " (no changed net)"}]]
    }
}
puts $report "hold cells added: [dict size $added]"
close $report
foreach corner {"" _slow _fast} {
    file delete $out/eco_route_check$corner.spef
}
