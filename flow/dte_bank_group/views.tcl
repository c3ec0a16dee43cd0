# Bank-group routed views

source $::env(BG_SETTINGS)
set results $::env(BG_RESULTS)
set corner $::env(BG_CORNER)
set corner_name [string tolower $corner]
set views $results/views
file mkdir $views

# Read the final design at one corner
foreach lib [corner_libs $corner] {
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
  read_spef $views/dte_bank_group_$corner_name.spef
  set ::clock_tree_built 1
  read_sdc [file rootname [file rootname $::env(BG_SDC)]].$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/dte_bank_group.$mode.$corner_name.sdc
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# Drop set_driving_cell from the model's constraints
# A driving cell on the clock port would count into every arc of the model.
set stream [open $::env(BG_SDC)]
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
set model_sdc $results/views_model.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $kept
close $stream

# Extract this corner's parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/dte_bank_group_$corner_name.spef
read_spef $views/dte_bank_group_$corner_name.spef

# Time the block with its built tree
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name dte_bank_group_$corner_name -cell_name dte_bank_group $views/dte_bank_group_$corner_name.lib

# Write the abstract and the netlist once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dte_bank_group.lef
  write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $views/dte_bank_group.v
}
