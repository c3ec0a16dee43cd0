# Bank-group clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $::env(BG_SETTINGS)
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/timing.tcl
set results $::env(BG_RESULTS)
set reports $results/reports
file mkdir $reports

# Read the placement at both corners
read_corners $timing_corners
read_db $results/3_place.odb
read_sdc_strict $::env(BG_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Price clock wires as M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, which costs hold buffers on every SRAM input.
# They are hung on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "SRAM [$inst getName] is not clocked by the clk port"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins taken off $clock_net"

# Build the tree from the clk pin
# The tree's buffers are SLVT, which repair may not use, so they are freed
# for this step and barred again once the tree is legal.
unset_dont_use [lsort -unique [concat $clock_root_buffer $clock_buffers $sram_clock_buffer]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

# Collect the ungated tree nets
# Nets behind a clock gate are left out, because the SRAMs take the free clock.
set free_nets [list $clock_net]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach iterm [[lindex $free_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend free_nets [$output getNet]
        }
      }
    }
  }
}
set free_nets [lrange $free_nets 1 end]

# Hang each SRAM on the register tree
# The ungated registers lie some 90 um from the SRAM clock pins, which sit at
# the far edge, and a buffer with that wire and the 25 fF pin takes about
# 100 ps at SS. Each SRAM therefore gets a strong buffer on the closest tree
# net that is early enough (sram_feed_latency), so that the SRAMs are clocked
# no later than the registers and their inputs need fewer hold buffers.
set dbu [$block getDbUnitsPerMicron]
set tree_points {}
set slow_corner [lindex $timing_corners 0]
estimate_parasitics -placement
foreach net $free_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[lindex [clock_arrival $driver $slow_corner] 0] > $sram_feed_latency} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend tree_points [list $net {*}[lrange [$iterm getAvgXY] 1 2]]
  }
}
if {[llength $tree_points] == 0} {
  error "no ungated tree net is reached within $sram_feed_latency ps"
}
foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach point $tree_points {
    lassign $point net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
      set best_x $x
      set best_y $y
    }
  }
  $pin connect $best_net
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set sta_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sta_pin \
    -location [list [expr {double($best_x) / $dbu}] [expr {double($best_y) / $dbu}]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "Clock tree: %s/clk fed from %s, %.1f um away" [$inst getName] [$best_net getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Legalize and bar the tree buffers
estimate_parasitics -placement
detailed_placement
set_dont_use $dont_use_cells

# Time with the built tree
# The port delays count from the mean clock arrival at the registers, which
# the constraints read only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [corner_slacks $timing_corners]

# Repair setup, then hold at both corners
# Hold repair may add buffers up to hold_buffer_percent of the cells, since
# every SRAM input needs several at the fast corner.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# Report timing, insertion and skew
estimate_parasitics -placement
set after [corner_slacks $timing_corners]
set stream [open $reports/4_cts.rpt w]
write_corner_slacks $stream before $before
write_corner_slacks $stream after $after
foreach corner $timing_corners {
  lassign [clock_insertion $corner [list $data_master $ecc_master]] flop_min flop_max sram_min sram_max spread
  set line [format "%-4s insertion flops %.1f to %.1f ps, SRAMs %.1f to %.1f ps, spread %.1f ps" \
    $corner $flop_min $flop_max $sram_min $sram_max $spread]
  puts $line
  puts $stream $line
  # Report a miss here without stopping the stage, because the budget is
  # judged again on the routed block.
  if {$corner eq [lindex $timing_corners 0]} {
    set insertion [expr {max($flop_max, $sram_max)}]
    set verdict [expr {$insertion > $insertion_budget ? "over" : "within"}]
    set line [format "insertion %.1f ps at %s, %s the %d ps budget" $insertion $corner $verdict $insertion_budget]
    puts $line
    puts $stream $line
  }
}
set areas [area_by_kind $tap_master]
puts $stream [format "cell_area_um2     %.1f" [dict get $areas cells]]
puts $stream [format "cells             %d" [llength [$block getInsts]]]
close $stream
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold.rpt
report_path_summary $reports/4_cts_paths.rpt 50

# Check the tree stage
check_constrained $reports/4_cts_unconstrained.rpt
check_supply_pins
end_guards

# Write the database with its tree
write_db $results/4_cts.odb
