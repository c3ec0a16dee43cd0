# Top floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set results $::env(RESULTS_DIR)
file mkdir $results/reports

# Round to a grid
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Return the bits of a port in ascending order
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} {
            return [list $bit]
        }
        if {[string first "$name\[" $bit] == 0 && [regexp {\[(\d+)\]$} $bit -> index]} {
            lappend bits [list $index $bit]
        }
    }
    if {[llength $bits] == 0} {
        error "port $name not found"
    }
    return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Place pins one after another along an edge, every step microns
proc place_pin_row {pins layer x y dx dy} {
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# Read the kit, the partition abstract and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(TOP_NETLIST)
link_design dte_top
read_sdc_strict $::env(TOP_SDC)

# Get the database handles
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# Measure the partition from its abstract
set partition [$db findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set row_site [[$db findMaster $tap_cell] getSite]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
puts "Partition $partition_master: [format %.3f $partition_width] x [format %.3f $partition_height] um"

# Size the spine from the tracks it needs
set tracks_per_um 0.0
foreach layer_name $spine_layers {
    set pitch [expr {double([[$tech findLayer $layer_name] getPitch]) / $dbu}]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set spine_height [snap_up [expr {$spine_signals / ($spine_track_share * $tracks_per_um)}] $row_height]
puts "Spine: $spine_signals signals on $spine_layers at [format %.1f $tracks_per_um] tracks/um, [format %.2f $spine_height] um high"

# Stack the rows: lower partitions, spine, upper partitions
set lower_y [snap_up $edge_margin $row_height]
set spine_bottom [snap_up [expr {$lower_y + $partition_height + $partition_halo}] $row_height]
set spine_top [expr {$spine_bottom + $spine_height}]
set upper_y [snap_up [expr {$spine_top + $partition_halo}] $row_height]
set die_height [snap_up [expr {$upper_y + $partition_height + $edge_margin}] $row_height]

# Keep partition origins on the sites and on the tracks of the partition pins
foreach mterm [$partition getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        break
    }
}
set pin_pitch [expr {double([$pin_layer getPitch]) / $dbu}]
set x_grid $site_width
while {abs($x_grid / $pin_pitch - round($x_grid / $pin_pitch)) > 1e-6} {
    set x_grid [expr {$x_grid + $site_width}]
}
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [snap_down [expr {$end_margin + $column * ($partition_width + $channel_width)}] $x_grid]
}
set die_width [snap_up [expr {[lindex $column_x end] + $partition_width + $end_margin}] $site_width]
set aspect [expr {$die_width / $die_height}]
puts [format "Die: %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
lassign $aspect_range aspect_min aspect_max
if {$aspect < $aspect_min || $aspect > $aspect_max} {
    guard_fail aspect [format "die aspect %.3f is outside %s to %s" $aspect $aspect_min $aspect_max]
} else {
    guard_pass aspect [format "die aspect %.3f" $aspect]
}

# Create the die and the rows
set core_right [snap_down [expr {$die_width - $core_margin}] $site_width]
set core_top [snap_down [expr {$die_height - $core_margin}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Keep rows in the spine alone, so that channels and margins get no logic
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
        odb::dbRow_destroy $row
    }
}
puts "Rows kept in the spine: [llength [$block getRows]]"

# Place the partitions by index: upper row 0 to 3, lower row 4 to 7 mirrored
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "partition [$inst getName] has no index"
    }
    set column [expr {$index % $columns}]
    if {$index < $columns} {
        set location [list [lindex $column_x $column] $upper_y]
        set orient R0
    } else {
        set location [list [lindex $column_x $column] $lower_y]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
    puts [format "  %s at %.3f %.3f %s" [$inst getName] {*}$location $orient]
    incr placed
}
if {$placed != 2 * $columns} {
    error "found $placed partitions, expected [expr {2 * $columns}]"
}
check_macros

# Place the DFI pins on the west edge around clk at the spine's centre
# Each phase runs outwards from clk, p1 to the north and p0 to the south, in
# the order command, write enable, write data, read valid, read data. rst_n
# follows p0.
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set west_pitch [expr {$west_pin_tracks * double([[$tech findLayer $west_pin_layer] getPitch]) / $dbu}]
set phase0 {}
set phase1 {}
foreach port {dfi_address dfi_cs dfi_wrdata_en dfi_wrdata dfi_rddata_valid dfi_rddata} {
    lappend phase0 {*}[port_bits ${port}_p0]
    lappend phase1 {*}[port_bits ${port}_p1]
}
place_pin -pin_name clk -layer $west_pin_layer -location [list 0 $spine_centre] -force_to_die_boundary
place_pin_row $phase1 $west_pin_layer 0 [expr {$spine_centre + $west_pitch}] 0 $west_pitch
place_pin_row [concat $phase0 rst_n] $west_pin_layer 0 [expr {$spine_centre - $west_pitch}] 0 -$west_pitch
set west_top [expr {$spine_centre + [llength $phase1] * $west_pitch}]
set west_bottom [expr {$spine_centre - ([llength $phase0] + 1) * $west_pitch}]
if {$west_top > $spine_top || $west_bottom < $spine_bottom} {
    error "west pins span $west_bottom to $west_top um, outside the spine"
}

# Place register, backdoor and test pins on the north edge, centred on the die
set north {}
foreach port {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata
              bd_req_valid bd_req_ready bd_req_write bd_req_addr bd_req_data
              bd_rsp_valid bd_rsp_ready bd_rsp_data scan_en test_mode scan_in scan_out} {
    lappend north {*}[port_bits $port]
}
set north_pitch [expr {$north_pin_tracks * double([[$tech findLayer $north_pin_layer] getPitch]) / $dbu}]
set north_x [expr {$die_width / 2.0 - [llength $north] * $north_pitch / 2.0}]
place_pin_row $north $north_pin_layer $north_x $die_height $north_pitch 0

# Check that every port has a place
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    error "ports without a pin: [lrange $loose 0 9]"
}

