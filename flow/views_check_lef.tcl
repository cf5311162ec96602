# Read-back of the chip's LEF against the database it was written from

source scripts/views.tcl
set_thread_count $::env(THREADS)

read_physical_views
read_db [need_file $::env(VIEWS_DB)]
read_lef [need_file $::env(VIEWS_LEF)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults {}

set master [[ord::get_db] findMaster beaumaris]
if {$master eq "NULL"} {
    puts "VIEWS lef read-back FAIL: no macro beaumaris in $::env(VIEWS_LEF)"
    exit 1
}

# Outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "outline [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# One pin per port, each square on the top layer where a bond pad of its net lies
set top_layer [$tech findLayer TopMetal2]
set pads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict lappend pads [[$iterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set squares 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "port $name has no pin"
        continue
    }
    if {[$mterm getIoType] ne [$port getIoType]} {
        lappend faults "pin $name is [$mterm getIoType], the port [$port getIoType]"
    }
    set expected [lsort [dict get $pads [[$port getNet] getName]]]
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $top_layer} {
                lappend faults "pin $name has a shape on [[$box getTechLayer] getName]"
            }
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $found] ne $expected} {
        lappend faults "pin $name: [llength $found] squares, not its [llength $expected] bond pads"
    }
    incr squares [llength $found]
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    lappend faults "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# Obstructions on every routing layer
set layers [dict create]
foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $layers [$layer getName]]} {
        lappend faults "no obstruction on [$layer getName]"
    }
}

foreach fault $faults {
    puts "VIEWS lef fault: $fault"
}
set summary "VIEWS lef [file tail $::env(VIEWS_LEF)] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins, $squares bond pad squares, obstructions on [dict size $layers] layers"
if {[llength $faults]} {
    puts "$summary: read-back FAIL"
    exit 1
}
puts "$summary: read-back PASS"
