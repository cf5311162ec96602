# Utilisation: standard cells without fill and decap, plus SRAMs, over the whole core

source [file join [file dirname [info script]] cell_area.tcl]

# Target: the specification's 53 %, held to half a point either way (plan, section
# First floorplan); the core is keep-out included, as in the design review's DR-12
set utilisation_target 53.0
set utilisation_band 0.5
set report [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : ""}]

# Every utilisation_pct figure in a sign-off report.json
proc signoff_figures {path} {
    set stream [open [need_file $path]]
    set text [read $stream]
    close $stream
    set figures [regexp -all -inline {"utilisation_pct"\s*:\s*([-0-9.eE+]+)} $text]
    return [lmap {match value} $figures {set value}]
}

proc measure {} {
    global utilisation_target utilisation_band report
    read_db [need_file $::env(MEASURE_DB)]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no design"
    }
    set dbu [$block getDbUnitsPerMicron]

    set cell_area 0.0
    set macro_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area_um2 $master]}]
            incr macros
        } elseif {[is_counted_cell $master]} {
            set cell_area [expr {$cell_area + [master_area_um2 $master]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    if {$core_area <= 0.0 || $cell_area <= 0.0} {
        error "the database has no core area or no standard cells"
    }

    set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    measure_line utilisation_cell_area_um2 [format %.1f $cell_area] "(no fill or decap)"
    measure_line utilisation_sram_area_um2 [format %.1f $macro_area] macros $macros
    measure_line utilisation_core_area_um2 [format %.1f $core_area] "(keep-out included)"
    set low [expr {$utilisation_target - $utilisation_band}]
    set high [expr {$utilisation_target + $utilisation_band}]
    set verdict [expr {$utilisation >= $low && $utilisation <= $high ? "PASS" : "FAIL"}]
    measure_line utilisation_pct [format %.2f $utilisation] band $low to $high $verdict

    # Sign-off's figure counts cells, taps and macros over the core; the kit has no taps
    if {$report ne ""} {
        set figures [signoff_figures $report]
        if {[llength $figures] == 0} {
            error "$report holds no utilisation_pct"
        }
        foreach figure [lsort -unique $figures] {
            measure_line utilisation_signoff_pct [format %.2f $figure] difference [format %.2f [expr {$utilisation - $figure}]]
        }
    } else {
        measure_line utilisation_signoff_pct not_compared "(no sign-off report.json given)"
    }
    return [expr {$verdict ne "PASS"}]
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line utilisation_pct ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
