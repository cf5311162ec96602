# Global placement, timing- and routability-driven

source $::env(FLOW_DIR)/load.tcl

read_db $out/grid.odb
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

hold_port_nets

# Target density
# Cells spread over the area that macros, halos and the keep-out leave free, with
# 15% headroom for the buffers that repair and the clock tree add.
set headroom 0.15
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
# The core less its hard blockages (macros with their halos, the keep-out); the rows,
# cut around the macros, would count the macros twice
set core [$block getCoreArea]
set free_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set free_area [expr {$free_area - ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
    }
}
set density [expr {min(0.9, $cell_area / $free_area + $headroom)}]
puts "placement density [format %.3f $density] (cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2)"

global_placement -timing_driven -routability_driven -density $density -skip_io

write_stage global_place
