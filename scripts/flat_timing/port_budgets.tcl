# Top's share of the partition port budgets

set check_name "PORT BUDGETS"
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/session.tcl

# Stop with a verdict where no figure can follow
proc fail_now {message} {
  puts "port budgets: $message"
  puts "PORT BUDGETS FAIL"
  exit 1
}

if {$parasitics ne "extracted"} {
  fail_now "the budgets need extracted parasitics and a built clock tree"
}

# Interface groups
set groups_file $script_dir/port_groups.tcl
if {[info exists ::env(PORT_GROUPS)] && $::env(PORT_GROUPS) ne ""} {
  set groups_file $::env(PORT_GROUPS)
}
source [required_file $groups_file]

# Read the period and setup uncertainty of the partition's constraints
set partition_sdc [required_file [required_setting PARTITION_SDC]]
set stream [open $partition_sdc]
set partition_text [read $stream]
close $stream
if {![regexp {create_clock -name clk -period ([0-9.]+)} $partition_text -> period]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $partition_text -> uncertainty]} {
  fail_now "no period or setup uncertainty of clk in $partition_sdc"
}
set flat_period [get_property [get_clocks clk] period]
if {abs($flat_period - $period) > 0.01} {
  fail_now "clk is $flat_period ps in the top's constraints and $period ps in the partition's"
}
puts [format "port budgets: period %.1f ps, setup uncertainty %.1f ps, from %s" $period $uncertainty $partition_sdc]

# Budget of each group, from the partition's constraints
# Each group's ports are set to a variable, whose maximum delay names the
# budget. A group is matched by direction and by its pattern without a
# trailing '*'.
proc pattern_key {direction pattern} {
  return "$direction [string trimright $pattern *]"
}
set budgets {}
set port_sets {}
foreach line [split $partition_text "\n"] {
  if {[regexp {^set (\w+) \[get_ports (?:-filter "direction == (input|output)" )?([^\]\s]+)\]} $line -> name filter pattern]} {
    dict set port_sets $name [list $filter $pattern]
  } elseif {[regexp {^set_(input|output)_delay .*-max ([0-9.]+) \$(\w+)$} $line -> direction budget name]} {
    if {![dict exists $port_sets $name]} {
      fail_now "the budget line '$line' names no port set of $partition_sdc"
    }
    dict set budgets [pattern_key $direction [lindex [dict get $port_sets $name] 1]] $budget
  }
}

# Groups that the grade lists as known misses, with the overrun that each
# may reach and the reason; any other overrun fails the check
set misses {}
if {[info exists ::env(PORT_BUDGET_MISSES)] && $::env(PORT_BUDGET_MISSES) ne ""} {
  set stream [open [required_file $::env(PORT_BUDGET_MISSES)]]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(input|output)\s+(\S+)\s+([0-9.]+)\s+(.+)$} $line -> direction pattern most reason]} {
      close $stream
      fail_now "unreadable line in $::env(PORT_BUDGET_MISSES): $line"
    }
    dict set misses [pattern_key $direction $pattern] [list $most $reason]
  }
  close $stream
  puts "port budgets: listed misses from $::env(PORT_BUDGET_MISSES)"
}

