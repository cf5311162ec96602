# Scan flush simulation of the final netlist: tclsh scripts/scan_flush.tcl NETLIST CHAINS WORK

# Eight chains, as the plan has them (scan_in[k] = host_rx_data[k], scan_out[k] = host_tx_data[k])
set chain_count 8
# Cells with no logic, which the netlist may list: bond pads, pad-ring corners and fillers
set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set threads 4
set corner typ_1p20V_25C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set here [file dirname [file normalize [info script]]]

proc measure_line {args} {
    puts "MEASURE [join $args { }]"
}

proc need_file {path} {
    if {![file readable $path]} {
        error "input missing: $path"
    }
    return $path
}

proc read_file {path} {
    set stream [open [need_file $path]]
    set text [read $stream]
    close $stream
    return $text
}

proc write_file {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

# Chain description: one line per chain, "index length first_flop last_flop";
# names as the netlist gives them, database escapes before brackets allowed
proc read_chains {path} {
    global chain_count
    set chains [dict create]
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 4} {
            error "$path line $number cannot be read: $line"
        }
        lassign $line index length first last
        if {![string is integer -strict $index] || $index < 0 || $index >= $chain_count} {
            error "$path line $number: chain index $index is not 0 to [expr {$chain_count - 1}]"
        }
        if {![string is integer -strict $length] || $length < 1} {
            error "$path line $number: chain length $length is not a positive count"
        }
        if {[dict exists $chains $index]} {
            error "$path line $number: chain $index is listed twice"
        }
        set names [lmap name [list $first $last] {string map {"\\\[" "\[" "\\\]" "\]"} [string trimleft $name \\]}]
        dict set chains $index [list $length {*}$names]
    }
    if {[dict size $chains] != $chain_count} {
        error "$path lists [dict size $chains] chains, the design has $chain_count"
    }
    return $chains
}

# Cell models from the kit's Liberty: logic functions, flops and latches, and pads;
# the SRAMs are pins only, since a shift never reads them
proc liberty_models {work} {
    global kit corner here
    set cells $work/cells_liberty.v
    set script {}
    foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] {
        lappend script "read_liberty -ignore_miss_func -ignore_miss_dir [need_file $lib]"
    }
    # The clock gates have models of their own
    foreach file [glob $here/scan_cells/*.v] {
        lappend script "delete [file rootname [file tail $file]]"
    }
    lappend script "write_verilog -noattr $cells"
    write_file $work/cells.ys [join $script \n]\n
    exec yosys -q -l $work/cells.log -s $work/cells.ys >& $work/cells.out

    set macros $work/macros_liberty.v
    set script {}
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        lappend script "read_liberty -lib [need_file $kit/sg13g2_sram/lib/${macro}_$corner.lib]"
    }
    lappend script "write_verilog -noattr -blackboxes $macros"
    write_file $work/macros.ys [join $script \n]\n
    exec yosys -q -l $work/macros.log -s $work/macros.ys >& $work/macros.out
    return [list $cells $macros]
}

# Module names defined in Verilog files
proc defined_modules {files} {
    set names {}
    foreach file $files {
        foreach {match name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read_file $file]] {
            lappend names $name
        }
    }
    return $names
}

# Empty models for the netlist's cells that have no logic, with the pins it connects
proc physical_stubs {netlist known work} {
    global physical_only
    set text [read_file $netlist]
    set pins [dict create]
    foreach {match master body} [regexp -all -inline -line -- {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)} $text] {
        if {$master in {module input output inout wire assign reg}} {
            continue
        }
        if {![dict exists $pins $master]} {
            dict set pins $master {}
        }
    }
    set stubs {}
    foreach master [dict keys $pins] {
        if {$master in $known} {
            continue
        }
        set empty 0
        foreach pattern $physical_only {
            if {[string match $pattern $master]} {
                set empty 1
            }
        }
        if {!$empty} {
            error "the netlist uses $master, which has no model"
        }
        set names {}
        foreach {match body} [regexp -all -inline -- "\\m$master\\s+(?:\\\\\\S+|\\w+)\\s*\\((\[^;\]*)\\)\\s*;" $text] {
            foreach {match port} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(} $body] {
                lappend names $port
            }
        }
        set names [lsort -unique $names]
        set module "module $master ([join $names {, }]);\n"
        foreach name $names {
            append module "    input $name;\n"
        }
        append stubs $module "endmodule\n\n"
    }
    write_file $work/cells_physical.v $stubs
    return $work/cells_physical.v
}

proc main {netlist chains_path work} {
    global here threads
    file mkdir $work
    set chains [read_chains $chains_path]
    need_file $netlist

    # Chain list and first and last flop probes for the testbench
    set lengths [lmap index [lsort -integer [dict keys $chains]] {lindex [dict get $chains $index] 0}]
    set longest [tcl::mathfunc::max {*}$lengths]
    write_file $work/scan_chains.svh [join [list \
        "localparam int CHAINS = [llength $lengths];" \
        "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};" \
        "localparam int LONGEST = $longest;"] \n]\n
    set probes {}
    dict for {index chain} $chains {
        lassign $chain length first last
        lappend probes "assign first_q\[$index\] = dut.\\$first .Q;"
        # A falling-edge flop (synthesis names it _DFF_N... or _DFFE_N...) leads a chain
        # and takes the tester's bit in the same cycle
        lappend probes "assign first_falling\[$index\] = 1'b[regexp {\$_DFFE?_N} $first];"
        lappend probes "assign last_q\[$index\] = dut.\\$last .Q;"
    }
    write_file $work/scan_probes.svh [join $probes \n]\n

    # Models, then the simulator
    set models [list {*}[liberty_models $work] {*}[glob $here/scan_cells/*.v]]
    lappend models [physical_stubs $netlist [defined_modules $models] $work]
    set binary $work/obj/scan_flush_tb
    file delete -force $work/obj
    set build [list verilator --binary --timing -j $threads --top-module scan_flush_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
        --Mdir $work/obj -o scan_flush_tb -I$work {*}$models $netlist $here/scan_flush_tb.sv]
    if {[catch {exec {*}$build >& $work/verilator.log}]} {
        error "the simulator build failed (see $work/verilator.log)"
    }
    measure_line scan_flush_build $netlist chains $chains_path

    # Run; the testbench prints the figures and fails on any broken chain
    set failed [catch {exec $binary >& $work/simulation.log}]
    set output [read_file $work/simulation.log]
    foreach line [split $output \n] {
        if {[string match "MEASURE *" $line]} {
            puts $line
        }
    }
    if {![regexp -line {^MEASURE scan_flush .* (PASS|FAIL)$} $output -> verdict]} {
        error "the simulation ended without a verdict (see $work/simulation.log)"
    }
    return [expr {$failed || $verdict ne "PASS"}]
}

# Any error is a failure, never a pass
if {[llength $argv] != 3} {
    measure_line scan_flush ERROR "usage: tclsh scan_flush.tcl NETLIST CHAINS WORK"
    exit 2
}
if {[catch {main {*}$argv} failed]} {
    measure_line scan_flush ERROR [lindex [split $failed \n] 0]
    exit 2
}
exit $failed
