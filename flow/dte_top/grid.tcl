# Top power grid

# Return the centres of a partition's supply pins on one layer, in microns
# from the master's lower edge, as {net centre} pairs in ascending order
proc partition_pin_centres {master layer_name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend centres [list [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
            }
        }
    }
    return [lsort -real -index 1 $centres]
}

# Build the top's power grid
proc build_power_grid {trunk_y {tolerance 0.01}} {
    global rail_layers rail_width spine_strap_layer spine_strap_width spine_strap_pitch
    global power_strap_width power_strap_pitches core_margin spine_cut_pitch spine_cut_rows upper_cut_pitch
    global partition_master partition_halo partition_pin_layer
    global band_layer band_width band_pairs band_cut_pitch pin_strap_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $partition_master]
    set partition_width [expr {double([$master getWidth]) / $dbu}]
    set partition_height [expr {double([$master getHeight]) / $dbu}]

    # Find the partitions' pin centres and their common middle
    set pins [partition_pin_centres $master $partition_pin_layer]
    if {[llength $pins] < 2} {
        error "$partition_master has fewer than two supply pins on $partition_pin_layer"
    }
    set pin_pitch [expr {[lindex $pins 2 1] - [lindex $pins 0 1]}]
    set pin_left {}
    set pin_right {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$mterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] eq $partition_pin_layer} {
                    lappend pin_left [$box xMin]
                    lappend pin_right [$box xMax]
                }
            }
        }
    }
    set pin_middle [expr {([tcl::mathfunc::min {*}$pin_left] + [tcl::mathfunc::max {*}$pin_right]) / 2.0 / $dbu}]
    set partition_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partition_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
        }
    }
    set partition_x [lsort -real -unique $partition_x]

    # Rails and M5 straps in the spine
    define_pdn_grid -name top -voltage_domains CORE
    foreach layer_name $rail_layers {
        add_pdn_stripe -grid top -layer $layer_name -width $rail_width -followpins
    }
    add_pdn_stripe -grid top -layer $spine_strap_layer -width $spine_strap_width \
        -pitch $spine_strap_pitch -offset [expr {$spine_strap_pitch / 4}]

    # Put the clock trunk's line halfway between two M8 straps, so that the
    # trunk runs on M6 clear of the strap vias. With a strap on its line the
    # trunk dropped to M4 for part of its length and reached the partitions
    # 30 ps later.
    set m8_pitch [dict get $power_strap_pitches M8]
    set m8_offset [expr {fmod($trunk_y + $m8_pitch / 4 - $core_margin, $m8_pitch / 2)}]
    add_pdn_stripe -grid top -layer M8 -width $power_strap_width -pitch $m8_pitch -offset $m8_offset -extend_to_boundary

    # Centre M9 pairs on the partition pins
    # Each partition's pin middle lies halfway between a VDD and a VSS strap,
    # because sign-off draws a partition's current there.
    set m9_pitch [dict get $power_strap_pitches M9]
    set first_middle [expr {[lindex $partition_x 0] + $pin_middle}]
    foreach left $partition_x {
        set shift [expr {fmod($left - [lindex $partition_x 0], $m9_pitch / 2)}]
        if {min($shift, $m9_pitch / 2 - $shift) > $tolerance} {
            error "partitions are not on the M9 half pitch of $m9_pitch um"
        }
    }
    set m9_offset [expr {fmod($first_middle - $m9_pitch / 4 - $core_margin, $m9_pitch / 2)}]
    add_pdn_stripe -grid top -layer M9 -width $power_strap_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

    # Space the via cuts from M5 up
    # The grid's default arrays there break the kit's width and cut spacing rules.
    add_pdn_connect -grid top -layers [lrange $rail_layers 0 1]
    add_pdn_connect -grid top -layers [list [lindex $rail_layers end] $spine_strap_layer]
    add_pdn_connect -grid top -layers [list $spine_strap_layer M8] -cut_pitch $spine_cut_pitch -max_rows $spine_cut_rows
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $upper_cut_pitch

    # Join each partition's pins to M9
    # A band of M7 straps lies at the pins' middle, pairs of M7 straps across
    # the rest, and an M8 strap over every pin, with one grid per orientation.
    set band_pitch [expr {2 * ($band_width + [dict get $band_cut_pitch spacing])}]
    set band_offset [expr {$pin_middle - $band_pairs * $band_pitch / 2.0 + $band_width / 2.0}]
    set pair_offset [expr {fmod($pin_middle + $m9_pitch / 2 - $band_pitch / 4, $m9_pitch)}]
    foreach orient {R0 MX} {
        set first [lindex $pins 0]
        lassign $first first_net first_centre
        if {$orient eq "MX"} {
            set first [lindex $pins end]
            lassign $first first_net first_centre
            set first_centre [expr {$partition_height - $first_centre}]
        }
        set starts [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
        define_pdn_grid -name partitions_$orient -macro -cells $partition_master -orient $orient \
            -halo $partition_halo -voltage_domains CORE
        add_pdn_stripe -grid partitions_$orient -layer $band_layer -width $band_width -pitch $band_pitch \
            -spacing [dict get $band_cut_pitch spacing] -offset $band_offset -number_of_straps $band_pairs \
            -starts_with POWER
        add_pdn_stripe -grid partitions_$orient -layer $band_layer -width $band_width -pitch $m9_pitch \
            -spacing [dict get $band_cut_pitch spacing] -offset $pair_offset -starts_with POWER
        add_pdn_stripe -grid partitions_$orient -layer M8 -width $pin_strap_width -pitch $pin_pitch \
            -spacing [expr {$pin_pitch / 2 - $pin_strap_width}] -offset $first_centre \
            -starts_with $starts
        add_pdn_connect -grid partitions_$orient -layers [list $partition_pin_layer $band_layer] \
            -cut_pitch [dict get $band_cut_pitch cuts]
        add_pdn_connect -grid partitions_$orient -layers [list $band_layer M8] -cut_pitch [dict get $band_cut_pitch cuts]
        add_pdn_connect -grid partitions_$orient -layers {M8 M9} -cut_pitch $upper_cut_pitch
    }
    pdngen
}
