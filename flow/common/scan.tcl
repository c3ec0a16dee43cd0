# Scan insertion by odb

# Swap flops for scan flops
proc swap_scan_flops {flop_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $enable_port]
  set swapped 0
  set unmapped {}

  # Collect first, since the loop below destroys instances
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $flop_map [$master getName]]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      lappend unmapped "[$inst getName] ([$master getName])"
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $flop_map [[$inst getMaster] getName]]]
    if {$scan_master eq "NULL"} {
      error "scan flop master [dict get $flop_map [[$inst getMaster] getName]] is not loaded"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  puts "Scan swap: $swapped flops replaced, [llength $unmapped] sequential cells left as they are"
  foreach entry [lrange $unmapped 0 19] {
    puts "  not swapped: $entry"
  }
  return $swapped
}

# Get or make a port's net
proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Free a tied-off output port
proc scan_free_output {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing"
  }
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  return $bterm
}

# Stitch scan flops into chains by location
# Flops are split into vertical stripes of equal count, one chain each, and each
# stripe is walked in a serpentine of horizontal bands from the bottom edge up.
proc stitch_scan_chains {scan_masters chain_count in_port out_port band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the placed scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
  }

  # Split into stripes by x
  set flops [lsort -integer -index 1 $flops]
  set band [expr {round($band_height * $dbu)}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set stripe [lrange $flops $first $last]

    # Order the stripe as a serpentine of bands
    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    # Sort along each band, then by band
    # The second sort keeps the order along each band, because lsort is stable.
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    # Connect the chain through QN
    set net [scan_port_net "${in_port}\[$chain\]"]
    foreach entry $keyed {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
      }
    }
    set out_bterm [scan_free_output "${out_port}\[$chain\]"]
    $out_bterm connect $net
    lappend lengths [llength $keyed]
  }

  puts "Scan stitch: $flop_count flops in $chain_count chains of [join $lengths {, }]"
  return $lengths
}
