# Standard-cell area by the plan's definition, shared by the area scripts

# Fill and decap cells are left out of every area figure; pads, corner cells and
# bond pads are not in the core rows, so they are left out by their LEF class.
proc is_counted_cell {master} {
    if {![$master isCore]} {
        return 0
    }
    set name [$master getName]
    return [expr {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]}]
}

# Hold cells by instance name: repair_timing -hold names each buffer it inserts
# hold<number>, and the clock-tree stage names its fixed delay chains on the transmit
# data pads and the scan inputs transmit_delay_<number>_cell and scan_in_delay_<number>_cell
set hold_cell_prefixes {hold transmit_delay_ scan_in_delay_}

proc master_area_um2 {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc measure_line {args} {
    puts "MEASURE [join $args { }]"
}

proc need_file {path} {
    if {![file readable $path]} {
        error "input missing: $path"
    }
    return $path
}
