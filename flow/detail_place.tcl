# Detailed placement and the supply check on placed cells

source $::env(FLOW_DIR)/load.tcl

read_db $out/scan_stitch.odb
read_constraints
set_layers

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell's supply pins on the grid, and the pad ring's I/O supplies in one piece
global_connect
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}

write_stage detail_place
