# Top timing procs

set corners {slow fast}

# Read a stage with libraries and constraints
# Behind the tree the constraints are read with clock_tree_built set, so that
# port budgets count from the mean arrival at the port registers.
proc read_top_design {odb {tree_built 0}} {
    define_corners {*}$::corners
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::env(PARTITION_LEF)
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    read_liberty -corner slow $::env(PARTITION_LIB)
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_liberty -corner fast $::env(PARTITION_FAST_LIB)
    if {[file extension $odb] eq ".def"} {
        read_def $odb
    } else {
        read_db $odb
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layers $::clock_estimate_layers
    set_dont_use $::dont_use
    set_opt_config -keep_port_buffers 1
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
    set ::clock_tree_built $tree_built

    # Time the design once first
    # The messages of the libraries and of the partition's model then come
    # ahead of the constraints' own check.
    worst_slack -max
    read_sdc_strict $::env(TOP_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Return a pin's late and early clock arrival
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin in the $corner corner"
    }
    return [list $late $early]
}

# Report insertion at partition pins and top flops
proc report_clock_insertion {report_file} {
    set stream [open $report_file w]
    foreach corner $::corners {
        puts $stream "corner $corner (late and early arrival in ps, derates included)"
        set partition_late {}
        foreach pin [lsort [lmap pin [get_pins u_bg*/clk] {get_full_name $pin}]] {
            lassign [clock_arrival $pin $corner] late early
            lappend partition_late $late
            puts $stream [format "  %-22s %7.1f %7.1f" $pin $late $early]
        }
        set flop_late {}
        foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} {
                continue
            }
            lappend flop_late [lindex [clock_arrival [get_full_name $pin] $corner] 0]
        }
        set flop_late [lsort -real $flop_late]
        set mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
        puts $stream [format "  partition pins          late %.1f to %.1f" \
            [tcl::mathfunc::min {*}$partition_late] [tcl::mathfunc::max {*}$partition_late]]
        puts $stream [format "  top flops (%d)        late %.1f to %.1f, mean %.1f" [llength $flop_late] \
            [lindex $flop_late 0] [lindex $flop_late end] $mean]
        if {$corner eq "slow"} {
            set ::partition_insertion_max [tcl::mathfunc::max {*}$partition_late]
            set ::flop_insertion_max [lindex $flop_late end]
        }
    }
    close $stream
    puts [format "Insertion at the slow corner: partition pins up to %.1f ps, top flops up to %.1f ps" \
        $::partition_insertion_max $::flop_insertion_max]
}

# Report a stage's timing
proc report_stage {stage reports} {
    report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
        -fields {fanout cap slew} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_clock_skew > $reports/${stage}_skew.rpt
    report_clock_skew -hold >> $reports/${stage}_skew.rpt
    report_clock_latency >> $reports/${stage}_skew.rpt
    report_path_summary $reports/${stage}_paths.rpt 50
    set stream [open $reports/${stage}_summary.txt w]
    foreach corner $::corners {
        set line [format "%-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $stream $line
        puts "Timing $line"
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP_PRE}} {
            incr cells
        }
    }
    puts $stream "cells $cells"
    close $stream
    puts "Cells: $cells"
}
