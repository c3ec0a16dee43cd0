# Top floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/grid.tcl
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

# Place a row of pins
proc place_pin_row {pins layer x y dx dy} {
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# Read the kit, abstract and netlist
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

# Align partition origins to sites and pin tracks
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
set column_pitch [snap_up [expr {$partition_width + $channel_width}] $x_grid]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [expr {[snap_down $end_margin $x_grid] + $column * $column_pitch}]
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

# Keep rows in the spine alone
# Channels and margins get no logic.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
        odb::dbRow_destroy $row
    }
}
puts "Rows kept in the spine: [llength [$block getRows]]"

# Place the partitions
# The upper row takes 0 to 3, and the lower row 4 to 7, mirrored.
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

# Place the DFI pins on the west edge
# They are grouped by byte lane for the PHY's slices. A phase word holds two beats of 40 bits, so byte lane k takes bits 8k to
# 8k+7 of each beat, of the write and read data of both phases. South to
# north: rst_n, lanes 0 and 1, the p0 command group, lane 2's write data, clk,
# lane 2's read data, the p1 command group, lanes 3 and 4. That keeps clk at
# the centre of the column, within half a pitch.
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set west_pitch [expr {$west_pin_tracks * double([[$tech findLayer $west_pin_layer] getPitch]) / $dbu}]
set lane_width 8
set beat_width [expr {[llength [port_bits dfi_wrdata_p0]] / 2}]
set lanes [expr {$beat_width / $lane_width}]
set write_pins {}
set read_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach direction {write read} {
        set pins {}
        foreach port [expr {$direction eq "write" ? {dfi_wrdata_p0 dfi_wrdata_p1} : {dfi_rddata_p0 dfi_rddata_p1}}] {
            set bits [port_bits $port]
            foreach beat {0 1} {
                set low [expr {$beat * $beat_width + $lane * $lane_width}]
                lappend pins {*}[lrange $bits $low [expr {$low + $lane_width - 1}]]
            }
        }
        lappend ${direction}_pins $pins
    }
}
set centre_lane [expr {$lanes / 2}]
set command_south [concat [port_bits dfi_address_p0] dfi_cs_p0 dfi_wrdata_en_p0 dfi_rddata_valid_p0]
set command_north [list dfi_rddata_valid_p1 dfi_wrdata_en_p1 dfi_cs_p1 {*}[port_bits dfi_address_p1]]
set west [list rst_n]
for {set lane 0} {$lane < $centre_lane} {incr lane} {
    lappend west {*}[lindex $write_pins $lane] {*}[lindex $read_pins $lane]
}
lappend west {*}$command_south {*}[lindex $write_pins $centre_lane] clk
lappend west {*}[lindex $read_pins $centre_lane] {*}$command_north
for {set lane [expr {$centre_lane + 1}]} {$lane < $lanes} {incr lane} {
    lappend west {*}[lindex $write_pins $lane] {*}[lindex $read_pins $lane]
}
set west_bottom [snap_down [expr {$spine_centre - ([llength $west] - 1) * $west_pitch / 2.0}] $west_pitch]
set west_top [expr {$west_bottom + ([llength $west] - 1) * $west_pitch}]
set clk_y [expr {$west_bottom + [lsearch -exact $west clk] * $west_pitch}]
place_pin_row $west $west_pin_layer 0 $west_bottom 0 $west_pitch
if {$west_top > $spine_top || $west_bottom < $spine_bottom} {
    error "west pins span $west_bottom to $west_top um, outside the spine"
}

# Place the north pins
# Register, backdoor and test pins are centred on the die.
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

# Build the grid
build_power_grid $clk_y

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
puts $stream [format "columns_um      %s" [lmap x $column_x {format %.3f $x}]]
puts $stream [format "rows_y_um       %.3f %.3f" $upper_y $lower_y]
close $stream
report_design_area
end_guards

# Save the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "Floorplan written to $results/1_floorplan.odb"
