# flow/load.tcl with the typical corner beside its slow and fast ones, for the ECO's
# timing sessions, and what those sessions share

# The sign-off times three corners; load.tcl defines two, and corners can only be
# defined before the first Liberty file, so its definition takes the third along
rename define_corners flow_define_corners
proc define_corners {args} {
    flow_define_corners {*}$args typ
}
source $::env(FLOW_DIR)/load.tcl
rename define_corners {}
rename flow_define_corners define_corners

read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner typ $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
set eco_corners {slow typ fast}

# Extraction at every corner: the slow and fast copies as the flow scales them, and the
# kit's nominal rules at typical, as the sign-off takes them
proc extract_eco_corners {name} {
    extract_corners $name
    read_spef -corner typ $::out/$name.spef
}

# Forwarded-clock pins left out, as in the flow's repair stages
# With several corners in one session a generated clock's latency mixes them, so hold
# and setup at these pins read misses that the sign-off, one corner at a time, does not.
proc release_forwarded_clock_pins {} {
    set_false_path -hold -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]
    set_false_path -setup -to [get_ports {link*_tx_data* host_tx_data* host_tx_frame}]
}

# The nets that the edits changed, one a line, as the edit stage wrote them
proc read_eco_nets {{name eco_nets.txt}} {
    set file [open $::out/$name]
    set names [dict create]
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $file
    return $names
}

# Worst path at a corner: slack in ns and endpoint
proc worst_path {corner delay} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
