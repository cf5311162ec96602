# One net's extracted capacitance with one grounded square beside it, a square at a time

source [file join [file dirname [info script]] views.tcl]

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Net by name, and squares as "LAYER X1 Y1 X2 Y2" in microns, separated by commas
set net_name $::env(MEASURE_PROBE_NET)
set squares [split $::env(MEASURE_PROBE_SQUARES) ,]

# Total capacitance of the net in the last extraction, in fF
proc net_capacitance {net} {
    set spef $::env(MEASURE_OUT)/probe.spef
    write_spef $spef
    set file [open $spef]
    set index ""
    set plain [string map {\\ {}} [$net getName]]
    while {[gets $file line] >= 0} {
        if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> number name] && [string map {\\ {}} $name] eq $plain} {
            set index $number
        } elseif {$index ne "" && [regexp {^\*D_NET (\S+) (\S+)} $line -> number total] && $number eq $index} {
            close $file
            return [expr {$total * 1e3}]
        }
    }
    close $file
    error "no capacitance for [$net getName] in $spef"
}

proc run {} {
    read_db [need_file $::env(MEASURE_DB)]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    set net [$block findNet $::net_name]
    if {$net eq "NULL"} {
        error "no net $::net_name"
    }
    set ground [$block findNet VSS]
    set dbu [$block getDbUnitsPerMicron]
    define_process_corner -ext_model_index 0 X

    extract_parasitics -ext_model_file [need_file $::rules]
    set alone [net_capacitance $net]
    measure_line fill_probe_fF none [format %.4f $alone]
    foreach square $::squares {
        lassign [string trim $square] name x1 y1 x2 y2
        set wire [odb::dbSWire_create $ground ROUTED]
        odb::dbSBox_create $wire [$tech findLayer $name] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
        extract_parasitics -ext_model_file $::rules
        set beside [net_capacitance $net]
        measure_line fill_probe_fF [string trim $square] [format %.4f $beside] change [format %+.4f [expr {$beside - $alone}]]
        odb::dbSWire_destroy $wire
    }
    return 0
}

if {[catch {run} failed]} {
    measure_line fill_probe ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
