# Synthesis of beaumaris: yosys read_slang, flat, mapped for delay to the IHP SG13G2 cells

yosys -import

set platform $::env(PLATFORM_DIR)
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(OUT_DIR)

# Cells the mapper must not pick
# Pads are left out or ABC uses input pads as buffers; the clock gates and the
# second-size reset flop are barred as in the kit's flow, while instances of
# them written in the wrappers stay as they are.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Cell, pad and SRAM views as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -overwrite -setattr liberty_cell -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
set blackboxes {}
foreach module [tee -q -s result.string select -list-mod *] {
    lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top beaumaris -G N_FQ=$::env(N_FQ) \
    {*}$blackboxes {*}[glob $::env(RTL_DIR)/*.sv]
setattr -unset init
hierarchy -check -top beaumaris

# Pads stay, read or not: they are the chip's package pins
setattr -set keep 1 */t:sg13g2_IOPad*

# Generic synthesis, flattened
synth -flatten -top beaumaris -run :fine
synth -top beaumaris -run fine:
chformal -remove
renames -wire
opt -purge

# Flops and logic
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps for the core clock's period with the delay script
# The script times and sizes without wire loads. The kit's Liberty picks its wire-load
# model by area, and once the logic passed about 320,000 um2 ABC took the 100k model and
# buffered nearly every net (44,000 buf_1 against 11,000 before); placement repair buffers
# on real wires instead.
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
set period_ps [expr {int($::env(CORE_PERIOD_NS) * 1000)}]
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $slow_lib {*}$dont_use_args \
    -constr $abc_constraints -D $period_ps

splitnets
opt_clean -purge
# A tie for each constant input
# One tie for the whole chip left long tie nets to the SRAMs' held BIST inputs,
# which broke the antenna rule into the macros; each tie is placed by its pin.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Reports and netlist
tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Cell count without pads, macros, buffers and ties
proc count {pattern} {
    return [llength [tee -q -s result.string select -list beaumaris/$pattern]]
}
set all [count t:*]
set pads [count t:sg13g2_IOPad*]
set macros [count t:RM_IHPSG13_*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_*df*]
set file [open $out/synth_cells.txt w]
puts $file "N_FQ $::env(N_FQ)"
puts $file "cells $all"
puts $file "pads $pads"
puts $file "macros $macros"
puts $file "buffers $buffers"
puts $file "ties $ties"
puts $file "flops $flops"
puts $file "logic_cells [expr {$all - $pads - $macros - $buffers - $ties}]"
close $file
