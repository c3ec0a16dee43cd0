# Synthesis of one level

# Read the settings from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synthesis: $name is not set" }
    return $default
}
set top [setting SYNTH_TOP]
set sources [setting SYNTH_FILES]
set libraries [setting SYNTH_LIBS]
set sdc [setting SYNTH_SDC]
set sdc_dir [setting SYNTH_SDC_DIR /opt/signoff]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
set blackboxes [setting SYNTH_BLACKBOXES none]
set dont_use [setting SYNTH_DONT_USE none]
set stages [setting SYNTH_STAGES none]
set threads [setting SYNTH_THREADS 4]
set synchronisers [setting SYNTH_SYNCHRONISERS none]
set defines [setting SYNTH_DEFINES none]
file mkdir $reports
puts "synthesis: $top from [llength $sources] files, constraints $sdc"

# Read the libraries, standard cells first for the units
set_thread_count $threads
foreach library $libraries {
    read_liberty $library
}
if {$dont_use ne "none"} {
    set_dont_use $dont_use
}

# Read the sources
set rtl_options {}
if {$blackboxes ne "none"} {
    foreach box $blackboxes { lappend rtl_options -blackbox $box }
}
if {$defines ne "none"} {
    foreach define $defines { lappend rtl_options -define $define }
}
read_rtl -top $top -ignore_assertions {*}$rtl_options $sources

# Keep the registers as written
# Every register keeps its name and polarity, so that the sign-off RTL check
# can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build a choice as gates where its select can still be unknown after reset.
# Without it, synthesis's own runs from power-up showed x at the top's
# partition inputs where the RTL has a value, which a four-state simulation
# of the netlist would show too.
set_design_rules -needed_arms

# Read the constraints and build
read_sdc -read_dir $sdc_dir $sdc
if {$stages ne "none"} {
    file delete -force $stages
    synthesize -stages $stages
} else {
    synthesize
}

# Write the reports
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 4 > $reports/paths.txt
report_self_check > $reports/self_check.txt

# Count cells, macros and area
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set blocks 0
set registers 0
set clock_gates 0
set unscannable {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    if {$master in $blackboxes} {
        incr blocks
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $master]} { incr registers }
    if {[string match ICG* $master]} { incr clock_gates }

    # Only flops with a scan twin may stand outside the synchronisers.
    if {[regexp {^(DFFASRHQN|DFFHQx|DFFLQx|DHL|DLL|SDF)} $master]} {
        set name [get_full_name $cell]
        set allowed 0
        foreach pattern $synchronisers {
            if {[string match $pattern $name]} { set allowed 1 }
        }
        if {!$allowed} { lappend unscannable "$name ($master)" }
    }
}
set summary [open $reports/cells.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "registers $registers"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macros"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "blocks $blocks"
close $summary
puts "synthesis: $top has $cells cells ($registers flops, $clock_gates clock gates) in [format %.1f $cell_area] um2, $macros macros in [format %.1f $macro_area] um2 and $blocks hardened blocks"

# Stop on a flop that scan can't replace
if {[llength $unscannable]} {
    puts "synthesis: [llength $unscannable] flops have no scan twin and lie outside a synchroniser:"
    foreach name [lrange $unscannable 0 19] { puts "  $name" }
    exit 1
}

# Write the netlist
write_netlist $netlist
puts "synthesis: wrote $netlist"
