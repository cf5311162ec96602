# Physical views and one corner's Liberty, for the measurement scripts

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Liberty by corner: standard cells, pads, SRAMs
# The SRAMs have no -40 C view; their fast view is at -55 C.
set corner_views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# A missing file stops the measurement rather than leaving a cell untimed
proc need_file {path} {
    if {![file readable $path]} {
        error "input missing: $path"
    }
    return $path
}

proc read_physical_views {} {
    read_lef [need_file $::platform/lef/sg13g2_tech.lef]
    read_lef [need_file $::platform/lef/sg13g2_stdcell.lef]
    read_lef [need_file $::platform/lef/sg13g2_io.lef]
    read_lef [need_file $::platform/lef/bondpad_70x70.lef]
    foreach macro $::sram_macros {
        read_lef [need_file $::kit/sg13g2_sram/lef/$macro.lef]
    }
}

proc read_corner_liberty {corner} {
    if {![dict exists $::corner_views $corner]} {
        error "unknown corner $corner (known: [dict keys $::corner_views])"
    }
    lassign [dict get $::corner_views $corner] cells pads macros
    # The standard cells' Liberty is the flow platform's, as synthesis, the flow and sign-off
    # read it; the kit's own copy is a later release with other pin capacitances
    read_liberty [need_file $::platform/lib/sg13g2_stdcell_$cells.lib]
    read_liberty [need_file $::kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
    foreach macro $::sram_macros {
        read_liberty [need_file $::kit/sg13g2_sram/lib/${macro}_$macros.lib]
    }
}

# Database, SDC with propagated clocks, and parasitics from SPEF or the placement
# Returns the parasitics' source, for the output.
proc load_timing {database sdc spef} {
    read_db [need_file $database]
    read_sdc [need_file $sdc]
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef [need_file $spef]
        return "spef $spef"
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    source [need_file $::platform/setRC.tcl]
    estimate_parasitics -placement
    return "placement_estimate (no SPEF given)"
}

# Measurement line: name, corner or mode, figure, limit, verdict
proc measure_line {args} {
    puts "MEASURE [join $args { }]"
}
