# LEF of the chip, gate netlists with and without supply pins, and the netlists that
# their read-backs use

source scripts/views.tcl
set_thread_count $::env(THREADS)
set out $::env(VIEWS_OUT)

read_physical_views
read_db [need_file $::env(VIEWS_DB)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Netlists
# Cells without a logic view (fill, pad fill, corners, bond pads) are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/beaumaris.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/beaumaris_power.v
puts "netlists written without [llength $physical_only] physical-only masters"

# Ports of every master in use, supply pins included, for reading the netlist with
# supply pins back: the kit's Liberty and Verilog models have no supply pins
proc bus_declarations {names} {
    set buses [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set lines {}
    set ports {}
    dict for {name bits} $buses {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
            set name "\\$name "
        }
        lappend ports $name
        if {[llength $bits]} {
            lappend lines "  inout \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
        } else {
            lappend lines "  inout $name;"
        }
    }
    return [list $ports $lines]
}
set used [dict create]
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set stubs [open $out/check/cell_ports.v w]
foreach name [lsort [dict keys $used]] {
    if {$name in $physical_only} {
        continue
    }
    lassign [bus_declarations [lmap mterm [[dict get $used $name] getMTerms] {$mterm getName}]] ports lines
    puts $stubs "(* blackbox *)\nmodule $name ([join $ports {, }]);\n[join $lines "\n"]\nendmodule"
}
close $stubs
set supply_pins [dict create POWER {} GROUND {}]
dict for {name master} $used {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict lappend supply_pins [$mterm getSigType] [$mterm getName]
        }
    }
}
set file [open $out/check/supply_pins.txt w]
dict for {type names} $supply_pins {
    puts $file "$type [join [lsort -unique $names] ,]"
}
close $file

# Bond pad openings by port
# The bond pad's opening is its pin's TopMetal2 square (its LEF carries the pin on
# Metal2 to TopMetal2); each port gets the squares of the bond pads on its net.
set top_layer [$tech findLayer TopMetal2]
set openings [dict create]
set pads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "COVER"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set ports [$net getBTerms]
        if {[llength $ports] != 1} {
            error "bond pad [$inst getName] is on net [$net getName] with [llength $ports] ports"
        }
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $top_layer} {
                    continue
                }
                set corners {}
                foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    set point [odb::new_Point $x $y]
                    $transform apply $point
                    lappend corners [$point getX] [$point getY]
                }
                lassign $corners xa ya xb yb
                dict lappend openings [[lindex $ports 0] getName] \
                    [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
                incr pads
            }
        }
    }
}
puts "bond pad openings: $pads on [dict size $openings] ports"

# Obstructions
# Every layer is taken over the whole die, except TopMetal2 at the openings: there
# the die is cut into rows at the openings' edges and each row keeps the spans
# between the openings that cross it.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set squares [concat {*}[dict values $openings]]
set edges [list [$die yMin] [$die yMax]]
foreach square $squares {
    lappend edges [lindex $square 1] [lindex $square 3]
}
set edges [lsort -integer -unique $edges]
set top_obstructions {}
foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set crossing {}
    foreach square $squares {
        lassign $square x1 sy1 x2 sy2
        if {$sy1 < $y2 && $sy2 > $y1} {
            lappend crossing [list $x1 $x2]
        }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $crossing] {
        lassign $span x1 x2
        if {$x1 > $x} {
            lappend top_obstructions [list $x $y1 $x1 $y2]
        }
        set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
        lappend top_obstructions [list $x $y1 [$die xMax] $y2]
    }
}

proc rect_line {box} {
    lassign $box x1 y1 x2 y2
    return "RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

set lef [open $out/beaumaris.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO beaumaris"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]] ;"
puts $lef "  FOREIGN beaumaris 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$port getName]
    if {![dict exists $openings $name]} {
        error "port $name has no bond pad"
    }
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [[$port getNet] getSigType]]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$port getIoType] ;"
    puts $lef "    USE $use ;"
    foreach square [dict get $openings $name] {
        puts $lef "    PORT\n      LAYER TopMetal2 ;\n        [rect_line $square]\n    END"
    }
    puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    puts $lef "    LAYER [$layer getName] ;"
    if {$layer eq $top_layer} {
        foreach box $top_obstructions {
            puts $lef "      [rect_line $box]"
        }
    } else {
        puts $lef "      [rect_line $die_box]"
    }
}
puts $lef "  END"
puts $lef "END beaumaris\n\nEND LIBRARY"
close $lef
puts "LEF written: [llength [$block getBTerms]] pins, [llength $top_obstructions] TopMetal2 obstructions"

# Netlist for the Liberty read-back: the chip's model, one instance, every port joined
set buses [dict create]
# Supply pins stay open: the model's supply pins carry no arc.
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set direction [string tolower [$port getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $direction $bit]
    } else {
        dict lappend buses $name [list $direction {}]
    }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
    set bits [dict get $buses $name]
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq {}} {
        lappend declarations "  $direction $name;"
    } else {
        set indices [lmap bit $bits {lindex $bit 1}]
        lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    }
    lappend connections "    .$name\($name\)"
}
set wrapper [open $out/check/beaumaris_model.v w]
puts $wrapper "module beaumaris_model ([join [lsort [dict keys $buses]] {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  beaumaris u_chip (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
