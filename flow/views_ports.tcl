# Port figures: the worst setup and hold slack at each port, for comparing two views

# Ports that carry a clock's definition (pad clocks and forwarded clocks)
proc clock_source_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend names [get_full_name $pin]
        }
    }
    return $names
}

# Worst slack over every path from an input or to an output, or "none"
proc worst_port_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set worst none
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    return [format %.3f $worst]
}

# One line per port and check, sorted by port name
proc write_port_figures {path} {
    set clock_ports [clock_source_ports]
    set lines {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            lappend lines "$name $check [worst_port_slack $port $delay]"
        }
    }
    set file [open $path w]
    puts $file [join [lsort $lines] "\n"]
    close $file
    return [llength $lines]
}

proc read_port_figures {path} {
    set figures [dict create]
    set file [open $path]
    foreach line [split [read -nonewline $file] "\n"] {
        lassign $line port check slack
        dict set figures "$port $check" $slack
    }
    close $file
    return $figures
}

# Check arcs of a Liberty model: input pin, clock pin, timing type
proc liberty_check_arcs {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    set arcs {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {timing_type : ((setup|hold)_(rising|falling));} $line -> type]} {
            lappend arcs [list $pin $related $type]
        }
    }
    return $arcs
}

# Clocks by the port that carries their definition
proc clocks_by_source_port {} {
    set clocks [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict lappend clocks [get_full_name $source] $clock
        }
    }
    return $clocks
}

# Worst slack on one check arc: paths from its input port to its clock's edge, or ""
proc check_arc_slack {arc clocks} {
    lassign $arc pin related type
    lassign [split $type _] check edge
    set delay [dict get {setup max hold min} $check]
    set to [dict get {rising -rise_to falling -fall_to} $edge]
    set worst ""
    if {![dict exists $clocks $related]} {
        return ""
    }
    foreach clock [dict get $clocks $related] {
        foreach path [find_timing_paths -from [get_ports $pin] $to $clock -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
