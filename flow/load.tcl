# Libraries, corners and routing layers for every OpenROAD stage

set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
# SRAM views from the PDK: the flow platform's copies of two of them give A_DOUT a
# maximum capacitance of 6.4e-14 pF, which stops repair.
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}

# Slow corner for setup and hold, fast corner for hold
# The SRAMs have no -40 C view; their fast view is at -55 C.
define_corners slow fast
set corner_files {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
dict for {corner files} $corner_files {
    lassign $files cells pads macros
    read_liberty -corner $corner $platform/lib/sg13g2_$cells.lib
    read_liberty -corner $corner $platform/lib/sg13g2_$pads.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macros.lib
    }
}

# Signals on Metal2 to Metal5 (Metal1 carries the cells' pins and rails)
# The platform's RC script gives every via a tenth of the technology LEF's resistance
# (2 ohms for 20), while the sign-off extraction keeps the LEF's. Nets with many vias
# then read faster here than at sign-off (closing run: 0.48 ns on the worst setup path),
# so the LEF's cut resistances are put back for estimates and extraction alike.
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    source $::platform/setRC.tcl
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistance $::platform/lef/sg13g2_tech.lef] {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Cut layers and their resistance per cut, as the technology LEF states them
proc lef_cut_resistance {path} {
    set lef [open $path]
    set cuts [dict create]
    set layer ""
    set type ""
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
            set type ""
        }
    }
    close $lef
    if {![dict size $cuts]} {
        error "no cut resistance in $path"
    }
    return $cuts
}

# Extracted parasitics at the two corners
# The kit's rules are nominal. The sign-off scales their capacitance by 1.12 at the
# slow corner (maximum RC) and by 0.88 at the fast one (minimum RC), as its parasitics
# files state, and the flow reads the same scaled copies.
proc extract_corners {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::out/$name.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $::out/$name.spef]
        set copy [open $::out/${name}_$corner.spef w]
        set header 1
        while {[gets $source line] >= 0} {
            if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set header 0
            }
            puts $copy $line
        }
        close $source
        close $copy
        if {$header} {
            error "no C_UNIT line in $::out/$name.spef"
        }
        read_spef -corner $corner $::out/${name}_$corner.spef
    }
}

# Functional constraints, read again in each timing stage
proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
}

# The standard-cell site
proc core_site {} {
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findSite CoreSite] ne "NULL"} {
            return [$lib findSite CoreSite]
        }
    }
    error "no CoreSite in the libraries"
}

# The pads drive the board themselves, so the nets between pads and ports stay as they are
proc hold_port_nets {} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}

# Nets into the delay cells that the clock tree stage places and holds (scan inputs,
# transmit pads) are held while the resizer runs: it refuses to put a buffer before a
# held load and then stops the whole repair (RSZ-3006). They are released again
# (hold 0) before antenna repair, which cannot add a diode to a held net (ODB-0373).
proc hold_delay_nets {{hold 1}} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch $hold
            }
        }
    }
}

proc write_stage {name} {
    write_db $::out/$name.odb
}

# Test clock muxes: their first input is a clock pad's core net
proc test_clock_muxes {} {
    set muxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm A0] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
                lappend muxes $inst
            }
        }
    }
    return $muxes
}

# Test clock muxes held while the resizer runs
# repair_timing cloned the host receive clock's mux in the closing run, and the clone
# sat 1,300 um from its pad, where it cost the receive flops 0.6 ns of clock.
proc hold_clock_muxes {{hold 1}} {
    foreach inst [test_clock_muxes] {
        $inst setDoNotTouch $hold
    }
}

