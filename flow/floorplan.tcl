# Floorplan: core and die from the synthesised cell area, pad ring by interface

source $::env(FLOW_DIR)/load.tcl

read_verilog $out/synth.v
link_design beaumaris
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Tie cells, one per load, before buffers go: a tie may drive buffers that drive several loads
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Buffers that ABC put in; placement and repair size the nets again
remove_buffers

# Cell and macro area
# Scan replacement later swaps each flop for its scan twin, so the twin's area is
# counted now. Clock tree, repair and hold buffers add the rest: in the closing run
# R4 the cells and scan twins counted here (884,364 + 161,525 um2) grew to
# 1,357,411 um2 routed, 29.8% more.
set growth 0.298
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
            set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
            incr flops
        }
    }
}

# Square core at the target utilisation, keep-out included
set utilisation $::env(CORE_UTILISATION)
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth) + $macro_area}]
set core_side [expr {sqrt($placed_area / $utilisation)}]

# Core on the cell grid
set site [core_site]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# Pad ring depth from the die edge to the core side of the pads
# Seal ring offset and bond pad lie outside the pad; the core ring and the pad
# connections need the margin between the pads and the core.
set sealring_offset 70.0
set bondpad [[ord::get_db] findMaster bondpad_70x70]
set bondpad_depth [expr {[$bondpad getHeight] / double($dbu)}]
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set pad_depth [expr {[$pad_master getHeight] / double($dbu)}]
set pad_pitch [expr {[$pad_master getWidth] / double($dbu)}]
set corner_size [expr {[[[ord::get_db] findMaster sg13g2_Corner] getWidth] / double($dbu)}]
set ring_depth [expr {$sealring_offset + $bondpad_depth + $pad_depth}]
set core_margin $::env(CORE_MARGIN)

# Core within the die-area goal
# A core for the target utilisation that needs a larger die takes the largest that
# fits, and then reads above the target by the ratio of their areas.
set die_most [expr {floor(sqrt($::env(DIE_AREA_LIMIT)))}]
set core_most [expr {$die_most - 2.0 * ($ring_depth + $core_margin)}]
if {max($core_width, $core_height) > $core_most} {
    set core_width [expr {floor($core_most / $site_width) * $site_width}]
    set core_height [expr {floor($core_most / $row_height) * $row_height}]
}
# TopMetal2 straps run across the core (grid stage): 4 um lines whose centres lie
# 11.6 um above the core's lower edge and then every 37.8 um, VDD and VSS in turn (each
# net at a 75.6 um pitch). The core ring's inner line lies 4.5 um outside the core, so a
# strap needs its centre at least 2.5 um inside the core's upper edge to keep 5 um from
# that line over their whole run (TM2.bR); a core edge nearer to the last strap than
# 3 um ends before that strap, which the grid then leaves out, and the core's width
# follows its height.
set strap_offset 11.6
set strap_spacing 37.8
set strap_width 4.0
set strap_clearance 3.0
set last_strap [expr {$strap_offset + floor(($core_height - $strap_offset) / $strap_spacing) * $strap_spacing}]
if {$core_height - $last_strap < $strap_clearance} {
    set core_height [expr {floor(($last_strap - $strap_width) / $row_height) * $row_height}]
    # and the width with it, so that the core stays square
    set core_width [expr {min($core_width, floor($core_height / $site_width) * $site_width)}]
}
set expected [expr {$placed_area / ($core_width * $core_height)}]

# Pads by side, in placement order (west and east bottom to top, north and south
# left to right). Each interface is contiguous with its clock in the middle of its data.
proc link_pads {link} {
    return [list \
        link${link}_rx_data[0] link${link}_rx_data[1] link${link}_rx_clk link${link}_rx_data[2] link${link}_rx_data[3] \
        link${link}_tx_data[0] link${link}_tx_data[1] link${link}_tx_clk link${link}_tx_data[2] link${link}_tx_data[3]]
}
set host_pads {
    host_rx_frame host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3] host_rx_clk
    host_rx_data[4] host_rx_data[5] host_rx_data[6] host_rx_data[7]
    host_tx_frame host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3] host_tx_clk
    host_tx_data[4] host_tx_data[5] host_tx_data[6] host_tx_data[7]
}
set sides [dict create \
    west  [list *iovss_west {*}[link_pads 0] *vdd_west *vss_west {*}[link_pads 1] *iovdd_west] \
    south [list *iovss_south {*}[link_pads 2] *vdd_south *vss_south {*}[link_pads 3] *iovdd_south] \
    east  [list *iovss_east *vdd_east {*}$host_pads *iovdd_east] \
    north [list spi_cs_n spi_mosi spi_sclk spi_miso *vss_north clk_core clk_tx cycle_start rst_n test_mode scan_en]]

