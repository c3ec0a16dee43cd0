# Flat timing across both levels

set check_name "FLAT TIMING"
source [file join [file dirname [file normalize [info script]]] session.tcl]

# Keep the clocks ideal in a trial
# An unbuffered clock net read with no wire load gives no latency worth
# judging, so a trial before the clock tree times against ideal clocks.
if {$parasitics eq "none"} {
  puts "flat timing: TRIAL, clocks ideal"
}

# Check the slack of the whole design
set failures 0
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set status [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "flat timing: %s %s WNS %.1f ps, TNS %.1f ps: %s" $corner $check $worst $total $status]
}

# List the worst endpoints anywhere
puts "flat timing: worst setup endpoints"
report_checks -path_delay max -group_path_count 5 -format end
puts "flat timing: worst hold endpoints"
report_checks -path_delay min -group_path_count 5 -format end

# Worst slack into and out of each placement
# A path crosses an input pin on its way to the loads inside the partition,
# and an output pin on its way to the loads outside, so the worst slack of
# those loads is the worst slack through the pin. Clock pins are left out,
# and the scan ports get a line of their own.
proc boundary_slack {pins side} {
  set worst INF
  foreach pin $pins {
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"
          || [sta::is_clock $load]} {
        continue
      }
      set slack [get_property $load slack_$side]
      if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "INF" ? "-" : [format %.1f $worst]}]
}

set scan_pins {}
set functional_pins {}
puts [format "flat timing: %-6s %10s %10s %10s %10s" partition "setup in" "setup out" "hold in" "hold out"]
foreach instance $partition_instances {
  set row {}
  foreach side {max min} {
    foreach direction {input output} {
      set pins {}
      foreach pin [get_pins -filter "direction == $direction" $instance/*] {
        if {[string match scan_* [get_name $pin]]} {
          lappend scan_pins $pin
        } else {
          lappend pins $pin
          lappend functional_pins $pin
        }
      }
      lappend row [boundary_slack $pins $side]
    }
  }
  puts [format "flat timing: %-6s %10s %10s %10s %10s" $instance {*}$row]
}
puts [format "flat timing: scan ports of every partition: setup %s, hold %s" \
  [boundary_slack $scan_pins max] [boundary_slack $scan_pins min]]

# Report the worst functional paths across the boundary
puts "flat timing: worst setup paths across the boundary"
report_checks -through $functional_pins -path_delay max -group_path_count 3 -format end
report_checks -through $functional_pins -path_delay max -fields {slew cap fanout} -digits 1
puts "flat timing: worst hold paths across the boundary"
report_checks -through $functional_pins -path_delay min -group_path_count 3 -format end
report_checks -through $functional_pins -path_delay min -digits 1

# Verdict
if {$parasitics eq "none"} {
  puts "flat timing: $run_label, so no verdict counts for sign-off"
  puts [expr {$failures ? "FLAT TIMING TRIAL FAIL" : "FLAT TIMING TRIAL PASS"}]
} else {
  puts [expr {$failures ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
}
exit [expr {$failures ? 1 : 0}]
