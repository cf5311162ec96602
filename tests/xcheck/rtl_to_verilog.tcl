# RTL as plain Verilog for Icarus, which cannot index the RTL's multi-dimensional packed arrays

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(XCHECK_OUT)

# Kit cells stay black boxes here and are simulated from the kit's own Verilog
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set blackboxes {}
foreach module [tee -q -s result.string select -list-mod *] {
    lappend blackboxes --blackboxed-module $module
}
read_slang --ignore-assertions --top beaumaris -G N_FQ=$::env(N_FQ) {*}$blackboxes {*}$::env(XCHECK_RTL)
hierarchy -check -top beaumaris

# Processes only, with no optimisation, so unknown values are carried as written.
# An if on an unknown condition becomes a mux that passes the unknown on, where an
# RTL simulator would take the else branch, so this check is the stricter of the two.
# Initial values are dropped, since silicon has none.
yosys proc
setattr -unset init

# Bit-wise muxes from masked writes have no Verilog form
bwmuxmap
opt_clean

write_verilog -noattr $out/beaumaris_rtl.v
