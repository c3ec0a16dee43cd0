# ECO 1 on the released top's routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set release $::env(RELEASE_DIR)

# Margins of the release's repairs
# Hold takes the routed stage's 8 ps on extracted wires and setup the
# placement stages' 40 ps on estimated ones.
set eco_hold_margin 8
set eco_estimate_hold_margin $hold_margin
set eco_setup_margin $setup_margin

# Aim setup repair on extracted wires 10 ps past zero
# Sign-off read a backdoor input path of run eco1-10 1.7 ps lower than the
# flow's extraction.
set eco_routed_setup_margin 10

# Names in the database escape the brackets of register names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: cell $name is not in the released design"
    }
    return $inst
}

# Read the released layout and the ECO list
read_top_design $release/6_final.odb 1
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_LIST)
puts "ECO: [llength $eco_changed_registers] changed registers, [llength $eco_new_registers] new registers,\
 [llength $eco_cone_cells] cone cells, [llength $eco_boundary] boundary nets"

# Remove the fill
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
remove_fillers
puts "ECO: $fillers fill cells removed"

# Remember every start cell's master and place, and the start nets
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Let repair use SLVT on the new cells
# The release keeps it out of repair to hold the share that synthesis set,
# and the new cells are few beside the cap.
unset_dont_use *_ASAP7_75t_SL

# Route globally as the release did, so that the router knows every
# existing net's tracks, then track the nets that change from here on
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -guide_file $results/eco/route_release.guide -congestion_iterations $route_congestion_iterations
global_route -start_incremental

# Map the cone's boundary to the released nets
# An input port's net feeds only its port buffer, so the cone takes the
# buffer's output as the logic of the release does.
set eco_nets [dict create]
foreach entry $eco_boundary {
    lassign $entry net_name kind reference pin
    switch $kind {
        flop {
            set iterm [[find_inst $reference] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[db_name $reference]_$pin"]
                $iterm connect $net
            }
        }
        block {
            set net [[[find_inst $reference] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "ECO: partition pin $reference/$pin has no net"
            }
        }
        port {
            set net [[$block findBTerm $reference] getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        default {
            error "ECO: boundary kind $kind"
        }
    }
    dict set eco_nets $net_name $net
}

# Get the net of the copy for a net of the patched synthesis
proc eco_net {name} {
    global eco_nets block
    if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $block "eco1_net[db_name $name]"]
    }
    return [dict get $eco_nets $name]
}

# Copy in the cone cells
set added_cells {}
foreach entry $eco_cone_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco1_cell[db_name $name]"]
    dict for {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend added_cells $inst
}

# Add the new registers as scan flops on an ungated clk leaf
set flop_map [dict create {*}$scan_flop_map]
set scan_enable [scan_port_net scan_en]
set new_flops {}
foreach entry $eco_new_registers {
    lassign $entry name master_name pins
    if {![dict exists $flop_map $master_name]} {
        error "ECO: no scan flop for $master_name"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $flop_map $master_name]] [db_name $name]]
    dict for {pin net_name} $pins {
        if {$pin ne "CLK"} {
            [$inst findITerm $pin] connect [eco_net $net_name]
        }
    }
    lappend added_cells $inst
    lappend new_flops $inst
}
global_connect

# Move each changed register onto its new cone
set old_nets {}
set lost_pins [dict create]
foreach entry $eco_changed_registers {
    lassign $entry name net_name
    set data [[find_inst $name] findITerm D]
    set old [$data getNet]
    $data disconnect
    $data connect [eco_net $net_name]
    if {$old ne "NULL"} {
        lappend old_nets $old
        dict set lost_pins [$old getName] 1
    }
}

# Sweep the gates that no longer drive anything
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set swept {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getSigType] in {POWER GROUND CLOCK} || [net_loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        set busy 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net
                && [net_loads [$output getNet]] > 0} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [[$input getNet] getName]
                dict set lost_pins [[$input getNet] getName] 1
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset lost_pins [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $swept] dead gates swept"
set stream [open $results/eco/swept.txt w]
puts $stream [join [lsort $swept] \n]
close $stream

