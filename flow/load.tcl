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
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    source $::platform/setRC.tcl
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
