# Top finish

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports

# Read the routed design after its ECO
read_top_design $results/5_eco.odb 1

# Fill every row of the spine
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supply_pins
check_grid {VDD VSS}

# Check for cells named like nets
# Verilator refuses such a netlist, so gate-level simulation could not read it.
set net_names [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set net_names [$net getName] 1
}
set clashes [lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $clashes] > 0} {
    guard_fail names "[llength $clashes] cells have the name of a net: [lrange $clashes 0 4]"
} else {
    guard_pass names "no cell has the name of a net"
}

# Write the final views before extraction
# Extraction drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Extract once for both corners
# The kit has one set of extraction rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $results/6_final_$corner.spef
    read_spef -corner $corner $results/6_final_$corner.spef
}

# Report timing on the extracted wires
report_stage 6_final $reports
report_clock_insertion $reports/6_final_insertion.rpt

# Check insertion against the cap and budget
# A budget miss is reported and does not stop the views of a layout whose
# flops still meet the cap, because the budget is only the top's share of it.
set budget_state [expr {$partition_insertion_max > $partition_pin_budget ? "missed" : "met"}]
puts [format "Insertion budget %s: %.1f ps to a partition clock pin, budget %.0f ps" \
    $budget_state $partition_insertion_max $partition_pin_budget]
set stream [open $reports/6_final_summary.txt a]
puts $stream [format "partition_pin_insertion %.1f budget %.0f %s" $partition_insertion_max $partition_pin_budget $budget_state]
puts $stream [format "flop_insertion %.1f cap %.0f" $flop_insertion_max $insertion_cap]
close $stream
if {$flop_insertion_max > $insertion_cap} {
    guard_fail insertion [format "%.1f ps to a flop of the top, over the cap of %.0f ps" $flop_insertion_max $insertion_cap]
} else {
    guard_pass insertion [format "%.1f ps to the top's flops" $flop_insertion_max]
}
end_guards
puts "Final design written to $results/6_final.odb"
