# Widening of one corner's Liberty pair where it reads above the flat design
# The model is timed as its read-back times it: in a netlist of its own, with the
# func SDC and its derate. A check arc whose slack is above the flat design's on the
# same arc grows by the difference, in both files. An output whose setup slack is
# above the flat design's has the delay table of its worst transition moved in the
# max file, one whose hold slack is above it in the min file, by the difference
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

# Shifts by table: check arcs by arc, outputs by port and transition; the
# library takes the file's name
proc widened_lines {lines constraint_shift output_shift library} {
    set result {}
    set applied 0
    set named 0
    set pin ""
    set related ""
    set type ""
    set table ""
    foreach line $lines {
        if {!$named && [regexp {^library \(\S+\) \{$} $line]} {
            set line "library ($library) \{"
            set named 1
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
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
    if {!$named} {
        error "no library group in the model"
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
    # Setup moves the max file's table, hold the min file's
    set output_shift [dict create max {} min {}]
    foreach port $outputs {
        set name [get_full_name $port]
        foreach {check delay sign} {setup max 1 hold min -1} {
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
            dict set output_shift $delay $name $transition $shift
            puts [format "VIEWS widen output %s %s (%s, %s file): model %.3f, flat design %.3f, derate %.3f, table %+.4f ns" \
                $name $check $transition $delay $found $flat $derate $shift]
        }
    }

    set file [open $model]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    set summary {}
    foreach delay {max min} {
        set path $::env(VIEWS_LIBERTY_[string toupper $delay])
        set shifts [dict get $output_shift $delay]
        lassign [widened_lines $lines $constraint_shift $shifts [file rootname [file tail $path]]] result applied
        set planned [dict size $constraint_shift]
        dict for {name transitions} $shifts {
            incr planned [dict size $transitions]
        }
        if {$applied < $planned} {
            error "$delay file: tables widened: $applied for $planned widenings"
        }
        set file [open $path w]
        puts $file [join $result "\n"]
        close $file
        lappend summary "[file tail $path] [dict size $shifts] outputs, $applied tables"
    }
    puts "VIEWS widen [llength $check_arcs] check arcs, [dict size $constraint_shift] widened in both files;\
        [llength $outputs] outputs; [join $summary {; }]"
}

if {[catch widen message]} {
    puts "VIEWS widen FAIL: $message"
    exit 1
}
