# Bank-group floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $::env(BG_SETTINGS)
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set results $::env(BG_RESULTS)
file mkdir $results/reports

# Read libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $::env(BG_NETLIST)
link_design dte_bank_group
read_sdc_strict $::env(BG_SDC)
check_constrained $results/reports/1_floorplan_unconstrained.rpt

# Swap flops for scan flops
swap_scan_flops $scan_flop_map scan_en

# Measure the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [area_by_kind $tap_master]
set cell_area [dict get $areas cells]
set macro_area [dict get $areas macros]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set macro_sites 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_sites [expr {int(ceil(double([[$inst getMaster] getWidth]) / [$site getWidth]))}]
  }
}

# Size the core
# The core is solved for the die aspect, margins included. Each pin channel
# keeps at least channel_row_width of rows inside its halos, plus two sites
# for the rounding of the halos to the site grid.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
lassign $macro_row_halo halo_x halo_y
set channel_sites [expr {int(ceil(($channel_row_width + 2 * $halo_x) / $site_width)) + 2}]
set row_width [expr {($macro_sites + $bank_count * $channel_sites) * $site_width + ($bank_count - 1) * $macro_gap}]
set margin_term [expr {2 * $core_margin * ($target_aspect - 1)}]
set core_height [expr {(sqrt($margin_term ** 2 + 4 * $target_aspect * $core_area) - $margin_term) / (2 * $target_aspect)}]
set core_width [expr {max($core_area / $core_height, $row_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
if {[llength $frozen_die] == 2} {
  lassign $frozen_die frozen_width frozen_height
  set core_width [expr {$frozen_width - 2 * $core_margin}]
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || $core_width < $row_width} {
    error [format "frozen die width %.3f um leaves a core off the site grid or narrower than the SRAM row" $frozen_width]
  }
}

# Widen the channels to fill the core
# The SRAM row then ends flush with both core edges, where a narrow strip of
# rows would get no taps.
set core_sites [expr {int(round($core_width / $site_width))}]
set gap_sites [expr {int(ceil($macro_gap / $site_width))}]
set channel_sites [expr {($core_sites - $macro_sites - ($bank_count - 1) * $gap_sites) / $bank_count}]
set channel_width [expr {$channel_sites * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
if {[llength $frozen_die] == 2} {
  set core_height [expr {$frozen_height - 2 * $core_margin}]
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error [format "frozen die height %.3f um leaves a core off the row grid" $frozen_height]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set aspect [expr {$die_width / $die_height}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $aspect]
lassign $aspect_range aspect_min aspect_max
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error [format "die aspect %.3f is outside %s to %s" $aspect $aspect_min $aspect_max]
}

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Find each bank's SRAM pair
array set data_sram {}
array set ecc_sram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $data_master $ecc_master]} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "no bank index in SRAM [$inst getName]"
  }
  if {$master eq $data_master} {
    lappend data_sram($bank) $inst
  } else {
    lappend ecc_sram($bank) $inst
  }
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {![info exists data_sram($bank)] || [llength $data_sram($bank)] != 1 ||
      ![info exists ecc_sram($bank)] || [llength $ecc_sram($bank)] != 1} {
    error "bank $bank does not have exactly one data and one ECC SRAM"
  }
}

# Place the SRAMs upright along the far edge
# An SRAM in R0 has its pins on the left edge, so the one left of each channel
# is mirrored (MY). Even banks put the ECC SRAM on the left and odd banks the
# data SRAM, so that neighbouring banks stand back to back. These stand
# macro_gap apart, because abutted SRAMs break metal spacing at their edge
# obstructions. Bottoms snap to a grid common to rows and M4 tracks to keep
# the pins on tracks.
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set snap [$site getHeight]
while {$snap % $m4_pitch} {
  incr snap [$site getHeight]
}
set core_top [expr {round(($core_margin + $core_height) * $dbu)}]
set core_left [expr {round($core_margin * $dbu)}]
set site_step [$site getWidth]
set x $core_left
set channel [expr {round($channel_width * $dbu)}]
set gap [expr {$gap_sites * $site_step}]
set macro_report {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {$bank % 2 == 0} {
    set pair [list $ecc_sram($bank) $data_sram($bank)]
  } else {
    set pair [list $data_sram($bank) $ecc_sram($bank)]
  }
  set channel_bottom $core_top
  foreach inst $pair orient {MY R0} {
    set master [$inst getMaster]
    set y [expr {(($core_top - [$master getHeight]) / $snap) * $snap}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set channel_bottom [expr {min($channel_bottom, $y)}]
    if {$orient eq "MY"} {
      set channel_left [expr {$x + [$master getWidth]}]
    } else {
      set channel_right $x
    }
    lappend macro_report [format "%-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [$master getName] $orient \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set x [expr {$x + [$master getWidth]}]
    set x [expr {$core_left + (($x - $core_left + $site_step - 1) / $site_step) * $site_step}]
    if {$orient eq "MY"} {
      set x [expr {$x + $channel}]
    } elseif {$bank < $bank_count - 1} {
      set x [expr {$x + $gap}]
    }
  }
  set channel_box($bank) [list $channel_left $channel_bottom $channel_right $core_top]
}
check_macros

# Keep each bank's logic in its pin channel
# The regions are inclusive, so other cells may use the channels too.
set mouth [expr {round($channel_mouth * $dbu)}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  lassign $channel_box($bank) left bottom right top
  set region [odb::dbRegion_create $block "bank${bank}_channel"]
  odb::dbBox_create $region $left [expr {$bottom - $mouth}] $right $top
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isBlock] && [regexp "^$bank_logic_pattern" $name -> index] && $index == $bank} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of bank $bank match $bank_logic_pattern"
  }
  puts "Bank $bank channel holds $members cells"
}

