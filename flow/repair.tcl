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

# Reset trees
# repair_design builds each release flop's tree from buf_1 and buf_2, which the kit's
# limits allow up to 0.3 pF and 2.5 ns. On extracted wires at the slow corner those
# slews cost the recovery checks 1 ns and more (sign-off run S3: -0.47 ns), while the
# estimate here still reads positive, so repair_timing never sees them. Below each
# release flop and its test-mode bypass gates (two levels at most), every buffer and
# inverter of the tree becomes at least a size-4 cell.
set reset_sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
set reset_resized 0
foreach flop [get_cells -hierarchical *reset_release_*] {
    set nets [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]
    set depth 0
    while {[llength $nets] > 0 && $depth < 32} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                # The master's name from the instance: a pad's bond pad has no Liberty cell
                set master [get_property $cell ref_name]
                set is_tree [regexp {^sg13g2_(buf|inv)_} $master]
                set is_flop [regexp {^sg13g2_(s?df|dl)} $master]
                if {!$is_tree && !($depth < 2 && !$is_flop)} {
                    continue
                }
                if {[dict exists $reset_sizes $master]} {
                    replace_cell $cell [dict get $reset_sizes $master]
                    incr reset_resized
                }
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets [lsort -unique $next]
        incr depth
    }
}
puts "reset trees: $reset_resized buffers and inverters raised to size 4"

# Setup in the functional mode
hold_clock_muxes
repair_timing -setup -repair_tns 100
hold_clock_muxes 0

join_pin_fences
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
