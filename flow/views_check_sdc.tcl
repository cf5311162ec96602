# One mode's SDC read with the netlist and the slow corner's parasitics: the port figures

source scripts/views.tcl
source flow/views_ports.tcl

read_corner_liberty slow_1p08V_125C
read_verilog [need_file $::env(VIEWS_NETLIST)]
link_design beaumaris
read_sdc [need_file $::env(VIEWS_SDC)]
set_propagated_clock [all_clocks]
read_spef [need_file $::env(VIEWS_SPEF)]
set clocks [llength [all_clocks]]
if {$clocks == 0} {
    puts "VIEWS sdc [file tail $::env(VIEWS_SDC)] read-back FAIL: no clock"
    exit 1
}
set count [write_port_figures $::env(VIEWS_FIGURES)]
puts "VIEWS sdc [file tail $::env(VIEWS_SDC)]: $clocks clocks, $count port figures"
