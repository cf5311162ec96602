# Proof of the functional-mode false path from rst_n to the reset synchronisers, on the netlist

source [file join [file dirname [info script]] views.tcl]

set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "build/flow/final.odb"}]
set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/beaumaris_func.sdc"}]
set out [expr {[info exists ::env(MEASURE_OUT)] ? $::env(MEASURE_OUT) : "build/measure"}]
set reset_port rst_n
set reset_clock clk_core
set listed_pins 10

set register_masters {sg13g2_sdfrbp* sg13g2_dfrbp*}
set tie_high_masters {sg13g2_tiehi}
# Cells that repair may put into a reset or data net without changing its value
set buffer_masters {sg13g2_buf_* sg13g2_clkbuf_* sg13g2_dlygate*}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net behind any buffers that drive this one
proc source_net {net} {
    # No buffer chain on this die is that deep; the bound stops a loop
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![matches_any $::buffer_masters [[$inst getMaster] getName]]} {
            return $net
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    error "net [$net getName] is reached through more than 64 buffers"
}

# The database escapes brackets in flat names, write_sdc does not
proc plain_name {name} {
    return [string map {\\\[ \[ \\\] \]} $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [$iterm getNet]
}

proc tied_high {net} {
    set driver [driver_of [source_net $net]]
    return [expr {$driver ne "" && [matches_any $::tie_high_masters [[[$driver getInst] getMaster] getName]]}]
}

# Reset synchronisers found by structure, apart from any name: a first stage whose D is
# tied high, and a second stage whose D is the first stage's Q, both reset from one net.
# Returns a list of {first second} instance names.
proc find_synchronisers {block} {
    set stage_by_output [dict create]
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![matches_any $::register_masters [$master getName]]} {
            continue
        }
        set output [pin_net $inst Q]
        if {$output ne ""} {
            dict set stage_by_output [$output getName] $inst
        }
        lappend registers $inst
    }
    set pairs {}
    foreach second $registers {
        set data [pin_net $second D]
        set reset [pin_net $second RESET_B]
        if {$data eq "" || $reset eq ""} {
            continue
        }
        set data_source [[source_net $data] getName]
        if {![dict exists $stage_by_output $data_source]} {
            continue
        }
        set first [dict get $stage_by_output $data_source]
        set first_data [pin_net $first D]
        set first_reset [pin_net $first RESET_B]
        if {$first_data eq "" || $first_reset eq "" || ![tied_high $first_data]} {
            continue
        }
        if {[[source_net $first_reset] getName] ne [[source_net $reset] getName]} {
            continue
        }
        set clocks {}
        foreach stage [list $first $second] {
            set clock [pin_net $stage CLK]
            lappend clocks [expr {$clock eq "" ? "" : [[source_net $clock] getName]}]
        }
        lappend pairs [list [plain_name [$first getName]] [plain_name [$second getName]] $clocks]
    }
    return $pairs
}

# The core net of a clock port's input pad
proc clock_root_net {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set pad_output [[$iterm getInst] findITerm p2c]
        if {$pad_output ne "NULL" && [$pad_output getNet] ne "NULL"} {
            return [[$pad_output getNet] getName]
        }
    }
    error "port $port reaches no input pad"
}

# False paths as the timer holds them, read back from write_sdc in a safe interpreter
# Each object query returns one token per object, so that nested lists of them flatten
# safely. Returns a list of {flags from through to}, objects as {kind name}.
proc false_paths {written} {
    set parser [interp create -safe]
    $parser eval {
        set found {}
        set objects [dict create]
        proc tokens {kind names} {
            global objects
            set result {}
            foreach name $names {
                set token "object[dict size $objects]"
                dict set objects $token [list $kind [string map {\\\[ \[ \\\] \]} $name]]
                lappend result $token
            }
            return $result
        }
        proc get_ports {args} { return [tokens port [lindex $args end]] }
        proc get_pins {args} { return [tokens pin [lindex $args end]] }
        proc get_cells {args} { return [tokens cell [lindex $args end]] }
        proc get_nets {args} { return [tokens net [lindex $args end]] }
        proc get_clocks {args} { return [tokens clock [lindex $args end]] }
        proc set_false_path {args} {
            global found objects
            set flags {}
            set groups [dict create from {} through {} to {}]
            set key ""
            foreach word $args {
                switch -- $word {
                    -from - -rise_from - -fall_from { set key from }
                    -to - -rise_to - -fall_to { set key to }
                    -through - -rise_through - -fall_through { set key through }
                    -setup - -hold { lappend flags $word; set key "" }
                    default {
                        foreach token [regexp -all -inline {object[0-9]+} $word] {
                            if {$key ne ""} {
                                dict lappend groups $key [dict get $objects $token]
                            }
                        }
                    }
                }
            }
            lappend found [list $flags [dict get $groups from] [dict get $groups through] [dict get $groups to]]
        }
        proc unknown {args} { return "" }
    }
    set stream [open $written]
    set text [read $stream]
    close $stream
    $parser eval $text
    set found [$parser eval {set found}]
    interp delete $parser
    return $found
}