# Keep every start cell as it is, and the nets of the ports
# Repair can then only size and buffer the new cells and the nets, so no
# start cell moves or changes its footprint. The ports' nets are kept too,
# because their buffers belong to the port budgets: run eco1-10 buffered the
# input bd_req_data[60] on estimated wires and took 28 ps from its budget.
foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
set boundary_nets [dict create]
foreach net [dict values $eco_nets] {
    dict set boundary_nets [$net getName] 1
}
set kept_nets 0
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $boundary_nets [$net getName]]
        && [llength [$net getBTerms]] > 0 && [$net getSigType] ni {POWER GROUND CLOCK}} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "ECO: $kept_nets port nets kept from repair"

# Place the new cells among the locked start cells
# Placement spreads them by wire length and congestion into the spine's free
# rows, and legalization then moves none of the start cells.
proc lock_start_cells {} {
    global before block
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Stop at the first step that moved a start cell
proc check_start_places {step} {
    global before block
    set moved {}
    dict for {name state} $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lindex $state 1] ne [$inst getLocation]} {
            lappend moved "$name from [lindex $state 1] to [$inst getLocation]"
        }
    }
    if {[llength $moved] > 0} {
        error "ECO: $step moved [llength $moved] start cells, such as [lindex $moved 0]"
    }
}

# Lock the start cells for every step from here to the end
# Repair on estimated wires moved two start cells by a site in run eco1-14,
# with cell moves turned off, so the cells stay locked through repair too.
set start_locked [lock_start_cells]
set locked {}
global_placement -incremental -timing_driven -routability_driven -density $place_density
check_start_places "global placement"
detailed_placement
check_start_places "legalization"
unlock_cells $locked
check_placement -verbose

# Connect a pin to a net that repair must keep
proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# Clock each new register from the nearest ungated clk flop's leaf
# Only flops that synthesis clocked from clk itself are taken, so no clock
# gate lies between the root and the leaf.
set leaves {}
foreach name $eco_ungated_flops {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        continue
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [[$inst findITerm CLK] getNet] [$enable getNet]]
}
if {[llength $leaves] == 0} {
    error "ECO: no ungated clk leaf found"
}
set leaf_nets [dict create]
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect [lindex $best 2]
    connect_kept [$inst findITerm SE] [lindex $best 3]
    dict incr leaf_nets [[lindex $best 2] getName]
}
puts "ECO: new flops on [dict size $leaf_nets] clock leaf nets"

# Stitch the new flops into the end of chain 8
# The chain's last flop fed the scan_out[8] port buffer, which the new flops'
# last one feeds now, ordered in bands from the bottom edge up.
set out_net [[$block findBTerm "scan_out\[8\]"] getNet]
set port_buffer [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "ECO: scan_out\[8\] is not driven by a port buffer"
}
set buffer_input [$port_buffer findITerm A]
set chain_net [$buffer_input getNet]
set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
set keyed {}
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
}
set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
$port_buffer setDoNotTouch 0
[$buffer_input getNet] setDoNotTouch 0
$buffer_input disconnect
foreach entry $keyed {
    set inst [lindex $entry 0]
    connect_kept [$inst findITerm SI] $chain_net
    set chain_net [[$inst findITerm QN] getNet]
}
$buffer_input connect $chain_net
$port_buffer setDoNotTouch 1
puts "ECO: [llength $keyed] new flops stitched at the end of chain 8"

# Report the worst setup and hold slack into the re-placed cones
# The cones end at the changed and new registers' data pins.
set cone_ends {}
foreach entry $eco_changed_registers {
    lappend cone_ends [find_inst [lindex $entry 0]]
}
foreach inst $new_flops {
    lappend cone_ends $inst
}
proc cone_slacks {label} {
    global cone_ends reports
    set pins [lmap inst $cone_ends {sta::find_pin "[$inst getName]/D"}]
    set setup [lindex [lsort -real [lmap pin $pins {get_property $pin slack_max}]] 0]
    set hold [lindex [lsort -real [lmap pin $pins {get_property $pin slack_min}]] 0]
    set line [format "%-26s worst setup %8.1f ps, worst hold %8.1f ps, %d ends" $label $setup $hold [llength $pins]]
    set stream [open $reports/eco1_cones.rpt a]
    puts $stream $line
    close $stream
    puts "ECO: re-placed cones $line"
}
file delete $reports/eco1_cones.rpt

# Time the re-placed cones before repair, on estimated wires
estimate_parasitics -placement
cone_slacks before_repair
report_stage eco1_before_repair $reports

