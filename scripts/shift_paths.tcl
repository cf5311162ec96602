# Proof of the shift-mode false path to the flops' D pins, on the netlist

source [file join [file dirname [info script]] views.tcl]

set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "build/flow/final.odb"}]
set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/beaumaris_shift.sdc"}]
set scan_enable [expr {[info exists ::env(MEASURE_SCAN_ENABLE)] ? $::env(MEASURE_SCAN_ENABLE) : "scan_en"}]
set unproved_limit 0
set listed_pins 10

# Register and macro masters end a path; the scan flops carry SCE
set scan_flop_masters {sg13g2_sdfrbp*}
set register_masters {sg13g2_sdfrbp* sg13g2_dfrbp* sg13g2_dllrq* *lgcp*}
# Cells that may stand between the scan enable pad and an SCE pin
set buffer_masters {sg13g2_buf_* sg13g2_clkbuf_* sg13g2_dlygate*}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The false path as the SDC writes it: every path to a flop's D pin
proc check_false_path {path} {
    set stream [open [need_file $path]]
    set text [read $stream]
    close $stream
    set found [regexp -all -inline -line {^\s*set_false_path\s+-to\s+\$flop_data_pins\s*$} $text]
    if {[llength $found] != 1} {
        error "$path holds [llength $found] false paths to \$flop_data_pins (the flops' D pins), expected one"
    }
}

proc is_register {master} {
    return [expr {[$master isBlock] || [matches_any $::register_masters [$master getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Source of an SCE net: empty when the scan enable pad drives it through buffers
# alone, otherwise the reason it does not. An inverter or any other gate is refused,
# since it would need a proof of its own that SCE is high in shift.
proc enable_fault {net} {
    global scan_enable buffer_masters
    # No buffer chain on this die is that deep; the bound stops a loop
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "SCE net [$net getName] has no cell driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master] && [[$driver getMTerm] getName] eq "p2c"} {
            set pad_net [[$inst findITerm pad] getNet]
            set ports [expr {$pad_net eq "NULL" ? {} : [lmap bterm [$pad_net getBTerms] {$bterm getName}]}]
            if {$scan_enable ni $ports} {
                return "SCE comes from the pad of [join $ports ,], not $scan_enable"
            }
            return ""
        }
        if {![matches_any $buffer_masters $master]} {
            return "SCE is driven through [$inst getName] ($master)"
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "[$inst getName] ($master) has no input A"
        }
        set net [$input getNet]
    }
    return "SCE net reached through more than 64 buffers"
}

proc measure {} {
    global database sdc scan_enable scan_flop_masters unproved_limit listed_pins
    read_physical_views
    read_db [need_file $database]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no design"
    }

    set enable_port [$block findBTerm $scan_enable]
    if {$enable_port eq "NULL"} {
        error "the design has no port $scan_enable"
    }

    check_false_path $sdc

    # Every flop's D pin, as the SDC's all_registers -edge_triggered finds them
    set reached {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![matches_any $::register_masters [$master getName]]} {
            continue
        }
        if {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend reached [list "[$inst getName]/D" $inst D]
        }
    }
    if {![llength $reached]} {
        error "the design has no flop with a D pin"
    }

    # Every D pin reached must be a scan flop's with SCE on the scan enable
    set d_pins 0
    set unproved {}
    set other [dict create]
    set verdicts [dict create]
    foreach entry $reached {
        lassign $entry name inst pin
        set master [$inst getMaster]
        if {$pin ne "D"} {
            dict incr other "[expr {[$master isBlock] ? {macro} : [$master getName]}]/$pin"
            puts "reached $name [$master getName] timed"
            continue
        }
        incr d_pins
        set reason ""
        set enable [$inst findITerm SCE]
        if {![matches_any $scan_flop_masters [$master getName]] || $enable eq "NULL"} {
            set reason "[$master getName] is not a scan flop"
        } elseif {[$enable getNet] eq "NULL"} {
            set reason "SCE is open"
        } else {
            set net_name [[$enable getNet] getName]
            if {![dict exists $verdicts $net_name]} {
                dict set verdicts $net_name [enable_fault [$enable getNet]]
            }
            set reason [dict get $verdicts $net_name]
        }
        if {$reason ne ""} {
            lappend unproved [list $name $reason]
        }
        set result [expr {$reason eq "" ? "proved" : "unproved, $reason"}]
        puts "reached $name [$master getName] $result"
    }
    if {$d_pins == 0} {
        error "no D pin found, so the false path covers nothing"
    }

    measure_line shift_false_path_d_pins $d_pins proved [expr {$d_pins - [llength $unproved]}]
    foreach fault [lrange $unproved 0 [expr {$listed_pins - 1}]] {
        measure_line shift_false_path_unproved_pin {*}$fault
    }
    set verdict [expr {[llength $unproved] <= $unproved_limit ? "PASS" : "FAIL"}]
    measure_line shift_false_path_unproved [llength $unproved] limit $unproved_limit $verdict
    return [expr {$verdict ne "PASS"}]
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line shift_false_path_unproved ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