proc measure {} {
    global database sdc out reset_port listed_pins
    read_physical_views
    read_corner_liberty slow_1p08V_125C
    if {[file extension $database] eq ".v"} {
        read_verilog [need_file $database]
        link_design beaumaris
    } else {
        read_db [need_file $database]
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the netlist holds no design"
    }
    if {[$block findBTerm $reset_port] eq "NULL"} {
        error "the design has no port $reset_port"
    }
    read_sdc [need_file $sdc]
    file mkdir $out
    set written [file join $out reset_sync_paths.sdc]
    write_sdc $written

    # Synchronisers by structure; the names must show tfi_rst_sync's two stages. Only
    # those whose stages the clk_core pad clocks through the tree's buffers are
    # excepted; the others keep their crossing bound.
    set root [clock_root_net $block $::reset_clock]
    set faults {}
    set stage_pins [dict create]
    set pairs [find_synchronisers $block]
    foreach pair $pairs {
        lassign $pair first second clocks
        if {[lindex $clocks 0] ne $root || [lindex $clocks 1] ne $root} {
            puts "synchroniser $first on another clock ([lindex $clocks 0]), not excepted"
            continue
        }
        if {![regexp {^(.*)\.meta(\$.*)?$} $first -> first_prefix] ||
            ![regexp {^(.*)\.held(\$.*)?$} $second -> second_prefix] || $first_prefix ne $second_prefix} {
            lappend faults [list $first "two-stage reset synchroniser with $second not named as tfi_rst_sync's meta and held"]
            continue
        }
        dict set stage_pins "$first/RESET_B" $first_prefix
        dict set stage_pins "$second/RESET_B" $first_prefix
        puts "synchroniser $first_prefix"
    }
    if {![llength $pairs]} {
        error "no reset synchroniser found in the netlist"
    }

    # False paths from rst_n: from rst_n alone, both checks, to stage reset pins only
    set excepted [dict create]
    foreach path [false_paths $written] {
        lassign $path flags from through to
        if {[list port $reset_port] ni $from} {
            continue
        }
        if {[llength $from] != 1} {
            lappend faults [list "false path" "starts from [llength $from] objects besides $reset_port alone"]
        }
        if {[llength $flags] || [llength $through]} {
            lappend faults [list "false path" "has [concat $flags [expr {[llength $through] ? {-through} : {}}]], not recovery and removal alike"]
        }
        foreach object $to {
            lassign $object kind name
            if {$kind ne "pin"} {
                lappend faults [list $name "a $kind, not a reset pin"]
                continue
            }
            dict set excepted $name 1
            if {![dict exists $stage_pins $name]} {
                lappend faults [list $name "not a reset pin of a reset synchroniser stage"]
            }
        }
    }
    if {![dict size $excepted]} {
        error "$sdc has no false path from $reset_port"
    }

    # Both stages of every synchroniser
    foreach pin [dict keys $stage_pins] {
        if {![dict exists $excepted $pin]} {
            lappend faults [list $pin "stage of [dict get $stage_pins $pin] left out of the false path"]
        }
    }
    foreach pin [dict keys $excepted] {
        puts "excepted $pin"
    }

    measure_line reset_sync_false_path_pins [dict size $excepted] synchronisers [expr {[dict size $stage_pins] / 2}]
    foreach fault [lrange $faults 0 [expr {$listed_pins - 1}]] {
        measure_line reset_sync_false_path_fault {*}$fault
    }
    set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
    measure_line reset_sync_false_path_faults [llength $faults] limit 0 $verdict
    return [expr {$verdict ne "PASS"}]
}

# Any error is a failure, never a pass
if {[catch {measure} failed]} {
    measure_line reset_sync_false_path_faults ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
