# Timing repair after placement, at the slow corner with the fast corner loaded

source $::env(FLOW_DIR)/load.tcl

read_db $out/detail_place.odb
read_constraints
set_layers

hold_port_nets

estimate_parasitics -placement

# Slew, capacitance and fanout on every net
# The resizer leaves nets that case analysis holds constant, so test_mode and
# scan_en (each with thousands of loads) are freed while the nets are repaired.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
# A second pass splits the long-wire buffers of the first, some of which drive more than the 8 loads that the kit allows
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Setup in the functional mode
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report $out/repair.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/repair_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $out/repair_hold_paths.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# Ten worst setup paths at the slow corner, over every clock
set file [open $report a]
puts $file "worst setup paths (slow corner)"
foreach path [lrange [find_timing_paths -corner slow -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
    puts $file [format "  %8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst setup slack by capturing clock; until the tree is built a forwarded clock
# reaches its port with no delay, while its data still pass the output pad
puts $file "worst setup slack by capturing clock (slow corner)"
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    puts $file [format "  %8.3f  %-14s %s" [get_property $path slack] [expr {$clock eq "" ? "unclocked" : [get_name $clock]}] \
        [get_full_name [get_property $path endpoint]]]
}
close $file
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_stage repair
