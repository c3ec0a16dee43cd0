# Bank-group routing

set flow_dir [file dirname [file normalize [info script]]]
source $::env(BG_SETTINGS)
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/timing.tcl
set results $::env(BG_RESULTS)
set reports $results/reports
file mkdir $reports

# Read the tree at both corners
read_corners $timing_corners
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(BG_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Route globally
# The router writes its congestion report only where gcells overflow, so an
# old report is removed first and any entry in a new one stops the stage.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file delete $reports/5_congestion.rpt $reports/5_congestion_repair.rpt
global_route -congestion_report_file $reports/5_congestion.rpt
set overflow [count_report_violations $reports/5_congestion.rpt]
if {$overflow > 0} {
  error "global routing left $overflow overflowing gcells (list in 5_congestion.rpt)"
}
estimate_parasitics -global_routing
set global_before [corner_slacks $timing_corners]

# Repair on global-route parasitics, then reroute the moved cells
# Ports under case analysis are taken in too, since test_mode reaches every
# clock gate and is held at 0 in this mode.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
set overflow [count_report_violations $reports/5_congestion_repair.rpt]
if {$overflow > 0} {
  error "global routing after repair left $overflow overflowing gcells (list in 5_congestion_repair.rpt)"
}
estimate_parasitics -global_routing
set global_after [corner_slacks $timing_corners]
check_placement -verbose
global_connect

# Stop early on a far setup miss
lassign [dict get $global_after [lindex $timing_corners 0]] setup_wns
if {$setup_wns < $route_setup_floor} {
  error [format "setup WNS %.1f ps after global routing is below %.1f ps, so detailed routing is not started" \
    $setup_wns $route_setup_floor]
}

# Route in detail and count what is left
file delete $reports/5_route_drc.rpt
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set drc_count [count_report_violations $reports/5_route_drc.rpt]
set antenna_count [check_antennas -report_file $reports/5_route_antenna.rpt]

# Write the routed database before extraction
# Extraction drops the router's patches. The file takes its stage name only
# once the checks below pass.
write_db $results/5_route_unchecked.odb

# Time the routed design on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set routed [corner_slacks $timing_corners]

# Report
set areas [area_by_kind $tap_master]
set stream [open $reports/5_route.rpt w]
write_corner_slacks $stream global $global_before
write_corner_slacks $stream repaired $global_after
write_corner_slacks $stream routed $routed
puts $stream [format "overflow          %d" $overflow]
puts $stream [format "drc_violations    %d" $drc_count]
puts $stream [format "antenna_nets      %d" $antenna_count]
puts $stream [format "cell_area_um2     %.1f" [dict get $areas cells]]
puts $stream [format "cells             %d" [llength [$block getInsts]]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_route_hold.rpt
report_path_summary $reports/5_route_paths.rpt 50

# Check the routed design
if {$drc_count > 0} {
  guard_fail drc "$drc_count router violations left (list in [file tail $reports/5_route_drc.rpt])"
} else {
  guard_pass drc "no router violation"
}
if {$antenna_count > 0} {
  guard_fail antenna "$antenna_count nets break the antenna rules"
} else {
  guard_pass antenna "no antenna violation"
}
check_supply_pins
end_guards
file rename -force $results/5_route_unchecked.odb $results/5_route.odb
