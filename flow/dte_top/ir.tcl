# Top static IR drop

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports

# Keep partition supply pins on their top layer
# Sign-off feeds a block over those and draws its current at each pin's middle.
set partition_lef $results/ir_partition.lef
set source_stream [open $::env(PARTITION_LEF)]
set lef_stream [open $partition_lef w]
set supply_pin 0
set keep 1
while {[gets $source_stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
        set supply_pin [expr {$pin_name in {VDD VSS}}]
        set keep 1
    } elseif {$supply_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        set keep [expr {$layer_name eq $partition_pin_layer}]
    } elseif {$supply_pin && [regexp {^\s*END\s} $line]} {
        set keep 1
    }
    if {$keep || ![regexp {^\s*(RECT|POLYGON)} $line]} {
        puts $lef_stream $line
    }
}
close $source_stream
close $lef_stream
set ::env(PARTITION_LEF) $partition_lef

# Read the final design and its wires
read_top_design $results/6_final.def 1
read_spef -corner slow $results/6_final_slow.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set layer and cut resistances
# The solver reads them from the technology. M8 and M9 take M7's sheet
# resistance.
set tech [ord::get_db_tech]
dict for {layer_name ohms} $ir_layer_ohms {
    [$tech findLayer $layer_name] setResistance $ohms
}
set_layer_rc -layer M8 -resistance $ir_m8_resistance -capacitance 0.0
set_layer_rc -layer M9 -resistance $ir_m9_resistance -capacitance 0.0

# Draw each partition's power from its own sign-off report
if {![info exists ::env(PARTITION_POWER_MW)] || ![string is double -strict $::env(PARTITION_POWER_MW)]} {
    error "PARTITION_POWER_MW is not set to the partition's power in mW"
}
set partition_power [expr {$::env(PARTITION_POWER_MW) / 1000.0}]
foreach inst [get_cells -filter "ref_name == $partition_master"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $partition_power -corner slow
}
puts [format "Partition power for IR: %.1f mW each" [expr {$partition_power * 1000}]]

# Collect the M9 straps of one net as {x_centre y_low y_high}
proc m9_straps {net_name} {
    set straps {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
    return $straps
}

# Place the bumps
# Each rail's bumps form a square grid, with VSS half a pitch off VDD.
# Each bump moves sideways onto the nearest strap of its net, so that its
# pad lies over that strap, and feeds the strap along the pad's length.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half_pad [expr {$bump_pad / 2.0}]
set pads {}
set toml [open $results/power_sources.toml w]
puts $toml "# Bump feed points of dte_top\n\n\[power\]"
foreach {net offset volts} [list VDD 0.0 $ir_supply VSS [expr {$bump_pitch / 2.0}] 0.0] {
    set straps [m9_straps $net]
    set points {}
    set bumps 0
    set stream [open $results/bumps_$net.csv w]
    for {set y [expr {$bump_pitch / 2.0 + $offset}]} {$y < $die_height - $half_pad} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$bump_pitch / 2.0 + $offset}]} {$x < $die_width - $half_pad} {set x [expr {$x + $bump_pitch}]} {
            set best {}
            foreach strap $straps {
                lassign $strap strap_x low high
                if {$y - $half_pad < $low || $y + $half_pad > $high} {
                    continue
                }
                if {$best eq {} || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
                    set best $strap
                }
            }
            if {$best eq {} || abs([lindex $best 0] - $x) > $bump_pitch / 2.0} {
                continue
            }
            set bump_x [lindex $best 0]
            puts $stream [format "%.3f, %.3f, %.1f, %.3f" $bump_x $y $bump_pad $volts]
            for {set along [expr {$y - $half_pad}]} {$along <= $y + $half_pad + 1e-6} {set along [expr {$along + $bump_feed_step}]} {
                lappend points [format {["M9", %.3f, %.3f]} $bump_x $along]
            }
            dict lappend pads $net [list $bump_x $y]
            incr bumps
        }
    }
    close $stream
    puts $toml "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts [format "%s: %d bumps at a %.0f um pitch, %d feed points" $net $bumps $bump_pitch [llength $points]]
    if {$bumps == 0} {
        guard_fail bumps "no bump of $net lies over an M9 strap"
    }
}
close $toml

# Check the committed bump sources
# Sign-off includes them, so they must match the ones just placed.
set built [open $results/power_sources.toml]
set committed_file $flow_dir/power_sources.toml
if {![file exists $committed_file]} {
    guard_fail sources "$committed_file is missing"
} else {
    set committed [open $committed_file]
    if {[read $built] ne [read $committed]} {
        guard_fail sources "the bumps moved: copy $results/power_sources.toml to $committed_file"
    } else {
        guard_pass sources "the committed bump sources match this layout"
    }
    close $committed
}
close $built

# Feed each rail at its bumps alone
# The net's pins become plain wires, and one pin of the net takes a box for
# each pad, as wide as the strap under it and as long as the pad.
set m9 [$tech findLayer M9]
set strap_half [expr {round($power_strap_width * $dbu / 2)}]
set pad_half [expr {round($bump_pad * $dbu / 2)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set ports [$net getBTerms]
    foreach port $ports {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex $ports 0]
    if {$port eq {}} {
        set port [odb::dbBTerm_create $net ${net_name}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    foreach pad [dict get $pads $net_name] {
        lassign $pad x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin $m9 [expr {$x - $strap_half}] [expr {$y - $pad_half}] [expr {$x + $strap_half}] [expr {$y + $pad_half}]
    }
    $pin setPlacementStatus FIRM
}

# Solve each rail at typical supply
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set stream [open $reports/6_final_ir.rpt w]
puts $stream [format "bumps every %.0f um per rail, pads %.0f um, partitions %.1f mW each" \
    $bump_pitch $bump_pad [expr {$partition_power * 1000}]]
foreach net {VDD VSS} {
    with_output_to_variable text {analyze_power_grid -net $net -corner slow \
        -voltage_file $results/ir_$net.csv}
    puts $text
    if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e]+)} $text -> drop]} {
        guard_fail ir "no drop reported for $net"
        continue
    }
    set percent [expr {100.0 * abs($drop) / $ir_supply}]
    puts $stream [format "%-4s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {abs($drop) * 1000}] $percent $ir_supply]
    if {$percent > $ir_limit_pct} {
        guard_fail ir [format "%s drops %.2f%%, over the top's share of %.1f%%" $net $percent $ir_limit_pct]
    } else {
        guard_pass ir [format "%s drops %.2f%%" $net $percent]
    }
}
close $stream
end_guards
