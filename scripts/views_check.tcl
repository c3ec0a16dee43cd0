# Hand-off views check

set check_name "VIEWS CHECK"

# Stop at once when the check can't run
proc stop {message} {
  puts "views check: $message"
  puts "$::check_name FAIL"
  exit 1
}

proc required_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is missing"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
  return $path
}

# Run one read step and keep its warnings
# The timer only prints what it finds, so each step's output is captured,
# echoed and searched. The kit's own cell libraries carry timing groups on
# output pins (message 1212), which say nothing of the views and are counted
# apart.
set problems {}
set kit_warnings 0

proc read_step {label body} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "$label did not run: $message"
  }
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} {
      continue
    }
    if {[regexp {^Warning 1212: } $line] && [string first $::platform $line] >= 0} {
      incr ::kit_warnings
      continue
    }
    lappend ::problems "$label: $line"
  }
  return $text
}

# Settings of the run
set level [required_setting VIEWS_LEVEL]
set corner [string toupper [required_setting VIEWS_CORNER]]
set platform [required_setting VIEWS_PLATFORM]
set netlist [required_setting VIEWS_NETLIST]
set spef [required_setting VIEWS_SPEF]
set sdc_file [required_setting VIEWS_SDC]
set mode [required_setting VIEWS_MODE]
set partition_module dte_bank_group
if {$level ni [list dte_top $partition_module]} {
  stop "level $level is not dte_top or $partition_module"
}
if {$corner ni {SS FF TT}} {
  stop "corner $corner is not one of SS, FF and TT"
}
puts "views check: $level, corner $corner, mode $mode"

# Gather the Liberty files of this corner
# The SRAMs have a typical view only, which is read at every corner.
set library_dir $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level eq $partition_module} {
  set models [list $library_dir/fakeram_256x128.lib $library_dir/fakeram7_256x32.lib]
} else {
  set models [list [required_setting VIEWS_PARTITION_LIB]]
}
set libraries [concat $libraries $models]

# Check every input before the long reads
foreach path [concat $libraries [list $netlist $spef $sdc_file]] {
  required_file $path
}
foreach path $models {
  puts "views check: model $path"
}
foreach path [list $netlist $spef $sdc_file] {
  puts [format "views check: read %s (%d bytes, %s)" $path [file size $path] \
    [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
}

# Read the libraries, the netlist and the parasitics
read_step liberty {
  foreach library $libraries {
    read_liberty $library
  }
}
read_step netlist {
  read_verilog $netlist
  link_design $level
}
puts "views check: linked $level, [llength [get_cells -hierarchical *]] cells"

# Check that every partition is timed by its Liberty view
if {$level eq "dte_top"} {
  set partitions [get_cells -quiet -filter "ref_name == $partition_module" *]
  if {[llength $partitions] != 8} {
    lappend problems "netlist: [llength $partitions] instances of $partition_module, 8 expected"
  }
  foreach cell $partitions {
    if {[get_property $cell is_hierarchical] || [get_lib_cells -quiet -of_objects $cell] eq ""} {
      lappend problems "netlist: [get_full_name $cell] is not linked to the Liberty view of $partition_module"
    }
  }
  puts "views check: [llength $partitions] partitions linked to [get_name [get_lib_cells -quiet */$partition_module]]"
}

read_step parasitics {
  read_spef $spef
}

# Count the drivers without parasitics
# An output left open has no net to annotate and is listed apart. More than
# five annotated-net misses fail the check.
set unannotated_limit 5
set annotation [read_step annotation {
  report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  stop "no driver count in the parasitic annotation report"
}
set open_outputs {}
set missing_nets {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  # Take an open pin's NULL net as none
  set net [expr {$pin eq "" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing_nets $name
  } else {
    lappend open_outputs $name
  }
}
if {[llength $open_outputs] + [llength $missing_nets] != $unannotated_count + $partial_count} {
  stop "listed [expr {[llength $open_outputs] + [llength $missing_nets]}] drivers, counted [expr {$unannotated_count + $partial_count}]"
}
puts [format "views check: parasitics missing on %d driven nets (limit %d), %d outputs left open" \
  [llength $missing_nets] $unannotated_limit [llength $open_outputs]]
if {[llength $missing_nets] > $unannotated_limit} {
  lappend problems "parasitics: [llength $missing_nets] driven nets unannotated, over $unannotated_limit: [lrange $missing_nets 0 4]"
}

# Refuse constraints that need another file
# The hand-off constraints must read alone, so a source command or a call of
# the sign-off installation's procedures is a problem in itself.
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
foreach pattern {{^\s*source\M} {\mat_mean_arrival\M} {\mmean_clock_arrival\M}} {
  foreach {line} [regexp -all -inline -line "$pattern.*$" $sdc_text] {
    lappend problems "constraints: needs another file: [string trim $line]"
  }
}

# Read the constraints behind the built tree
# Every object query of the constraints is watched, since one filtered down
# to nothing returns an empty list without a warning.
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# Keep the command free of braces, since the timer's warnings parse the caller's line
proc watched_query {query args} {
  set found [uplevel 1 [linsert $args 0 ::views_check_$query]]
  if {[llength $found] == 0} {
    lappend ::empty_queries [concat $query $args]
  }
  return $found
}

foreach query $queries {
  rename ::$query ::views_check_$query
  interp alias {} ::$query {} watched_query $query
}
set ::clock_tree_built 1
read_step constraints {
  read_sdc $sdc_file
}
foreach query $queries {
  interp alias {} ::$query {}
  rename ::views_check_$query ::$query
}
foreach query $empty_queries {
  lappend problems "constraints: matches nothing: $query"
}
set_propagated_clock [all_clocks]

# Name the reference registers of the port budgets
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "views check: $clock budgets count from $pin"
  }
}

# Report the slack of this corner
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  stop "no slack figure (setup $setup, hold $hold)"
}
puts [format "views check: %s %s %s setup WNS %.1f ps, TNS %.1f ps" $level $corner $mode $setup [total_negative_slack -max]]
puts [format "views check: %s %s %s hold WNS %.1f ps, TNS %.1f ps" $level $corner $mode $hold [total_negative_slack -min]]
puts "views check: worst setup endpoints"
report_checks -path_delay max -group_path_count 3 -format end
puts "views check: worst hold endpoints"
report_checks -path_delay min -group_path_count 3 -format end

# Judge the reads
puts "views check: $kit_warnings warnings of the kit's cell libraries (timing group from an output pin), not judged"
foreach problem $problems {
  puts "views check: $problem"
}
if {[llength $problems] > 0} {
  puts "views check: [llength $problems] problems in the reads of $level at $corner, $mode mode"
  puts "$check_name FAIL"
  exit 1
}
puts "views check: $level read cleanly at $corner, $mode mode"
puts "$check_name PASS"
