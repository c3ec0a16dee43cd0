# Top routed views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set corner_name [string tolower $corner]
set views $results/views
file mkdir $views

# This corner's cell views and the partition's model of the same corner
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $::env(PARTITION_VIEWS)/dte_bank_group_${corner_name}.lib

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $libs {
    read_liberty $lib
}
read_db $results/6_final.odb

# Write the constraints of one mode with the tree's reference registers
# A session of its own per mode, since constraints once read can't be
# dropped. The port budgets name their reference register by the tree's mean
# arrival at this corner, so the written file reads in any timer without the
# sign-off installation.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_spef $views/dte_top_$corner_name.spef
    set ::clock_tree_built 1
    read_sdc [file rootname [file rootname $::env(TOP_SDC)]].$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/dte_top.$mode.$corner_name.sdc
    report_worst_slack -max
    report_worst_slack -min
    exit
}

# Drop set_driving_cell from the model's constraints
# With several corners loaded, a timing model of the fast corner gets the
# slow corner's clock-to-output, so each corner has a session of its own. A
# driving cell on the clock port would count into every arc of the model.
set stream [open $::env(TOP_SDC)]
set text [read $stream]
close $stream
set kept {}
set command {}
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {![regexp {^\s*set_driving_cell\M} $command]} {
        append kept $command
    }
    set command {}
}
set view_sdc $results/views_model.sdc
set stream [open $view_sdc w]
puts -nonewline $stream $kept
close $stream

# This corner's parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/dte_top_$corner_name.spef
read_spef $views/dte_top_$corner_name.spef

# Time the top with its built tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3

# This corner's timing model
write_timing_model -library_name dte_top_$corner_name -cell_name dte_top $views/dte_top_$corner_name.lib

# Write the abstract and the netlist once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dte_top.lef
    write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $views/dte_top.v
}
