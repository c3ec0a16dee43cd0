# Flat timing session

# Stop on a missing setting or file
proc required_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: setting $name is missing"
    puts "$::check_name FAIL"
    exit 1
  }
  return $::env($name)
}

proc required_file {path {quiet 0}} {
  if {![file isfile $path]} {
    puts "flat timing: missing input $path"
    puts "$::check_name FAIL"
    exit 1
  }
  if {$quiet} {
    return $path
  }
  puts [format "flat timing: read %s (%d bytes, %s)" $path [file size $path] \
    [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
  return $path
}

# Settings of the run
set corner [string toupper [required_setting FLAT_CORNER]]
set platform [required_setting FLAT_PLATFORM]
set top_netlist [required_setting FLAT_TOP_NETLIST]
set partition_netlist [required_setting FLAT_PARTITION_NETLIST]
set sdc_file [required_setting FLAT_SDC]
set parasitics [required_setting FLAT_PARASITICS]
set partition_module dte_bank_group
if {$corner ni {SS FF TT}} {
  puts "flat timing: corner $corner is not one of SS, FF and TT"
  puts "$::check_name FAIL"
  exit 1
}
if {$parasitics ni {extracted none}} {
  puts "flat timing: FLAT_PARASITICS must be extracted or none"
  puts "$::check_name FAIL"
  exit 1
}

# Check every input before the long reads
set inputs [list $top_netlist $partition_netlist $sdc_file]
if {$parasitics eq "extracted"} {
  lappend inputs [required_setting FLAT_TOP_SPEF] [required_setting FLAT_PARTITION_SPEF]
}
foreach path $inputs {
  required_file $path 1
}

# Label a trial without parasitics in every line that counts
if {$parasitics eq "none"} {
  set run_label "TRIAL without parasitics"
} else {
  set run_label "extracted parasitics, propagated clocks"
}
puts "flat timing: corner $corner, $run_label"

# Read the cells of the corner and the SRAMs
# The SRAMs have only a typical view, which is read at every corner.
set library_dir $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram7_256x32.lib
foreach library $libraries {
  read_liberty [required_file $library 1]
}
puts "flat timing: read [llength $libraries] Liberty files of corner $corner from $library_dir"

# Read both levels and link the top
read_verilog [required_file $partition_netlist]
read_verilog [required_file $top_netlist]
link_design dte_top
set partition_instances [lsort [lmap cell [get_cells -filter "ref_name == $partition_module" *] {get_full_name $cell}]]
puts "flat timing: [llength $partition_instances] partitions: [join $partition_instances {, }]"
if {[llength $partition_instances] != 8} {
  puts "flat timing: expected 8 partitions"
  puts "$::check_name FAIL"
  exit 1
}

# Read the top's and each placement's parasitics
if {$parasitics eq "extracted"} {
  set top_spef [required_file [required_setting FLAT_TOP_SPEF]]
  set partition_spef [required_file [required_setting FLAT_PARTITION_SPEF]]
  read_spef $top_spef
  foreach instance $partition_instances {
    read_spef -path $instance $partition_spef
  }
  report_parasitic_annotation
  set ::clock_tree_built 1
}

# Read the top's constraints
read_sdc [required_file $sdc_file]

# Derate the SRAMs as the partition does
# Only a typical view exists, so they take 10% each way. The partition's own
# constraints set this and the top's do not reach inside it.
foreach sram {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
}

# Collect the boundary pins of every placement
set boundary_pins {}
foreach instance $partition_instances {
  set boundary_pins [concat $boundary_pins [get_pins $instance/*]]
}
puts "flat timing: session ready, [llength [get_cells -hierarchical *]] cells, [llength $boundary_pins] boundary pins"
