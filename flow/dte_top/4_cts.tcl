# Top clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# Read the kit and the partition's views at the slow and fast corners
read_top_design $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clk pin and the die centre on the spine's centre line
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set start_x [expr {[$die xMin] / double($dbu) + 3.0}]
puts [format "Trunk from %.1f to %.1f um at y %.3f um" $start_x $centre_x $trunk_y]

# Build the trunk: the pin drives the first buffer and the last drives every load of clk
# Buffers and nets get different names, because a netlist in which a cell
# and a net share a name does not read in Verilator.
set loads {}
set port_net [$clock_port getNet]
foreach iterm [$port_net getITerms] {
    lappend loads $iterm
}
set stages [expr {int(ceil(($centre_x - $start_x) / $trunk_step))}]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_nets {}
set net $port_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$start_x + $stage * ($centre_x - $start_x) / $stages}]
    set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$stage]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($trunk_y * $dbu) - [$trunk_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    lappend trunk_nets [$net getName]
    set net [odb::dbNet_create $block clk_trunk_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
set trunk_end [$net getName]
global_connect
puts "Trunk: [expr {$stages + 1}] buffers, tree starts on $trunk_end with [llength $loads] loads"

# Keep the tree builder off the trunk
set_dont_touch [get_cells clk_trunk_*]
foreach net $trunk_nets {
    set_dont_touch [get_nets $net]
}

# Build the trees of both clocks, the core one below the trunk
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layers $clock_estimate_layers
clock_tree_synthesis -buf_list $clock_cells -root_buf [lindex $clock_cells end] \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Drive the first split from the trunk's end
# The builder adds a root buffer of its own where its two halves balance,
# a few microns from the trunk's end, and so puts one more level in front of
# every sink. That buffer is as strong as the trunk's own cell, so its loads
# move to the trunk's last buffer and it is removed.
set trunk_end_net [$block findNet $trunk_end]
set root_inputs {}
foreach iterm [$trunk_end_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_inputs $iterm
    }
}
if {[llength $root_inputs] == 1} {
    set root_buffer [[lindex $root_inputs 0] getInst]
    if {[[$root_buffer getMaster] getName] in $clock_cells} {
        set root_net [[$root_buffer findITerm Y] getNet]
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $trunk_end_net
            }
        }
        set root_x [expr {[[$root_buffer getBBox] xMin] / double($dbu)}]
        puts [format "Root buffer %s at x %.1f um removed, %s drives the first split" \
            [$root_buffer getName] $root_x $trunk_end]
        odb::dbInst_destroy $root_buffer
        odb::dbNet_destroy $root_net
    }
}

# Give the trunk its wide rule
# The rule is set after the tree, whose builder puts its own rule on the net
# it starts from. M5 to M7 take no double width, so the trunk gets the next
# width in their tables, five times the least, and twice the spacing.
create_ndr -name clock_trunk -width $trunk_widths -spacing {M5:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# Give the same rule to the branches towards each partition clock pin
# Walking up from each pin finds the few nets on the way. The last net,
# which reaches the pin, keeps the builder's rule, because a wide wire does
# not fit beside the partition's edge.
set branch_nets {}
foreach pin [get_pins u_bg*/clk] {
    set net [get_nets -of_objects $pin]
    while {[get_name $net] ni $trunk_nets && [get_name $net] ni $branch_nets} {
        if {[get_name $net] ne [get_name [get_nets -of_objects $pin]]} {
            lappend branch_nets [get_name $net]
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set net [get_nets -of_objects [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]]
    }
}
foreach net $branch_nets {
    assign_ndr -ndr clock_trunk -net $net
}
puts "Wide rule on [llength $trunk_nets] trunk nets and [llength $branch_nets] branch nets"

# Delay the clock of the registers that a grade names, for useful skew
# Each leaf net gets one buffer in front of those registers' clock pins. Only
# a grade that sets useful_skew_registers runs this step, and its settings
# give the reason.
if {[info exists useful_skew_registers]} {
    set skew_buffers 0
    set skewed_pins 0
    foreach pattern $useful_skew_registers {
        set leaf_pins [dict create]
        foreach pin [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"] {
            dict lappend leaf_pins [get_name [get_nets -of_objects $pin]] $pin
        }
        if {[dict size $leaf_pins] == 0} {
            guard_fail skew "no clock pin of a register matches $pattern"
        }
        dict for {net pins} $leaf_pins {
            insert_buffer -buffer_cell $useful_skew_buffer -load_pins $pins -buffer_name useful_skew \
                -net_name useful_skew
            incr skew_buffers
            incr skewed_pins [llength $pins]
        }
    }
    puts "Useful skew: $skew_buffers $useful_skew_buffer cells in front of $skewed_pins clock pins"
}

# Legalize the trunk and tree buffers
detailed_placement
check_placement -verbose

# Report the tree before timing repair
estimate_parasitics -placement
report_clock_insertion $reports/4_cts_insertion_tree.rpt

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair the test enables again on the placed tree
# Both are freed from case analysis, as at placement, because timing repair
# moves their loads and a constant net is never repaired. The margin covers
# the routed wires, which the estimate undercounts.
set test_enables [get_ports {scan_en test_mode}]
unset_case_analysis $test_enables
estimate_parasitics -placement
repair_design -slew_margin $enable_slew_margin
set_case_analysis 0 $test_enables
detailed_placement
check_placement -verbose
check_macros
check_supply_pins

# Report timing, electrical limits and the tree
estimate_parasitics -placement
report_stage 4_cts $reports
report_clock_insertion $reports/4_cts_insertion.rpt
end_guards

# Save the design with its tree
write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
puts "Clock tree written to $results/4_cts.odb"