# Pad instance of a port (through its net), or of a supply pad (by name)
proc pad_of {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
                return [$inst getName]
            }
        }
        error "port $name reaches no pad"
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [string match "pad_${name}*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "supply pad $name: found [llength $found] instances"
    }
    return [lindex $found 0]
}
set pads {}
dict for {side names} $sides {
    foreach name $names {
        dict lappend pads $side [pad_of [string trimleft $name *]]
    }
}

# Every pad of the design placed exactly once
set all_pads [lsort [concat {*}[dict values $pads]]]
set design_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend design_pads [$inst getName]
    }
}
if {$all_pads ne [lsort $design_pads]} {
    error "the pad list by side ([llength $all_pads]) differs from the design's pads ([llength $design_pads])"
}

# Die from the core, or from the widest side of pads
set most_pads 0
dict for {side names} $pads {
    set most_pads [expr {max($most_pads, [llength $names])}]
}
set die_for_core [expr {max($core_width, $core_height) + 2.0 * ($ring_depth + $core_margin)}]
set die_for_pads [expr {$most_pads * $pad_pitch + 2.0 * ($sealring_offset + $bondpad_depth + $corner_size)}]
if {$::env(DIE_SIDE) ne ""} {
    set die_side $::env(DIE_SIDE)
} else {
    set die_side [expr {ceil(max($die_for_core, $die_for_pads))}]
}

# Pad sites per side and core fit (DR-08)
set sites_per_side [expr {int(floor(($die_side - 2.0 * ($sealring_offset + $bondpad_depth + $corner_size)) / $pad_pitch))}]
set report [open $out/floorplan.rpt w]
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "scan_growth_um2 [format %.0f $scan_area] ($flops flops)"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilisation_target $utilisation"
puts $report "growth $growth"
puts $report "utilisation_expected [format %.4f $expected] (after tree and repair)"
puts $report "core_um [format %.2f $core_width] x [format %.2f $core_height]"
puts $report "die_um $die_side x $die_side"
puts $report "pad_sites_per_side $sites_per_side"
set failures {}
dict for {side names} $pads {
    puts $report "pads_$side [llength $names]"
    if {[llength $names] > $sites_per_side} {
        lappend failures "the $side side holds [llength $names] pads in $sites_per_side sites"
    }
}
if {$die_side > $die_most} {
    lappend failures "the die ($die_side um) exceeds the die-area goal ($die_most um a side)"
}
set core_room [expr {$die_side - 2.0 * ($ring_depth + $core_margin)}]
if {max($core_width, $core_height) > $core_room} {
    lappend failures "the core ([format %.1f $core_width] um) does not fit inside the pad ring ([format %.1f $core_room] um)"
}
close $report
if {[llength $failures]} {
    error "floorplan: [join $failures {; }]"
}

# Core centred in the die, on the site grid
set core_x [expr {round(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Routing tracks on the cells' grid (0.48 um across, 0.42 um up) on Metal1 to Metal5
# The kit's own tracks miss the cell pins' grid, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# Supplies
# Set before the pad ring joins by abutment, so that its rings take these nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$sealring_offset + $bondpad_depth}]
place_pads -row IO_WEST {*}[dict get $pads west]
place_pads -row IO_SOUTH {*}[dict get $pads south]
place_pads -row IO_EAST {*}[dict get $pads east]
place_pads -row IO_NORTH {*}[dict get $pads north]

# Corner cells
place_corners sg13g2_Corner

# I/O fill, supply rings by abutment, bond pads
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
# Bond pads, found by pattern since the database keeps a name's brackets escaped
set bonded {}
foreach name $all_pads {
    lappend bonded [string map {\\[ ? \\] ?} $name]
}
place_bondpad -bond bondpad_70x70 $bonded -offset [list 5.0 [expr {-$bondpad_depth}]]
remove_io_rows

write_stage floorplan
