# Top routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports

# Read the design with its tree
read_top_design $results/4_cts.odb 1

# Route globally
# Signals use M2 to M7, and the clock nets above the leaves M5 to M7.
# The partitions block M1 to M6 over their area, so east-west wires stay in
# the spine and the north pins come down to it on M7.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -guide_file $results/route.guide -congestion_report_file $reports/5_route_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt $reports

# Repair setup and hold on the global routes
# Design repair is left to placement, because here it also buffers every
# net that runs over a partition against coupling, which no limit asks for
# and which took over 13,000 buffers in a trial.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -guide_file $results/route.guide
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_2_grt_repaired $reports
write_db $results/5_1_grt.odb

# Route in detail and count what the router leaves
# Keep signal wires off M1, where a patch beside a pin widens the M1 over the
# pin's V0 and breaks V0.M1.AUX.3.
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set stream [open $reports/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
if {$violations > 0} {
    guard_fail drc "$violations routing violations, listed in 5_route_drc.rpt"
} else {
    guard_pass drc "no routing violations"
}

# Check antennas and the supply connections
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
if {$antennas > 0} {
    guard_fail antenna "$antennas nets break the antenna rules"
} else {
    guard_pass antenna "no antenna violations"
}
check_supply_pins

# Report timing on the routed wires
estimate_parasitics -global_routing
report_stage 5_route $reports
report_clock_insertion $reports/5_route_insertion.rpt
set stream [open $reports/5_route_summary.txt a]
puts $stream "drc $violations"
puts $stream "antenna $antennas"
close $stream

# Keep a failed route for a look, and stop
if {[llength $::guard_failures] > 0} {
    write_db $results/5_route_failed.odb
}
end_guards

# Save the routed design
write_db $results/5_route.odb
write_def $results/5_route.def
puts "Routed design written to $results/5_route.odb"
