# Top ECO on the routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports

# Aim hold 8 ps past zero on extracted wires
# Routing repairs hold on estimated wires, and extraction then leaves a few
# input paths at the fast corner a picosecond or so short. Sign-off read the
# routed top's worst hold at the fast corner 1.1 ps lower than the flow's
# extraction did.
set eco_hold_margin 8

# Add 25 ps of hold margin at the core clock's inputs
# The repair takes their data as arriving 25 ps earlier than the budget says.
# The budget counts from the mean clock arrival, which the top's sign-off
# takes over the top's own registers and flat timing over the partitions'
# registers too. Flat timing at FF put that mean about 20 ps earlier and read
# -17.3 ps of hold on bd_req_data[96], where sign-off of the top read 0.0 ps.
# A grade's settings may give less.
if {![info exists eco_input_hold_extra]} {
    set eco_input_hold_extra 25
}

# Keep setup slack through the hold repair
# Sign-off counts the input budgets from a later mean clock arrival than the
# flow, so a hold buffer that takes a backdoor input's setup slack to zero
# here leaves it short there. A grade's settings give the slack kept.
if {![info exists eco_hold_setup_margin]} {
    set eco_hold_setup_margin 0
}

# Time the routed design on extracted wires
read_top_design $results/5_route.odb 1
set block [ord::get_db_block]
proc extract_corners {results} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    foreach corner $::corners {
        write_spef $results/5_eco_$corner.spef
        read_spef -corner $corner $results/5_eco_$corner.spef
    }
}
extract_corners $results
report_stage 5_eco_before $reports

# Remember every cell's master, place and status
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict lappend before_nets [$inst getName] [$net getName]
        }
    }
}

# Return the reference pin of clk's input delays, and the earliest input
# delays set on the core clock's inputs, as the constraints now stand
proc core_input_delays {path} {
    write_sdc $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    set references {}
    set earliest {}
    foreach line [split $text \n] {
        if {![string match "set_input_delay *-clock \\\[get_clocks {clk}\\\]*" $line]} {
            continue
        }
        if {![regexp {\[get_ports \{(?:dfi_|bd_)} $line]} {
            continue
        }
        if {[regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
            dict set references $pin 1
        }
        if {[regexp -- {-min} $line] && [regexp {^set_input_delay (\S+)} $line -> value]} {
            dict set earliest $value 1
        }
    }
    return [list [dict keys $references] [dict keys $earliest]]
}

# Repair hold on the extracted wires, keeping setup
# Move the inputs' earliest arrival for the repair alone, against the same
# reference pin that the constraints chose, and then put it back. The
# constraints are read back after each change to show that it replaced the
# delay and added none.
set core_inputs [get_ports -filter "direction == input" {dfi_* bd_*}]
lassign [core_input_delays $results/5_eco_constraints.sdc] references earliest
if {[llength $references] != 1 || $earliest ne {0.0000}} {
    guard_fail eco "expected one reference pin and an earliest delay of 0 on clk's inputs, found {$references} and {$earliest}"
    end_guards
}
set core_reference [list -clock clk -reference_pin [get_pins [lindex $references 0]]]
puts "ECO: inputs of clk against [lindex $references 0], earliest arrival -$eco_input_hold_extra ps for the repair"
set_input_delay {*}$core_reference -min [expr {-$eco_input_hold_extra}] $core_inputs
lassign [core_input_delays $results/5_eco_constraints.sdc] references earliest
if {$earliest ne [format %.4f [expr {-$eco_input_hold_extra}]]} {
    guard_fail eco "the earlier arrival did not replace the inputs' delay: {$earliest}"
    end_guards
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin

# Size and swap Vt where the hold buffers took setup slack
# Only settings that give eco_setup_margin run this step, and hold is repaired
# again after it, because faster cells can shorten a hold path. The routing
# below covers every cell that changed.
if {[info exists eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
}
set_input_delay {*}$core_reference -min 0 $core_inputs
lassign [core_input_delays $results/5_eco_constraints.sdc] references earliest
if {$earliest ne {0.0000}} {
    guard_fail eco "the inputs' delay was not put back: {$earliest}"
    end_guards
}
file delete $results/5_eco_constraints.sdc

# Repair the test enables again on the extracted wires
# Both are freed from case analysis, as at the tree. One layout of the
# DDR5-4800 grade left a BUFx2 driving 40 scan enable pins, which the tree's
# estimate had put under the margin and sign-off read at 374.8 ps of slew
# against 320 ps.
# Only the enables' own trees are repaired: from each port through the
# buffers and inverters that carry it. Every other net is kept out of the
# repair for this call, since the ECO's setup repair has run by then; on
# one layout of the 1,100 MHz grade, with the whole design open, the repair
# put 914 buffers on 902 nets and took a partition output's path from +7.2 to
# -37.8 ps of setup.
set test_enables [get_ports {scan_en test_mode}]
set enable_nets [dict create]
set queue [lmap port {scan_en test_mode} {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $enable_nets [$net getName]]} {
        continue
    }
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $enable_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "Test enables: [dict size $enable_nets] nets repaired, [llength $held] held"
unset_case_analysis $test_enables
repair_design -slew_margin $enable_slew_margin
set_case_analysis 0 $test_enables
foreach net $held {
    $net setDoNotTouch 0
}

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute the nets of changed cells
# Changed cells are new, moved or resized. Only their nets are routed again,
# and every other wire stays as the router drew it.
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# Route again the nets that a removed buffer drove or was driven by
# Only a grade whose ECO moves include unbuffer may remove cells.
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    incr removed
    if {[dict exists $before_nets $name]} {
        foreach net_name [dict get $before_nets $name] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
}
if {$removed > 0 && !([info exists eco_setup_moves] && "unbuffer" in [split $eco_setup_moves ,])} {
    guard_fail eco "$removed cells were removed, whose nets this stage does not track"
}
if {$removed > 0} {
    puts "ECO: $removed buffers removed, their nets routed again"
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed_cells cells new, moved or resized; [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -guide_file $results/route_eco.guide
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1
set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
    set stream [open $reports/5_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
if {$violations > 0} {
    guard_fail drc "$violations routing violations after the ECO, listed in 5_eco_drc.rpt"
} else {
    guard_pass drc "no routing violations after the ECO"
}
set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
if {$antennas > 0} {
    guard_fail antenna "$antennas nets break the antenna rules"
} else {
    guard_pass antenna "no antenna violations"
}
check_supply_pins

# Time the result on fresh extraction
extract_corners $results
report_stage 5_eco $reports
set stream [open $reports/5_eco_summary.txt a]
puts $stream "eco_cells $changed_cells"
puts $stream "eco_nets [dict size $touched]"
puts $stream "drc $violations"
close $stream
if {[llength $::guard_failures] > 0} {
    write_db $results/5_eco_failed.odb
}
end_guards
write_db $results/5_eco.odb
puts "ECO design written to $results/5_eco.odb"
