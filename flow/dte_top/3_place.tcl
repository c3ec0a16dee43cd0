# Top placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports

# Stitch one clock's chain
# It runs in bands along the spine.
proc stitch_clock_chain {clock chain band_height} {
    set block [ord::get_db_block]
    set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $inst]]
        set si [$inst findITerm SI]
        if {$si eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend flops [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    if {[llength $flops] == 0} {
        error "no scan flops on clock $clock"
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]

    # Connect the chain through QN
    set net [scan_port_net "scan_in\[$chain\]"]
    foreach entry $flops {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $net
        }
    }
    [scan_free_output "scan_out\[$chain\]"] connect $net
    puts "Scan chain $chain on $clock: [llength $flops] flops"
}

# Read the kit, partition model and floorplan
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $::env(PARTITION_LIB)
read_db $results/1_floorplan.odb
read_sdc_strict $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Keep the port buffers through every later repair
# Timing repair otherwise takes out those that do not pay, and every port
# that switches needs its own buffer.
set_opt_config -keep_port_buffers 1

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place once to find the flops
global_placement -density $place_density

# Stitch the top's own chains, one for each clock
foreach {clock chain} $scan_clock_chains {
    stitch_clock_chain $clock $chain $scan_band_height
}
check_constrained $reports/3_place_unconstrained.rpt

# Place again, timing driven, with the chains in
global_placement -density $place_density -timing_driven -incremental

# Buffer every port, and repair slew, capacitance and fanout
# The scan and test enables are freed from case analysis here, since repair
# leaves a constant net alone, yet both switch in shift mode.
set test_enables [get_ports {scan_en test_mode}]
unset_case_analysis $test_enables
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_enables
detailed_placement

# Repair setup and legalize
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_macros
check_supply_pins

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_path_summary $reports/3_place_paths.rpt 50
report_design_area
report_tns
report_wns
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set stream [open $reports/3_place_summary.txt w]
puts $stream [format "wns_ps     %.1f" [expr {min(0.0, $wns)}]]
puts $stream [format "tns_ps     %.1f" $tns]
puts $stream [format "goal_ps    %.1f" $setup_goal_ps]
puts $stream [format "instances  %d" [llength [[ord::get_db_block] getInsts]]]
close $stream
if {$wns < $setup_goal_ps} {
    puts [format "Setup: WNS %.1f ps misses the placement goal of %.1f ps" $wns $setup_goal_ps]
} else {
    puts [format "Setup: WNS %.1f ps meets the placement goal of %.1f ps" $wns $setup_goal_ps]
}
end_guards

# Save the placed design
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
puts "Placement written to $results/3_place.odb"
