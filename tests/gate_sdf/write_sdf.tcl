# SDF of the final database at one corner, from the sign-off's parasitics

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(GATE_SDF_CORNER)

# Liberty by corner as the sign-off reads it: the flow platform's standard cells, the
# kit's pads and SRAMs
set views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
}

# The clear and preset arcs are off by default in the timer. The race under study is an
# asynchronous clear, so they are timed and written like every other arc.
sta::set_preset_clr_arcs_enabled 1

read_db $::env(GATE_SDF_ODB)
read_spef $::env(GATE_SDF_SPEF)

# No SDC: with no clock defined every net, the clock tree's too, gets the slew that its
# driver and load give, and no case analysis drops the arcs of the test multiplexers.
# Derates are left out as well, so the triples are the corner's own delays. Icarus takes
# the typical value of each triple, so the typical field is written too.
write_sdf -divider / -include_typ -digits 4 $::env(GATE_SDF_OUT)
puts "SDF written: $::env(GATE_SDF_OUT)"