# Cells that drive a pin-edge fence join it
# Clock and repair buffers join no group, and the legaliser keeps them out of the
# exclusive fences, so that a leaf buffer of fenced SRAM wrapper flops stood 235 um
# from them (clock-pin slew 171 ps at typical, closing run) and a hold buffer on an
# SRAM data pin 220 um from the pin (A_DIN slew 0.61 ns against 0.60). A cell on a
# clock net, or one that drives an SRAM pin, whose every load (antenna diodes aside)
# lies in one pin-edge fence or on its macro, joins the fence at the centre of its
# loads, ahead of the next legal placement. Other cells stay out: the hold and
# fan-out cells ahead of the wrapper flops, about 1,900 in the closing run's tree
# stage, would crowd the pin edges.
# A cell that drives an SRAM pin through a string of buffers or delay cells joins
# too, once the next cell of the string has joined: the fence left the first of two
# hold cells on rbank_ram1's A_MEN 240 um from the pin in run R17 (its second joined,
# as it drives the pin), and the wire there made the soft reset's asserting edge reach
# the enable 1.5 ns late at slow (reset assertion check). Passes repeat until no cell
# joins; clock cells join in the first pass only, as before.
proc pin_edge_group {cell} {
    set group [$cell getGroup]
    if {$group eq "NULL" && [[$cell getMaster] isBlock]} {
        set group [[ord::get_db_block] findGroup [regsub {\.u_macro$} [$cell getName] {}]_pin_edge]
    }
    if {$group ne "NULL" && ![string match *_pin_edge [$group getName]]} {
        return NULL
    }
    return $group
}
proc pin_string_cell {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}
proc pin_string_member {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
        }
    }
    return 0
}
proc join_pin_fences {} {
    set block [ord::get_db_block]
    set joined 0
    set pass 0
    while 1 {
        set pass_joined [join_pin_fences_pass $block [expr {$pass > 0}]]
        incr joined $pass_joined
        incr pass
        if {$pass_joined == 0} {
            break
        }
    }
    puts "cells joined to pin-edge fences: $joined in [expr {$pass - 1}] passes"
    return $joined
}
# One pass; a later pass leaves clock cells alone
proc join_pin_fences_pass {block later} {
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || ![$master isCore] || [$inst isFixed]
                || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set clock [expr {[$output getSigType] eq "CLOCK"}]
        if {$later && $clock} {
            continue
        }
        set group ""
        set wanted $clock
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach sink [$output getITerms] {
            set cell [$sink getInst]
            if {$cell eq $inst || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set sink_group [pin_edge_group $cell]
            if {$sink_group eq "NULL" || ($group ne "" && $sink_group ne $group)} {
                set group NULL
                break
            }
            set group $sink_group
            if {[[$cell getMaster] isBlock]} {
                set wanted 1
            } elseif {!$clock && [pin_string_cell [$cell getMaster]] && [pin_string_member $cell]} {
                # A member of the fence's string towards a pin: it joined as the
                # driver of a pin or of the next such member
                set wanted 1
            }
            lassign [$sink getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
        if {!$wanted || $group eq "" || $group eq "NULL" || $loads == 0} {
            continue
        }
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x [expr {round($sum_x / $loads - [$master getWidth] / 2)}]
        set y [expr {round($sum_y / $loads - [$master getHeight] / 2)}]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        $group addInst $inst
        $inst setLocation $x $y
        incr joined
    }
    return $joined
}

# Drivers on late paths sized up
# The resizer's setup repair resizes few cells on the extracted routes: after the
# repair on the final routes of run R8, the worst paths still ran through buf_1
# fan-out chains (five in a row, 0.3 to 0.4 ns each) and a nor4_2 driving 88 fF
# (1.07 ns). Each cell on a path under the slack limit whose output slew at the slow
# corner passes the slew limit takes the next larger size of its kind, buffers and
# inverters at least size 4. Returns the number of cells resized.
proc larger_master {master} {
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base size]} {
        return ""
    }
    set floor [expr {[regexp {^sg13g2_(buf|inv)$} $base] ? 4 : $size + 1}]
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${base}_(\[0-9\]+)\$" [$candidate getName] -> candidate_size]
                    && $candidate_size >= $floor && $candidate_size > $size
                    && ($best eq "" || $candidate_size < $best_size)} {
                set best [$candidate getName]
                set best_size $candidate_size
            }
        }
    }
    return $best
}
proc size_up_late_paths {slack_limit slew_limit} {
    set block [ord::get_db_block]
    set resized 0
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $slack_limit] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            # The path's start: its clock path is not sized here
            if {[regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_IOPad|RM_IHPSG13)} $master]} {
                break
            }
            if {[dict exists $seen $name] || [get_property $pin slew_max] < $slew_limit} {
                continue
            }
            dict set seen $name 1
            set cell [$block findInst $name]
            if {$cell eq "NULL" || [$cell isDoNotTouch] || [$cell isFixed]} {
                continue
            }
            set larger [larger_master $master]
            if {$larger ne ""} {
                replace_cell $inst $larger
                incr resized
            }
        }
    }
    return $resized
}

# Cells on the asserting path of a reset to the SRAM enables sized up
# A reset's asserting edge runs from the reset group flops through flops' clear arcs
# and the reset fan-out to the SRAM wrappers' pin registers, and on to the enables,
# which must see it before the next clock edge (the project's reset assertion check).
# The timer leaves clear arcs out, so no repair sees that path: in run R17 it held a
# buf_1 driving 0.10 pF (0.68 ns at slow) and buf_4 fan-out stages at up to 0.38 ns
# of slew. With the clear arcs timed for the moment, each cell on such a path under
# the slack limit whose output slew at the slow corner passes the slew limit takes
# the next larger size, as on late paths; registers keep their size (a faster pin
# register only makes hold repair add the same delay back). Returns the number of
# cells resized. It runs in the repair stages on extracted wires (eco, route
# repair), not in the global route stage: sized there, before or after global
# routing, the resizer stopped with EST-0104 (inconsistent parasitics) on the global
# routes' estimates (first start of run R18, trials T10 and T11).
proc size_up_reset_assertion {slack_limit slew_limit} {
    set block [ord::get_db_block]
    set starts [get_pins -of_objects [get_cells u_core.u_clkrst.hold_*] -filter "lib_pin_name == CLK"]
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set enables [get_pins -of_objects $macros -filter "lib_pin_name =~ A_?EN"]
    if {![llength $starts] || ![llength $enables]} {
        error "no reset group flop or no SRAM enable pin to time the asserting edge at"
    }
    sta::set_preset_clr_arcs_enabled 1
    set resized 0
    set changes {}
    set paths 0
    set worst ""
    set seen [dict create]
    foreach path_end [find_timing_paths -from $starts -to $enables -path_delay max -corner slow \
            -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit] {
        incr paths
        # The timer gives path slack in seconds
        set slack [expr {[$path_end slack] * 1e9}]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        # The pins run from the end back to the start, then along its clock path,
        # which is not sized here
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && [get_property $pin lib_pin_name] eq "CLK"} {
                break
            }
            if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {[regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_IOPad|RM_IHPSG13)} $master]
                    || [dict exists $seen $name] || [get_property $pin slew_max] < $slew_limit} {
                continue
            }
            dict set seen $name 1
            set cell [$block findInst $name]
            if {$cell eq "NULL" || [$cell isDoNotTouch] || [$cell isFixed]} {
                continue
            }
            set larger [larger_master $master]
            if {$larger ne ""} {
                replace_cell $inst $larger
                lappend changes "$name $master>$larger"
                incr resized
            }
        }
    }
    sta::set_preset_clr_arcs_enabled 0
    puts [format "reset assertion paths to SRAM enables under %.2f ns: %d, worst %s ns; cells sized up: %d %s" \
        $slack_limit $paths [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $resized [join $changes ", "]]
    return $resized
}
