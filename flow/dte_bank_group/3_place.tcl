# Bank-group placement

set flow_dir [file dirname [file normalize [info script]]]
source $::env(BG_SETTINGS)
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set results $::env(BG_RESULTS)
set reports $results/reports

# Read the floorplan at the slow corner
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $results/1_floorplan.odb
read_sdc_strict $::env(BG_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Place once to find where the flops sit
global_placement -density $placement_density -random_seed $placement_seed

# Stitch the scan chains by location
set scan_masters {}
foreach {flop scan_flop} $scan_flop_map {
  lappend scan_masters $scan_flop
}
set chain_lengths [stitch_scan_chains $scan_masters $scan_chain_count scan_in scan_out $scan_band_height]

# Buffer inputs that feed logic
# Each such port gets a buffer of its own, so that the top sees one pin load
# and the partition's own fanout is repaired behind it. The buffers are kept
# from later repair, which otherwise removes some of them again.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" ||
      [$bterm getName] in {clk scan_en test_mode}} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer_master -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name ${name}_port -net_name ${name}_port]
    set_dont_touch $buffer
    lappend port_buffers [$bterm getName]
  }
}
puts "Port buffers: [llength $port_buffers] inputs ([join $port_buffers {, }])"

# Place again for timing from the stitched netlist
global_placement -timing_driven -incremental -density $placement_density -random_seed $placement_seed

# Repair slew, capacitance and fanout
# Ports under case analysis are taken in too, since scan_en is held at 0 in
# this mode and would otherwise keep all its loads.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_path_summary $reports/3_place_paths.rpt 50
report_design_area > $reports/3_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# Count scan_en loads and clock gates
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}

# Measure the placed area
set areas [area_by_kind $tap_master]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set utilization [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]

# Write the summary
set stream [open $reports/3_place.rpt w]
puts $stream [format "cell_area_um2     %.1f" [dict get $areas cells]]
puts $stream [format "utilization       %.3f" $utilization]
puts $stream [format "setup_wns_ps      %.1f" $worst]
puts $stream [format "setup_tns_ps      %.1f" $total]
puts $stream [format "setup_goal_ps     %.1f" $setup_goal_ps]
puts $stream [format "scan_chains       %s" [join $chain_lengths {, }]]
puts $stream [format "scan_en_fanout    %d" $scan_enable_loads]
puts $stream [format "clock_gates       %d" $clock_gates]
close $stream
puts [format "Placement: WNS %.1f ps, TNS %.1f ps, goal %.1f ps" $worst $total $setup_goal_ps]
if {$worst < $setup_goal_ps} {
  puts "Setup misses the placement goal: worst paths in [file tail $reports/3_place_paths.rpt]"
}

# Check the placed design
check_constrained $reports/3_place_unconstrained.rpt
check_macros
check_supply_pins
check_grid {VDD VSS}
end_guards

# Write the placed design
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells [list $tap_master] $results/3_place.v
