# Power grid: core ring and top-metal straps fed from the supply pads, Metal5 over the SRAM rows

source $::env(FLOW_DIR)/load.tcl

read_db $out/scan.odb
set block [ord::get_db_block]
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside them
# for over 50 um (TM2.bR), so the ring's lines are spaced 5 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.5 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Straps: 4 um lines at the kit's 75.6 um pitch (twenty rows), across the keep-out too
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# TopMetal2's first strap 2 um lower than TopMetal1's, so that at the core sizes that the
# die-area goal leaves the last one keeps 5 um to the core ring (TM2.bR; floorplan stage)
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 11.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4 over the whole height; Metal5 straps
# across each macro join them up to TopMetal1.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist} -voltage_domains CORE -halo 0.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Rows cut around the SRAMs
# The SRAM abstracts block no Metal1, so followpins along rows that run under a macro
# would cross its inner Metal1; rows end 2 um short of each macro instead.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

pdngen

# Every supply pin on its net, and each net's grid in one piece with the macros and pads
# (cells are checked once placed)
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage grid