# Repair slew, load and timing at the release's margins
# Repair moves no cell, since a start cell must keep its place.
repair_design
check_start_places "design repair on estimated wires"
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
check_start_places "setup repair on estimated wires"
repair_timing -hold -hold_margin $eco_estimate_hold_margin -setup_margin 0 -skip_cell_moves -skip_placing_again \
    -skip_size_down
check_start_places "hold repair on estimated wires"

# Legalize what repair added
set locked [lock_start_cells]
detailed_placement
unlock_cells $locked
check_start_places "legalization after repair"
check_placement -verbose
cone_slacks after_placement_repair

# Unroute every net that a new, moved or resized cell touches
proc touched_nets {} {
    global before block
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# Route again the nets that lost a swept gate's pin, whose wires would
# otherwise end at nothing
set touched [touched_nets]
foreach name [dict keys $lost_pins] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -guide_file $results/eco/route_eco1.guide
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Repair antennas and route their diodes
set antennas [check_antennas -report_file $reports/eco1_antenna_first.rpt]
if {$antennas > 0} {
    puts "ECO: $antennas antenna violations, repairing"
    global_route -start_incremental
    set locked [lock_start_cells]
    repair_antennas
    detailed_placement
    unlock_cells $locked
    global_route -end_incremental -guide_file $results/eco/route_eco1_antenna.guide
    detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair again on extracted wires, as the release's routed stage did
proc extract_corners {label} {
    global results corners platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $corners {
        write_spef $results/eco/eco1_${label}_$corner.spef
        read_spef -corner $corner $results/eco/eco1_${label}_$corner.spef
    }
}
extract_corners routed
cone_slacks routed
# Design repair is left to the first pass, because on routed wires it also
# buffers every net over a partition against coupling, as the release found.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_routed_setup_margin -skip_cell_moves -skip_placing_again
check_start_places "setup repair on extracted wires"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -skip_cell_moves -skip_placing_again -skip_size_down
check_start_places "hold repair on extracted wires"
set locked [lock_start_cells]
detailed_placement
unlock_cells $locked
check_start_places "legalization after the second repair"
check_placement -verbose
set retouched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [dict exists $routed_cells $name]} {
        lassign [expr {[dict exists $before $name] ? [dict get $before $name] : [dict get $routed_cells $name]}] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set retouched [$net getName] $net
        }
    }
}
foreach net [dict values $retouched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set touched [$net getName] $net
}
puts "ECO: [dict size $retouched] nets to route again after the second repair"
global_route -end_incremental -guide_file $results/eco/route_eco1_repair.guide
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [count_report_violations $reports/eco1_drc.rpt]
if {$violations > 0} {
    guard_fail drc "$violations routing violations after the ECO, listed in eco1_drc.rpt"
} else {
    guard_pass drc "no routing violations after the ECO"
}
set antennas [check_antennas -report_file $reports/eco1_antenna.rpt]
if {$antennas > 0} {
    guard_fail antenna "$antennas nets break the antenna rules"
} else {
    guard_pass antenna "no antenna violations"
}

# Time the result on extracted wires
extract_corners final
cone_slacks after_repair
report_stage eco1 $reports

check_supply_pins
unlock_cells $start_locked

# Count what changed against the start
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master location
    if {$location ne [$inst getLocation]} {
        incr moved
        puts "ECO: start cell $name moved from $location to [$inst getLocation]"
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set stream [open $reports/eco1_summary.txt w]
puts $stream "fill_removed $fillers"
puts $stream "cone_cells [llength $eco_cone_cells]"
puts $stream "new_registers [llength $eco_new_registers]"
puts $stream "swept [llength $swept]"
puts $stream "cells_added $added"
puts $stream "cells_removed $removed"
puts $stream "cells_moved $moved"
puts $stream "cells_resized $resized"
puts $stream "nets_rerouted [dict size $touched]"
puts $stream "drc $violations"
puts $stream "antenna $antennas"
close $stream
puts "ECO: cells added $added, removed $removed (swept), moved $moved, resized $resized"
if {$moved > 0} {
    guard_fail frozen "$moved start cells moved"
}
if {[llength $::guard_failures] > 0} {
    write_db $results/5_eco_failed.odb
}
end_guards
write_db $results/5_eco.odb
puts "ECO design written to $results/5_eco.odb"
