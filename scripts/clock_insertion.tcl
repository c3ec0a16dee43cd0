# Clock insertion and skew

set check_name "CLOCK INSERTION"
source [file join [file dirname [file normalize [info script]]] flat_timing session.tcl]
set insertion_limit 590.0
set skew_limit 100.0

# Propagate the clocks even in a trial, since latency is the figure here
if {$parasitics eq "none"} {
  set_propagated_clock [all_clocks]
  puts "clock insertion: TRIAL, clocks propagated over nets without parasitics"
}

# Collect the core clock's sinks
# Leave out any cell with a clock on an output, because clock gates pass the
# clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set passes_clock 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set passes_clock 1
      break
    }
  }
  if {!$passes_clock} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  dict set sinks [get_full_name $pin] $pin
}
if {[dict size $sinks] == 0} {
  puts "clock insertion: no sinks of clk"
  puts "CLOCK INSERTION FAIL"
  exit 1
}

# Count from the clock pin
with_output_to_variable arrival_text {report_arrival [sta::find_pin clk]}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival_text -> pin_early source_arrival]} {
  puts "clock insertion: no arrival at the clock pin"
  puts "CLOCK INSERTION FAIL"
  exit 1
}
puts [format "clock insertion: %d sinks of clk, clock pin arrival %.1f ps taken off" [dict size $sinks] $source_arrival]

# Group each sink's arrivals by placement
set groups {}
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "clock insertion: $name has no clock arrival"
    puts "CLOCK INSERTION FAIL"
    exit 1
  }
  set group top
  regexp {^(u_bg[0-9]+)/} $name -> group
  dict lappend groups $group [list [expr {$early - $source_arrival}] [expr {$late - $source_arrival}] $name]
}

# Report each placement's insertion
set failures 0
set all_late {}
puts [format "clock insertion: %-6s %6s %10s %10s %10s %10s" placement sinks "min late" "max late" "min early" status]
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set lates [lmap entry $entries {lindex $entry 1}]
  set earlies [lmap entry $entries {lindex $entry 0}]
  set worst [tcl::mathfunc::max {*}$lates]
  set all_late [concat $all_late $lates]
  set status [expr {$worst <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "clock insertion: %-6s %6d %10.1f %10.1f %10.1f %10s" $group [llength $entries] \
    [tcl::mathfunc::min {*}$lates] $worst [tcl::mathfunc::min {*}$earlies] $status]
}

# Report the latest sink and the core skew
set latest [lindex [lsort -real -decreasing -index 1 [concat {*}[dict values $groups]]] 0]
set insertion [tcl::mathfunc::max {*}$all_late]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
set status [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
puts [format "clock insertion: %s insertion %.1f ps at %s (limit %.0f ps): %s" $corner $insertion [lindex $latest 2] \
  $insertion_limit $status]
set status [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
if {$status eq "FAIL"} {
  incr failures
}
puts [format "clock insertion: %s core skew %.1f ps (limit %.0f ps): %s" $corner $skew $skew_limit $status]

# Verdict
if {$parasitics eq "none"} {
  puts "clock insertion: $run_label, so no verdict counts for sign-off"
  puts [expr {$failures ? "CLOCK INSERTION TRIAL FAIL" : "CLOCK INSERTION TRIAL PASS"}]
} else {
  puts [expr {$failures ? "CLOCK INSERTION FAIL" : "CLOCK INSERTION PASS"}]
}
exit [expr {$failures ? 1 : 0}]
