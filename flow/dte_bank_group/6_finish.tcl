# Bank-group finish

set flow_dir [file dirname [file normalize [info script]]]
source $::env(BG_SETTINGS)
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/timing.tcl
set results $::env(BG_RESULTS)
set reports $results/reports
file mkdir $reports

# Read the routed design at both corners
read_corners $timing_corners
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc_strict $::env(BG_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the wiring with fill
file delete $reports/6_finish_drc.rpt
detailed_route -check_only -output_drc $reports/6_finish_drc.rpt
set drc_count [count_report_violations $reports/6_finish_drc.rpt]
set antenna_count [check_antennas -report_file $reports/6_finish_antenna.rpt]

# Write the final views before extraction
write_db $results/6_final_unchecked.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results/6_final.v

# Time both corners on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set final [corner_slacks $timing_corners]

# Report timing, insertion, skew and size
set stream [open $reports/6_finish.rpt w]
write_corner_slacks $stream final $final
foreach corner $timing_corners {
  lassign [clock_insertion $corner [list $data_master $ecc_master]] flop_min flop_max sram_min sram_max spread
  set line [format "%-4s insertion flops %.1f to %.1f ps, SRAMs %.1f to %.1f ps, spread %.1f ps" \
    $corner $flop_min $flop_max $sram_min $sram_max $spread]
  puts $line
  puts $stream $line
  if {$corner eq [lindex $timing_corners 0]} {
    set insertion [expr {max($flop_max, $sram_max)}]
  }
}
set areas [area_by_kind $tap_master]
set fill_count 0
set fill_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fill_count
    set fill_area [expr {$fill_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $stream [format "drc_violations    %d" $drc_count]
puts $stream [format "antenna_nets      %d" $antenna_count]
puts $stream [format "cell_area_um2     %.1f" [expr {[dict get $areas cells] - $fill_area}]]
puts $stream [format "cells             %d" [expr {[llength [$block getInsts]] - $fill_count}]]
close $stream
report_clock_skew -digits 1 > $reports/6_finish_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_finish_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_finish_electrical.rpt
report_path_summary $reports/6_finish_paths.rpt 50

# Check the final design
if {$drc_count > 0} {
  guard_fail drc "$drc_count router violations (list in [file tail $reports/6_finish_drc.rpt])"
} else {
  guard_pass drc "no router violation"
}
if {$antenna_count > 0} {
  guard_fail antenna "$antenna_count nets break the antenna rules"
} else {
  guard_pass antenna "no antenna violation"
}
if {$insertion > $insertion_budget} {
  guard_fail insertion [format "%.1f ps at %s, over the %d ps budget" $insertion [lindex $timing_corners 0] $insertion_budget]
} else {
  guard_pass insertion [format "%.1f ps at %s, within %d ps" $insertion [lindex $timing_corners 0] $insertion_budget]
}
check_supply_pins
check_grid {VDD VSS}
end_guards
file rename -force $results/6_final_unchecked.odb $results/6_final.odb
