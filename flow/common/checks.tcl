# Flow guards

# Guard results
# A failed guard ends the run only once the reports are written.
set ::guard_failures {}

proc guard_fail {name message} {
  lappend ::guard_failures "$name: $message"
  puts "GUARD FAIL $name: $message"
}

proc guard_pass {name message} {
  puts "GUARD PASS $name: $message"
}

proc end_guards {} {
  if {[llength $::guard_failures] > 0} {
    error "[llength $::guard_failures] guard(s) failed: [join $::guard_failures {; }]"
  }
  puts "All guards passed"
}

# Read an SDC strictly
# A name that matches nothing is only a warning in the timer, so the log is read.
proc read_sdc_strict {sdc_file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    guard_fail sdc "[file tail $sdc_file] did not read: $message"
    return
  }
  # Skip STA-1122
  # It comes from the libraries of a second corner, whose timing groups differ
  # from the first, and says nothing about the constraints.
  set problems {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log] {
    if {![string match "*STA-1122*" $line]} {
      lappend problems $line
    }
  }
  if {[llength $problems] > 0} {
    guard_fail sdc "[llength $problems] message(s) while reading [file tail $sdc_file]: [lindex $problems 0]"
  } else {
    guard_pass sdc "[file tail $sdc_file] read cleanly"
  }
}

# Fail on endpoints that no constraint reaches
proc check_constrained {report_file} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
  set log [utl::teeStringEnd]
  set stream [open $report_file w]
  puts $stream $log
  close $stream
  if {!$clean} {
    guard_fail constrained "[lindex [split [string trim $log] \n] 0] (list in [file tail $report_file])"
  } else {
    guard_pass constrained "every endpoint is constrained"
  }
}

# Check the macro placement
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] == 0} {
    lappend problems "no macro found"
  }
  if {[llength $problems] > 0} {
    guard_fail macros "[llength $problems] fault(s): [join [lrange $problems 0 4] {; }]"
  } else {
    guard_pass macros "[llength $boxes] macros fixed inside the core, on grid, apart"
  }
}

# Check the supply pin connections
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    guard_fail supplies "[llength $open] supply pins unconnected, such as [lindex $open 0]"
  } else {
    guard_pass supplies "every supply pin is on its net"
  }
}

# Fail on supply nets whose grid is broken
proc check_grid {nets args} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      guard_fail grid "$net: $message"
    } else {
      guard_pass grid "$net grid is connected"
    }
  }
}

# Summarize the worst setup paths
proc report_path_summary {report_file count} {
  set stream [open $report_file w]
  puts $stream [format "%-9s %-6s %-50s %s" "slack_ps" "stages" "startpoint" "endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set stages 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr stages
      }
    }
    set slack [get_property $path_end slack]
    puts $stream [format "%-9.1f %-6d %-50s %s" $slack $stages \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $stream
}

# Sum the area by cell kind
proc area_by_kind {tap_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getName] eq $tap_master} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

# Count router report entries
proc count_report_violations {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set stream [open $report_file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