# Keep logic out of the channel mouths
# Every wire of a channel leaves through its mouth, and logic placed there
# overflowed global routing at the SRAM corners. The blockages are soft, so
# taps and the buffers of later repair may still stand in them.
for {set bank 0} {$bank < $bank_count} {incr bank} {
  lassign $channel_box($bank) left bottom right top
  create_blockage -soft -region [list [expr {double($left) / $dbu}] [expr {double($bottom - $mouth) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}]]
}

# Cut rows around the SRAMs and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $channel_row_width

# Place every pin on the spine edge
# rd_data sits in the middle in two halves either side of clk. The scan pins
# of each chain sit under the stripe of flops that it will take.
set centre [expr {$die_width / 2}]
set half [expr {$centre_pin_span / 2}]
set low_half {}
set high_half {}
for {set bit 0} {$bit < 160} {incr bit} {
  if {$bit < 80} {
    lappend low_half "rd_data\[$bit\]"
  } else {
    lappend high_half "rd_data\[$bit\]"
  }
}
set_io_pin_constraint -pin_names $low_half -region [format "bottom:%.2f-%.2f" [expr {$centre - $half}] [expr {$centre - 0.5}]] -group -order
set_io_pin_constraint -pin_names [concat $high_half rd_valid] -region [format "bottom:%.2f-%.2f" [expr {$centre + 0.5}] [expr {$centre + $half}]] -group -order
set_io_pin_constraint -pin_names clk -region [format "bottom:%.2f-%.2f" [expr {$centre - 0.4}] [expr {$centre + 0.4}]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set left [expr {$core_margin + $chain * $core_width / $scan_chain_count}]
  set right [expr {$left + $core_width / $scan_chain_count}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "bottom:%.2f-%.2f" $left $right]
}
set placed_apart [concat $low_half $high_half rd_valid clk]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend placed_apart "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set other_pins {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_apart [$bterm getName]] < 0} {
    lappend other_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $other_pins -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin

# Connect supplies
foreach {net kind pattern} $supply_nets {
  add_global_connection -net $net -pin_pattern $pattern -$kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the power grid
# The M5 and M6 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $strap_m6 width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Leave the SRAM grid without a halo
# The core straps then still reach the rails beside each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $data_master $ecc_master] \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Report outline and hold-buffer room
set tap_area [dict get [area_by_kind $tap_master] taps]
set hold_master [[ord::get_db] findMaster $hold_buffer_master]
set hold_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set sram_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $clock_net} {
        incr sram_inputs
      }
    }
  }
}
set hold_room [expr {$hold_buffers_per_input * $sram_inputs * $hold_area}]
set core_box_area [expr {$core_width * $core_height}]
set stream [open $results/reports/1_floorplan.rpt w]
puts $stream [format "die_um              %.3f x %.3f" $die_width $die_height]
puts $stream [format "core_um             %.3f x %.3f" $core_width $core_height]
puts $stream [format "aspect              %.3f" $aspect]
puts $stream [format "cell_area_um2       %.1f" $cell_area]
puts $stream [format "macro_area_um2      %.1f" $macro_area]
puts $stream [format "tap_area_um2        %.1f" $tap_area]
puts $stream [format "utilization         %.3f" [expr {($cell_area + $macro_area + $tap_area) / $core_box_area}]]
puts $stream [format "channel_um          %.3f" $channel_width]
puts $stream [format "sram_inputs         %d" $sram_inputs]
puts $stream [format "hold_room_um2       %.1f" $hold_room]
puts $stream [format "with_hold_buffers   %.3f" [expr {($cell_area + $macro_area + $tap_area + $hold_room) / $core_box_area}]]
puts $stream "\nSRAM placement (name, master, orientation, x, y)"
puts $stream [join $macro_report \n]
close $stream

# Check the floorplan
check_supply_pins
check_grid {VDD VSS} -floorplanning
end_guards

# Write the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
