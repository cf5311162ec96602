# Share of standard-cell area taken by the hold buffers and delay chains that the flow inserted

source [file join [file dirname [info script]] cell_area.tcl]

# Limit: the specification's hold-buffer target, under 8% of standard-cell area
set share_limit 8.0
# Hold cells by the names in cell_area.tcl; HOLD_PREFIX replaces the list with one
# prefix (empty: every cell)
set prefixes [expr {[info exists ::env(HOLD_PREFIX)] ? [list $::env(HOLD_PREFIX)] : $hold_cell_prefixes}]

# Position of the first prefix that starts the name, or -1
proc hold_prefix {name} {
    set index 0
    foreach prefix $::prefixes {
        if {[string match "${prefix}*" $name]} {
            return $index
        }
        incr index
    }
    return -1
}

proc measure {} {
    global share_limit prefixes
    read_db [need_file $::env(MEASURE_DB)]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no design"
    }

    set cell_area 0.0
    set cells 0
    set hold_area 0.0
    set hold_masters [dict create]
    set hold_by_prefix [lrepeat [llength $prefixes] 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_counted_cell $master]} {
            continue
        }
        set area [master_area_um2 $master]
        set cell_area [expr {$cell_area + $area}]
        incr cells
        set index [hold_prefix [$inst getName]]
        if {$index >= 0} {
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters [$master getName]
            lset hold_by_prefix $index [expr {[lindex $hold_by_prefix $index] + 1}]
        }
    }
    if {$cells == 0} {
        error "the database holds no standard cells"
    }

    set hold_cells [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
    measure_line hold_buffers $hold_cells masters [expr {$hold_cells ? [dict get $hold_masters] : "none"}]
    set patterns [lmap prefix $prefixes {set prefix "${prefix}*"}]
    measure_line hold_buffers_by_name {*}[concat {*}[lmap pattern $patterns count $hold_by_prefix {list $pattern $count}]]
    if {$hold_cells == 0} {
        measure_line hold_buffers_note "no instance is named [join $patterns {, }]: the database has had no hold repair and no delay chains, or they carry other names (HOLD_PREFIX)"
    }
    measure_line hold_buffer_area_um2 [format %.1f $hold_area]
    measure_line standard_cell_area_um2 [format %.1f $cell_area] cells $cells "(no fill, decap, pads or macros)"
    set share [expr {100.0 * $hold_area / $cell_area}]
    set verdict [expr {$share < $share_limit ? "PASS" : "FAIL"}]
    measure_line hold_buffer_share_pct [format %.3f $share] limit $share_limit $verdict
    return [expr {$verdict ne "PASS"}]
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line hold_buffer_share_pct ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