# Swap the top's own flops for scan flops
swap_scan_flops $scan_flop_map scan_en

# Insert taps in the spine
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: rails and M5 straps in the spine, M8 and M9 over the die
define_pdn_grid -name top -voltage_domains CORE
foreach layer_name $rail_layers {
    add_pdn_stripe -grid top -layer $layer_name -width $rail_width -followpins
}
add_pdn_stripe -grid top -layer $spine_strap_layer -width $spine_strap_width \
    -pitch $spine_strap_pitch -offset [expr {$spine_strap_pitch / 4}]

# Centre the spine between two M8 straps, so that the clock trunk runs on M6
# clear of the strap vias. With a strap on its line the trunk dropped to M4
# for part of its length and reached the partitions 30 ps later.
set m8_pitch [dict get $power_strap_pitches M8]
set m9_pitch [dict get $power_strap_pitches M9]
set m8_offset [expr {fmod($spine_centre + $m8_pitch / 4 - $core_margin, $m8_pitch / 2)}]
add_pdn_stripe -grid top -layer M8 -width $power_strap_width -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $power_strap_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid top -layers [lrange $rail_layers 0 1]
add_pdn_connect -grid top -layers [list [lindex $rail_layers end] $spine_strap_layer]

# Space the cuts of every via that reaches M7 or above, because the grid's
# default arrays there break the kit's cut spacing
add_pdn_connect -grid top -layers [list $spine_strap_layer [lindex $power_layers 0]] -cut_pitch $upper_cut_pitch
add_pdn_connect -grid top -layers $power_layers -cut_pitch $upper_cut_pitch

# Join the partitions' M6 pins to M9
define_pdn_grid -name partitions -macro -cells $partition_master -halo $partition_halo -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list M6 [lindex $power_layers 1]] -cut_pitch $upper_cut_pitch
pdngen

# Find the M8 to M9 via of two full-width straps, which pdngen has made
set strap_dbu [expr {round($power_strap_width * $dbu)}]
set strap_via {}
foreach via [$block getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"
            && [$box getDX] == $strap_dbu && [$box getDY] == $strap_dbu} {
        set strap_via $via
        break
    }
}
if {$strap_via eq {}} {
    error "no M8 to M9 via of $power_strap_width um straps in the grid"
}

# Lay M8 straps over each partition, midway between its M6 pins
# pdngen leaves M8 out over a partition, and its grid makes no M6 to M9
# stacks once M8 straps of its own are there, so these are drawn here.
# Without them a bump's current reached the M9 straps beside its own only
# through the partitions' thin M6 pins. Every second gap gets a strap, the
# nets alternating, which gives each net the M8 pitch.
set m8_layer [$tech findLayer M8]
set pin_centres {}
foreach mterm [$partition getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend pin_centres [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
set gap_step [expr {round($m8_pitch * $dbu / 4)}]
set m9_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && [$wire getDX] == $strap_dbu} {
                lappend m9_straps [list $net_name [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set m8_straps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set centres [lsort -integer [lmap c $pin_centres {expr {[$box yMax] - $c}}]]
    } else {
        set centres [lsort -integer [lmap c $pin_centres {expr {[$box yMin] + $c}}]]
    }
    for {set index 0} {$index < [llength $centres] - 1} {incr index 2} {
        set net_name [expr {$index % 4 == 0 ? "VDD" : "VSS"}]
        set middle [expr {([lindex $centres $index] + [lindex $centres $index+1]) / 2}]
        if {abs([lindex $centres $index+1] - [lindex $centres $index] - $gap_step) > 1} {
            error "M6 pins of $partition_master are not [expr {$m8_pitch / 4}] um apart"
        }
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        set low [expr {$middle - $strap_dbu / 2}]
        odb::dbSBox_create $swire $m8_layer [$box xMin] $low [$box xMax] [expr {$low + $strap_dbu}] STRIPE
        foreach strap $m9_straps {
            lassign $strap strap_net left right
            if {$strap_net eq $net_name && $left >= [$box xMin] && $right <= [$box xMax]} {
                odb::dbSBox_create $swire $strap_via [expr {($left + $right) / 2}] $middle STRIPE
            }
        }
        incr m8_straps
    }
}
puts "M8 straps over the partitions: $m8_straps"

# Check supplies and grid
check_supply_pins
check_grid {VDD VSS} -floorplanning

# Set the routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Report the outline
set stream [open $results/reports/1_floorplan.rpt w]
puts $stream [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $stream [format "aspect          %.3f" $aspect]
puts $stream [format "spine_um        %.3f to %.3f" $spine_bottom $spine_top]
puts $stream [format "columns_um      %s" $column_x]
puts $stream [format "rows_y_um       %.3f %.3f" $upper_y $lower_y]
close $stream
report_design_area
end_guards

# Save the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "Floorplan written to $results/1_floorplan.odb"
