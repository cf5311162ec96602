# Widening of one corner's Liberty where it reads above the flat design
# The model is timed as its read-back times it: in a netlist of its own, with the
# func SDC and its derate. A check arc whose slack is above the flat design's on the
# same arc grows by the difference. An output whose setup or hold slack is above the
# flat design's has the delay table of its worst transition moved by the difference,
# scaled by the derate that the reader applies to that table. Each gets a margin on
# top, so that the widened figure reads below the flat design's.

source flow/views_ports.tcl

# The read-back compares figures rounded to the picosecond
set margin 0.001
# Smaller differences are the rounding of the table values (five decimals)
set threshold 0.0001

proc read_arc_figures {path} {
    set figures [dict create]
    set file [open $path]
    foreach line [split [read -nonewline $file] "\n"] {
        lassign $line pin related type slack
        dict set figures [list $pin $related $type] $slack
    }
    close $file
    if {[dict size $figures] == 0} {
        error "no arc figures in $path"
    }
    return $figures
}

# Slack and arrival of the worst path to an output, one transition
proc output_path {port delay transition} {
    set paths [find_timing_paths -to $port -path_delay ${delay}_$transition -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_property [lindex [get_property $path points] end] arrival]]
}

# The derate that the reader applies to an output's table: the arrival as signed off
# less the arrival at a derate of 1.0 is the derate less one, times the table's delay
proc output_derate {name delay transition measured} {
    set edges [get_timing_edges -to [get_pins u_chip/$name]]
    if {[llength $edges] != 1} {
        error "output $name: [llength $edges] arcs in the model, one expected"
    }
    set table [get_property [lindex $edges 0] delay_${delay}_$transition]
    set signoff [lindex [dict get $measured signoff $name $delay $transition] 1]
    set nominal [lindex [dict get $measured nominal $name $delay $transition] 1]
    return [expr {1.0 + ($signoff - $nominal) / $table}]
}

# Shifts by table: check arcs by arc, outputs by port and transition
proc widened_lines {lines constraint_shift output_shift} {
    set result {}
    set applied 0
    set pin ""
    set related ""
    set type ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
            set table ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""
            set type ""
            set table ""
        } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set shift ""
            set arc [list $pin $related $type]
            if {[dict exists $constraint_shift $arc]} {
                set shift [dict get $constraint_shift $arc]
            } elseif {$type in {rising_edge falling_edge} && [regexp {^cell_(rise|fall)$} $table -> transition]
                      && [dict exists $output_shift $pin $transition]} {
                set shift [dict get $output_shift $pin $transition]
            }
            if {$shift ne ""} {
                set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
                incr applied
            }
        }
        lappend result $line
    }
    return [list $result $applied]
}

proc widen {} {
    set model $::env(VIEWS_MODEL)
    read_liberty $model
    read_verilog $::env(VIEWS_WRAPPER)
    link_design beaumaris_model
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    # Check arcs against the flat design's slack on the same arc
    set flat_arcs [read_arc_figures $::env(VIEWS_FIGURES).arcs]
    set clocks [clocks_by_source_port]
    set check_arcs [liberty_check_arcs $model]
    if {[llength $check_arcs] == 0} {
        error "no check arcs in $model"
    }
    set constraint_shift [dict create]
    foreach arc $check_arcs {
        if {![dict exists $flat_arcs $arc]} {
            error "check arc $arc has no figure from the flat design"
        }
        set flat [dict get $flat_arcs $arc]
        set found [check_arc_slack $arc $clocks]
        if {![string is double -strict $flat] || $found eq ""} {
            continue
        }
        set difference [expr {$found - $flat}]
        if {$difference > $::threshold} {
            dict set constraint_shift $arc [expr {$difference + $::margin}]
            puts [format "VIEWS widen check arc %s: model %.3f, flat design %.3f, constraint %+.4f ns" \
                $arc $found $flat [expr {$difference + $::margin}]]
        }
    }

    # Outputs against the flat design's port figures, each transition as signed off
    # and at a derate of 1.0
    set reference [read_port_figures $::env(VIEWS_FIGURES)]
    set clock_ports [clock_source_ports]
    set outputs {}
    foreach port [all_outputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend outputs $port
        }
    }
    set measured [dict create]
    foreach derate {signoff nominal} {
        if {$derate eq "nominal"} {
            set_timing_derate -early -cell_delay -net_delay 1.0
            set_timing_derate -late -cell_delay -net_delay 1.0
        }
        foreach port $outputs {
            foreach delay {max min} {
                foreach transition {rise fall} {
                    dict set measured $derate [get_full_name $port] $delay $transition [output_path $port $delay $transition]
                }
            }
        }
    }
    set output_shift [dict create]
    foreach port $outputs {
        set name [get_full_name $port]
        foreach {check delay other sign} {setup max min 1 hold min max -1} {
            set flat [dict get $reference "$name $check"]
            if {![string is double -strict $flat]} {
                continue
            }
            # The model's worst transition at this check
            set worst ""
            foreach transition {rise fall} {
                set path [dict get $measured signoff $name $delay $transition]
                if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 1])} {
                    set worst [list $transition [lindex $path 0]]
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst transition found
            set difference [expr {$found - $flat}]
            if {$difference <= $::threshold} {
                continue
            }
            set derate [output_derate $name $delay $transition $measured]
            set shift [expr {$sign * ($difference + $::margin) / $derate}]
            if {[dict exists $output_shift $name $transition]} {
                error "output $name: the $transition table would move both ways"
            }
            dict set output_shift $name $transition $shift
            puts [format "VIEWS widen output %s %s (%s): model %.3f, flat design %.3f, derate %.3f, table %+.4f ns" \
                $name $check $transition $found $flat $derate $shift]

            # The other check moves the opposite way on that transition; it must stay
            # at or below the flat design's
            set other_check [dict get {max setup min hold} $other]
            set other_flat [dict get $reference "$name $other_check"]
            set other_path [dict get $measured signoff $name $other $transition]
            if {[string is double -strict $other_flat] && $other_path ne ""} {
                set other_derate [output_derate $name $other $transition $measured]
                set predicted [expr {[lindex $other_path 0] + $other_derate * abs($shift)}]
                set untouched [expr {$transition eq "rise" ? "fall" : "rise"}]
                set kept [dict get $measured signoff $name $other $untouched]
                if {$kept ne "" && [lindex $kept 0] < $predicted} {
                    set predicted [lindex $kept 0]
                }
                if {$predicted - $other_flat > $::threshold} {
                    error [format "output %s: widening %s leaves %s at %.3f, above the flat design's %.3f; one table cannot hold both" \
                        $name $check $other_check $predicted $other_flat]
                }
            }
        }
    }

    set file [open $model]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    lassign [widened_lines $lines $constraint_shift $output_shift] result applied
    set planned [dict size $constraint_shift]
    dict for {name transitions} $output_shift {
        incr planned [dict size $transitions]
    }
    if {$applied < $planned} {
        error "tables widened: $applied for $planned widenings"
    }
    set file [open $::env(VIEWS_LIBERTY) w]
    puts $file [join $result "\n"]
    close $file
    puts "VIEWS widen [file tail $::env(VIEWS_LIBERTY)]: [llength $check_arcs] check arcs, [dict size $constraint_shift] widened;\
        [llength $outputs] outputs, [dict size $output_shift] widened; $applied tables"
}

if {[catch widen message]} {
    puts "VIEWS widen FAIL: $message"
    exit 1
}