# Reference register of each placement
# The partition's constraints count its budgets from the late clock arrival
# at this register, which at_mean_arrival picks in the partition's own
# session. The mean over the placement's registers is shown beside it.
set reference_name [required_setting FLAT_REFERENCE_PIN]
puts "port budgets: reference pin $reference_name of each placement"
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  if {![regexp {^(u_bg[0-9]+)/} [get_full_name $pin] -> instance]} {
    continue
  }
  set passes_clock 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set passes_clock 1
      break
    }
  }
  if {!$passes_clock} {
    dict lappend registers $instance $pin
  }
}
puts [format "port budgets: %-9s %10s %10s %10s %10s" placement "ref early" "ref late" "ref mid" "mean mid"]
set reference {}
foreach instance $partition_instances {
  set pin [sta::find_pin $instance/$reference_name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail_now "no pin $instance/$reference_name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late < -1e6} {
    fail_now "no clock arrival at $instance/$reference_name"
  }
  if {![dict exists $registers $instance]} {
    fail_now "no registers of clk in $instance"
  }
  set total 0.0
  foreach register [dict get $registers $instance] {
    set total [expr {$total + ([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2}]
  }
  set mean [expr {$total / [llength [dict get $registers $instance]]}]
  dict set reference $instance $late
  puts [format "port budgets: %-9s %10.1f %10.1f %10.1f %10.1f" $instance $early $late [expr {($early + $late) / 2}] $mean]
}

# Pins on a partition pin's net, across the hierarchy
proc connected_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Top's need at one partition pin
# It is returned with the worst flat slack through the pin. An input needs its latest arrival at the loads behind the pin, less the
# reference. An output needs the period, less the uncertainty, less the time
# from the reference to the pin's required time, which is the driver's
# arrival plus the worst slack of the top's loads on the same edge. The
# result is {} for a pin that the top leaves open or ties off, and
# unreadable for one whose path has no figure.
proc pin_need {pin direction instance} {
  set ref [dict get $::reference $instance]
  set driver_inside [expr {$direction eq "output"}]
  set drivers {}
  set loads {}
  foreach other [connected_pins $pin] {
    set inside [string match $instance/* [get_full_name $other]]
    if {[$other is_top_level_port]} {
      set role [expr {[get_property $other direction] eq "output" ? "load" : "driver"}]
    } elseif {[$other is_driver]} {
      set role driver
    } elseif {[$other is_load] && ![sta::is_clock $other]} {
      set role load
    } else {
      continue
    }
    if {$role eq "driver" && $inside == $driver_inside} {
      lappend drivers $other
    } elseif {$role eq "load" && $inside != $driver_inside} {
      lappend loads $other
    }
  }
  if {[llength $drivers] != 1 || ![llength $loads]} {
    return {}
  }
  set driver [lindex $drivers 0]
  if {![finite [get_property $driver arrival_max_rise]] && ![finite [get_property $driver arrival_max_fall]]} {
    return {}
  }
  set need {}
  set slack {}
  foreach load $loads {
    foreach edge {rise fall} {
      set load_slack [get_property $load slack_max_$edge]
      if {$direction eq "input"} {
        set arrival [get_property $load arrival_max_$edge]
        if {![finite $arrival] || ![finite $load_slack]} {
          continue
        }
        set figure [expr {$arrival - $ref}]
      } else {
        set arrival [get_property $driver arrival_max_$edge]
        if {![finite $arrival] || ![finite $load_slack]} {
          continue
        }
        set figure [expr {$::period - $::uncertainty - ($arrival + $load_slack - $ref)}]
      }
      if {$need eq {} || $figure > $need} {
        set need $figure
      }
      if {$slack eq {} || $load_slack < $slack} {
        set slack $load_slack
      }
    }
  }
  if {$need eq {}} {
    return unreadable
  }
  return [list $need $slack]
}

# Find each group's worst need in every placement
set failures 0
set table {}
set worst_pins {}
foreach {direction pattern} $port_groups {
  set worst {}
  set worst_slack {}
  set row {}
  set untimed 0
  set unused 0
  set count 0
  foreach instance $partition_instances {
    set placement_worst {}
    foreach pin [get_pins -quiet -filter "direction == $direction" $instance/$pattern] {
      incr count
      set figures [pin_need $pin $direction $instance]
      if {$figures eq {}} {
        incr unused
        continue
      }
      if {$figures eq "unreadable"} {
        incr untimed
        puts "port budgets: no figure at [get_full_name $pin]"
        continue
      }
      lassign $figures need slack
      if {$placement_worst eq {} || $need > $placement_worst} {
        set placement_worst $need
      }
      if {$worst eq {} || $need > [lindex $worst 0]} {
        set worst [list $need [get_name $pin] $instance $slack]
      }
      if {$worst_slack eq {} || $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
    lappend row [expr {$placement_worst eq {} ? "-" : [format %.1f $placement_worst]}]
  }
  if {$count == 0} {
    puts "port budgets: FAIL: $direction group $pattern matches no pin"
    incr failures
    continue
  }
  if {$untimed} {
    puts "port budgets: FAIL: $untimed of $count pins of $direction group $pattern give no figure"
    incr failures
  }
  if {$unused} {
    puts "port budgets: $unused of $count pins of $direction group $pattern are open or tied off at the top"
  }
  if {$worst eq {}} {
    puts "port budgets: FAIL: $direction group $pattern has no timed pin"
    incr failures
    continue
  }
  lappend worst_pins [list $pattern [lindex $worst 2]/[lindex $worst 1]]
  lappend table [list $pattern $direction $count {*}$worst $worst_slack $row]
}

# Print the group table
# The scan ports carry no data in this mode and come last, apart.
set scan_lines {}
puts [format "port budgets: %-13s %-4s %5s %10s  %-20s %-6s %9s %9s" group dir pins "need (ps)" "worst pin" "in" "slack" "worst"]
foreach line $table {
  lassign $line pattern direction count need name instance pin_slack slack row
  set text [format "port budgets: %-13s %-4s %5d %10.1f  %-20s %-6s %9.1f %9.1f" $pattern [string range $direction 0 2] \
    $count $need $name $instance $pin_slack $slack]
  if {[string match scan_* $pattern]} {
    lappend scan_lines $text
  } else {
    puts $text
  }
}
foreach text $scan_lines {
  puts $text
}

# Each group's need against its budget
puts [format "port budgets: %-13s %-4s %10s %10s %10s  %s" group dir "need (ps)" "budget" "over" verdict]
foreach line $table {
  lassign $line pattern direction count need name instance pin_slack slack row
  set key [pattern_key $direction $pattern]
  if {![dict exists $budgets $key]} {
    puts "port budgets: FAIL: $direction group $pattern has no budget in $partition_sdc"
    incr failures
    continue
  }
  set budget [dict get $budgets $key]
  set over [expr {$need - $budget}]
  if {$over <= 0} {
    set verdict within
    if {[dict exists $misses $key]} {
      set verdict "FAIL: listed as a miss but within its budget"
      incr failures
    }
  } elseif {[dict exists $misses $key] && $over <= [lindex [dict get $misses $key] 0]} {
    set verdict "listed miss (up to [lindex [dict get $misses $key] 0] ps): [lindex [dict get $misses $key] 1]"
  } else {
    set verdict "FAIL: over its budget"
    incr failures
  }
  puts [format "port budgets: %-13s %-4s %10.1f %10.1f %10.1f  %s" $pattern [string range $direction 0 2] $need $budget $over $verdict]
  dict unset misses $key
}
foreach key [dict keys $misses] {
  puts "port budgets: FAIL: listed miss $key names no group"
  incr failures
}

# Print each group's need by placement
puts [format "port budgets: %-13s %s" need [join [lmap instance $partition_instances {format %7s $instance}] " "]]
foreach line $table {
  lassign $line pattern direction count need name instance pin_slack slack row
  puts [format "port budgets: %-13s %s" $pattern [join [lmap figure $row {format %7s $figure}] " "]]
}

# Report the worst path through each group's worst pin
foreach entry $worst_pins {
  lassign $entry pattern name
  puts "Worst setup path of group $pattern through $name"
  report_checks -through [get_pins $name] -path_delay max -format full_clock_expanded -digits 1
}

# Verdict
puts "port budgets: corner $corner, $run_label"
puts [expr {$failures ? "PORT BUDGETS FAIL" : "PORT BUDGETS PASS"}]
exit [expr {$failures ? 1 : 0}]
