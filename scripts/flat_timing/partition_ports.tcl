# Partition port timing on its own

set script_dir [file dirname [file normalize [info script]]]

# Stop with a verdict on a missing input
proc fail_now {message} {
  puts "partition ports: $message"
  puts "PARTITION PORTS FAIL"
  exit 1
}

proc required_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "setting $name is missing"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file isfile $path]} {
    fail_now "missing input $path"
  }
  return $path
}

# Settings of the run
set corner [string toupper [required_setting FLAT_CORNER]]
set platform [required_setting FLAT_PLATFORM]
set netlist [required_file [required_setting FLAT_PARTITION_NETLIST]]
set spef [required_file [required_setting FLAT_PARTITION_SPEF]]
set sdc_file [required_file [required_setting PARTITION_SDC]]
set groups_file $script_dir/port_groups.tcl
if {[info exists ::env(PORT_GROUPS)] && $::env(PORT_GROUPS) ne ""} {
  set groups_file $::env(PORT_GROUPS)
}
source [required_file $groups_file]
if {$corner ni {SS FF TT}} {
  fail_now "corner $corner is not one of SS, FF and TT"
}
puts "partition ports: corner $corner, $netlist, $spef, $sdc_file"

# Read the kit's abstracts
# The SRAMs are then known as macros, so the reference register is chosen
# without them, as in sign-off.
set lef_dir $platform/lef
read_lef [required_file $lef_dir/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [required_file $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [required_file $lef_dir/fakeram_256x128.lef]
read_lef [required_file $lef_dir/fakeram7_256x32.lef]

# Read the cells of the corner and the SRAMs
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [required_file $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
  }
  read_liberty [required_file $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [required_file $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [required_file $library_dir/fakeram_256x128.lib]
read_liberty [required_file $library_dir/fakeram7_256x32.lib]

# Read the routed partition with its built tree
read_verilog $netlist
link_design dte_bank_group
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Reference register of the port budgets
# The constraints count every port budget from this pin, the register whose
# clock arrival is nearest the mean, and the timer takes its late arrival
# for setup and its early arrival for hold.
set outside [at_mean_arrival clk]
if {[llength $outside] != 4} {
  fail_now "no reference pin, the clock reaches no register"
}
set reference [lindex $outside end]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
if {![string is double -strict $early] || ![string is double -strict $late]} {
  fail_now "no clock arrival at the reference pin"
}
puts "partition ports: reference pin [get_full_name $reference]"
puts [format "partition ports: reference arrival %.1f ps early, %.1f ps late, mean of the registers %.1f ps" \
  $early $late [mean_clock_arrival clk]]

# Worst slack of the paths through each group
proc worst_path {ports direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $side -sort_by_slack -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -sort_by_slack -group_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$direction eq "input"} {
      set pin [get_property [get_property $end startpoint] full_name]
    } else {
      set pin [get_property [get_property $end endpoint] full_name]
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  return $worst
}

set failures 0
puts [format "partition ports: %-14s %-6s %12s %-22s %12s %-22s" group dir "setup (ps)" "setup pin" "hold (ps)" "hold pin"]
foreach {direction pattern} $port_groups {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    puts "partition ports: $direction group $pattern matches no port"
    incr failures
    continue
  }
  set row {}
  foreach side {max min} {
    set worst [worst_path $ports $direction $side]
    if {$worst eq {}} {
      puts "partition ports: no timed path through $direction group $pattern ($side)"
      incr failures
      lappend row - -
      continue
    }
    lassign $worst slack pin
    if {$slack < 0} {
      incr failures
    }
    lappend row [format %.1f $slack] $pin
  }
  puts [format "partition ports: %-14s %-6s %12s %-22s %12s %-22s" $pattern [string range $direction 0 2] {*}$row]
}

# Verdict
puts [expr {$failures ? "PARTITION PORTS FAIL" : "PARTITION PORTS PASS"}]
exit [expr {$failures ? 1 : 0}]
