# Corner timing

# Read the corner libraries
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Return {corner {setup_wns setup_tns hold_wns hold_tns}} in ps
proc corner_slacks {corners} {
  set slacks {}
  foreach corner $corners {
    dict set slacks $corner [list \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $slacks
}

# Report slacks per corner
proc write_corner_slacks {stream stage slacks} {
  dict for {corner values} $slacks {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    set line [format "%-8s %-4s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    puts $stream $line
  }
}

# Return the early and late clock arrival at a pin, rising edge, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# Return {flop_min flop_max sram_min sram_max spread} of the clock tree in ps
# Flops are every register clock pin outside the SRAMs, clock gates included.
proc clock_insertion {corner sram_masters} {
  set flop_arrivals {}
  set sram_arrivals {}
  foreach pin [all_registers -clock_pins] {
    lassign [clock_arrival $pin $corner] early late
    if {[get_property [$pin instance] ref_name] in $sram_masters} {
      lappend sram_arrivals $early $late
    } else {
      lappend flop_arrivals $early $late
    }
  }
  if {[llength $sram_arrivals] == 0 || [llength $flop_arrivals] == 0} {
    error "no SRAM or no flop clock pin is timed"
  }
  set flop_min [tcl::mathfunc::min {*}$flop_arrivals]
  set flop_max [tcl::mathfunc::max {*}$flop_arrivals]
  set sram_min [tcl::mathfunc::min {*}$sram_arrivals]
  set sram_max [tcl::mathfunc::max {*}$sram_arrivals]
  set spread [expr {max($flop_max, $sram_max) - min($flop_min, $sram_min)}]
  return [list $flop_min $flop_max $sram_min $sram_max $spread]
}
