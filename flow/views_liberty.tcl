# Liberty of the chip at one corner, from the routed design and its parasitics

source scripts/views.tcl
source flow/views_ports.tcl
set_thread_count $::env(THREADS)

set corner $::env(VIEWS_CORNER)
set liberty $::env(VIEWS_LIBERTY)
set figures $::env(VIEWS_FIGURES)

# One corner per session
# With several corners loaded the model takes each arc from the worst corner, so the
# fast view would carry the slow clock-to-output and hide hold misses.
read_physical_views
read_corner_liberty $corner
load_timing [need_file $::env(VIEWS_DB)] [need_file $::env(VIEWS_SDC)] [need_file $::env(VIEWS_SPEF)]

# The model, then its check arcs as the flat design gives them
# write_timing_model leaves the derates out of every arc. The tool applies the SDC's
# derate to the model's delay arcs when it reads the model, but never to its setup
# and hold arcs, so each check arc below gets the difference that on-chip variation
# makes to the flat design's slack on that arc (its input port against its clock's
# edge), and the model is compared with the flat design as signed off.
write_timing_model -library_name beaumaris_$corner -cell_name beaumaris $liberty.raw
set file [open $liberty.raw]
set lines [split [read -nonewline $file] "\n"]
close $file

set check_arcs [liberty_check_arcs $liberty.raw]
set clocks [clocks_by_source_port]

# Port and arc figures as signed off, then at a derate of 1.0
write_port_figures $figures
set ocv_slack [dict create]
foreach arc $check_arcs {
    dict set ocv_slack $arc [check_arc_slack $arc $clocks]
}
# Arc figures as signed off, for the widening of the model (flow/views_widen.tcl)
set file [open $figures.arcs w]
dict for {arc slack} $ocv_slack {
    puts $file [concat $arc [expr {$slack eq "" ? "none" : $slack}]]
}
close $file
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set count [write_port_figures $figures.nominal]
puts "port figures: $count"
set arc_shift [dict create]
foreach arc $check_arcs {
    set nominal [check_arc_slack $arc $clocks]
    set ocv [dict get $ocv_slack $arc]
    if {$nominal ne "" && $ocv ne ""} {
        dict set arc_shift $arc [expr {$nominal - $ocv}]
    } else {
        puts "check arc without a path in the flat design, kept as written: $arc"
    }
}
puts "check arcs: [llength $check_arcs], [dict size $arc_shift] with a path in the flat design"

# Sources of the forwarded clocks, as the SDC gives them
set sdc_copy [file rootname $figures].sdc
write_sdc $sdc_copy
set forwarded [dict create]
set file [open $sdc_copy]
foreach line [split [read $file] "\n"] {
    if {[regexp {^create_generated_clock .*-source \[get_ports \{?([^\]\}]+)\}?\] .*\[get_ports \{?([^\]\}]+)\}?\]$} $line -> source port]} {
        dict set forwarded $port $source
    }
}
close $file
puts "forwarded clocks: [dict size $forwarded]"

# Forwarded clocks as arcs from their source clock port
# The model gives a generated clock on an output port arcs related to the port itself
# (one rising_edge and one falling_edge group), which no reader accepts. Each such pin
# gets one combinational arc from the clock's source port instead: the rise tables of
# the rising_edge group and the fall tables of the falling_edge group.
proc group_tables {lines} {
    set tables [dict create]
    set name ""
    foreach line $lines {
        if {$name eq "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> name]} {
            set body {}
        }
        if {$name ne ""} {
            lappend body $line
            if {[regexp {^\s*\}\s*$} $line]} {
                dict set tables $name $body
                set name ""
            }
        }
    }
    return $tables
}

proc forwarded_pin {name source lines} {
    set kept {}
    set groups [dict create]
    set depth 0
    foreach line [lrange $lines 1 end-1] {
        if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set group {}
        }
        if {$depth > 0 || [info exists group]} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                regexp {timing_type : (\w+);} [join $group "\n"] -> type
                dict set groups $type [group_tables $group]
                unset group
            }
        } else {
            lappend kept $line
        }
    }
    foreach type {rising_edge falling_edge} {
        if {![dict exists $groups $type]} {
            error "forwarded clock $name: the model has no $type arc"
        }
    }
    set indent [lindex [regexp -inline {^\s*} [lindex $lines 0]] 0]
    set out [concat [list [lindex $lines 0]] $kept]
    lappend out "$indent  timing() {" "$indent    related_pin : \"$source\";" \
        "$indent    timing_sense : positive_unate;" "$indent    timing_type : combinational;"
    foreach {type table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
        set out [concat $out [dict get $groups $type $table]]
    }
    lappend out "$indent  }" [lindex $lines end]
    return $out
}

set result {}
set rewritten 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $forwarded $name]} {
        set depth 0
        set block {}
        for {} {$i < [llength $lines]} {incr i} {
            set line [lindex $lines $i]
            lappend block $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                break
            }
        }
        set result [concat $result [forwarded_pin $name [dict get $forwarded $name] $block]]
        incr rewritten
    } else {
        lappend result $line
    }
}
if {$rewritten != [dict size $forwarded]} {
    error "forwarded clocks rewritten: $rewritten of [dict size $forwarded]"
}
# On-chip variation into the check arcs: each constraint grows by the slack that
# the derate takes from its arc
set lines $result
set result {}
set shifted 0
set arc {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set arc {}
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
        set arc {}
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        set arc [list $pin $related $type]
    } elseif {[dict exists $arc_shift $arc] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set shift [dict get $arc_shift $arc]
        set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
        incr shifted
    }
    lappend result $line
}
puts "constraint tables with on-chip variation: $shifted"

set file [open $liberty w]
puts $file [join $result "\n"]
close $file
file delete $liberty.raw
puts "liberty written: $liberty ($rewritten forwarded clock pins)"
