# Scan replacement: each flop becomes its scan twin, enabled from the scan_en pad

source $::env(FLOW_DIR)/load.tcl

read_db $out/macros.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable as the core sees it, behind its pad
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
        set core_pin [$pad findITerm p2c]
        set scan_en_net [$core_pin getNet]
        # The functional logic may leave the pad's core pin unread, and then open
        if {$scan_en_net eq "NULL"} {
            set scan_en_net [odb::dbNet_create $block core_scan_en]
            $core_pin connect $scan_en_net
        }
    }
}
if {$scan_en_net eq ""} {
    error "scan_en reaches no pad"
}

# Twin of each flop master: the same drive with a scan mux (SCD data, SCE enable)
# OpenROAD's scan_replace stops with a crash on this kit, so the swap is done here.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp(q?)_([12])$} [[$inst getMaster] getName] -> short drive]} {
        lappend flops [list $inst [$db findMaster sg13g2_sdfrbp${short}_$drive]]
    }
}

set replaced 0
foreach flop $flops {
    lassign $flop inst twin
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en_net
    incr replaced
}

# Chains are stitched after global placement; until then SCD is open
set report [open $out/scan.rpt w]
puts $report "scan_flops $replaced"
set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]] || [string match sg13g2_dl* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts $report "non_scan_registers $plain"
close $report

global_connect
write_stage scan
