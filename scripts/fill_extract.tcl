# Parasitics of the final database without and with the GDS's metal fill as grounded shapes

source [file join [file dirname [info script]] views.tcl]

set out $::env(MEASURE_OUT)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cut resistances of the technology LEF, which the sign-off's extraction sets again
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Corner copies of the nominal extraction
# The sign-off's parasitics files scale the rules' capacitance by 1.12 at the slow
# corner and 0.88 at the fast one through their C_UNIT line; resistance is not scaled.
set corner_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

proc extract {name} {
    set started [clock milliseconds]
    extract_parasitics -ext_model_file [need_file $::rules]
    set nominal $::out/$name.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text line value unit]} {
        error "no C_UNIT line in $nominal"
    }
    dict for {corner scale} $::corner_scale {
        set copy [open $::out/${name}_$corner.spef w]
        set at [string first $line $text]
        puts -nonewline $copy [string replace $text $at [expr {$at + [string length $line] - 1}] \
            "*C_UNIT [expr {$value * $scale}] $unit"]
        close $copy
    }
    measure_line fill_extraction_s $name [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc run {} {
    read_db [need_file $::env(MEASURE_DB)]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X

    extract unfilled

    # Fill squares as shapes of the ground net
    # OpenRCX takes a power net's shapes as ground for the signal wires beside, over
    # and under them, so grounded fill gives the most capacitance that fill can add.
    # (the core ground: the ground net of the Metal1 follow-pins, not the pad ring's)
    set ground ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "GROUND" || ![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend ground $net
                    break
                }
            }
            if {[lindex $ground end] eq $net} {
                break
            }
        }
    }
    if {[llength $ground] != 1} {
        error "expected one ground net with follow-pins, found [llength $ground]"
    }
    set ground [lindex $ground 0]
    set boxes [open [need_file $::env(MEASURE_FILL_BOXES)]]
    if {[gets $boxes header] < 0 || ![regexp {^units (\d+)$} $header -> units]} {
        error "the fill box list has no units line"
    }
    set scale [expr {[$block getDbUnitsPerMicron] / double($units)}]
    set wire [odb::dbSWire_create $ground ROUTED]
    set counts [dict create]
    while {[gets $boxes line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {![dict exists $counts $name]} {
            set fill_layer($name) [$tech findLayer $name]
            if {$fill_layer($name) eq "NULL"} {
                error "fill on $name, which the technology has not"
            }
            dict set counts $name 0
        }
        odb::dbSBox_create $wire $fill_layer($name) [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
            [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] FILLWIRE
        dict incr counts $name
    }
    close $boxes
    dict for {name count} $counts {
        measure_line fill_shapes_added $name $count [$ground getName]
    }

    extract filled
    write_db $::out/final_filled.odb
    return 0
}

if {[catch {run} failed]} {
    measure_line fill_extraction ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
