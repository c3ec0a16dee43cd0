# Top flow settings

# Kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                   SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
        lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Keep SLVT out of repair, since synthesis holds its count under the cap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Floorplan
set partition_master dte_bank_group
set partition_pin_layer M6
set aspect_range {1.8 2.2}
set columns 4
set channel_width 10.0
set end_margin 6.0
set edge_margin 2.0
set partition_halo 1.08
set core_margin 1.08

# Size the spine for the east-west wires at its busiest cut, about 1,100
# (read merges, write and backdoor buses, command lanes and configuration).
# They run on M4 and M6 alone, because the partitions block every layer up to
# M6 and M2 serves the cells, and about 55% of those tracks are left after
# local wiring and the grid: 1,100 / (0.55 x 36.5 tracks/um) gives 55 um.
set spine_signals 1100
set spine_layers {M4 M6}
set spine_track_share 0.55

# Pins
set west_pin_layer M4
set west_pin_tracks 3
set north_pin_layer M7
set north_pin_tracks 4

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Power grid
set rail_layers {M1 M2}
set rail_width 0.018
set spine_strap_layer M5

# Give the spine wide straps at half the usual pitch
# Its logic draws most of its current near the die centre, where straps of
# 0.12 um every 10.8 um dropped over 6% in the static IR estimate.
set spine_strap_width 0.312
set spine_strap_pitch 5.4
set power_layers {M8 M9}
set power_strap_width 1.92

# Run M8 at half the M9 pitch, so that every row of the spine lies within
# about 5 um of an M8 strap of each net. At the M9 pitch its top rows were
# 23 um away on the M5 straps alone and dropped 35 mV in the estimate.
set power_strap_pitches {M8 10.8 M9 10.908}
set upper_cut_pitch 0.114

# Keep the spine's M5 to M8 stacks to four rows of cuts
# Their M6 and M7 pads then stay under the kit's 0.64 um maximum width.
set spine_cut_pitch 0.114
set spine_cut_rows 4

# Feed each partition at its pins' middle, where sign-off draws its current
# A band of M7 straps lies there, VDD and VSS in turn, with an M8 strap over
# every M6 pin. V6 and V7 cuts stand 0.08 um apart along a strap, over the
# kit's 45 nm spacing.
set band_layer M7
set band_width 0.288
set band_pairs 10
set band_cut_pitch {spacing 0.072 cuts {0.34 0.08}}
set pin_strap_width 1.6
set tap_distance 25

# Scan
set scan_flop_map {}
foreach vt {R L SL} {
    foreach drive {1 2 3} {
        lappend scan_flop_map DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
    }
}
set scan_clock_chains {clk 8 reg_clk 9}
set scan_band_height 5.4

# Placement
set place_density 0.60
set setup_goal_ps -45

# Clock tree
# The trunk runs from the clk pin along the spine's centre line to the die
# centre, its buffers at most trunk_step microns apart, and the tree starts
# there. Its three buffers are SLVT: each stage is mostly the buffer's own
# delay (about 43 ps of a 54 ps stage in LVT at the slow corner), and SLVT
# takes about 22 ps off every sink's insertion there, 7 ps at the fast
# corner, with the skew between sinks unchanged. The insertion to the
# partition pins then keeps under the plan's 300 ps share.
set clock_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_step 175.0
set trunk_widths {M5 0.12 M6 0.16 M7 0.16}
set clock_layers M5-M7
set clock_estimate_layers {M6 M5}
set clock_max_skew 30

# Useful skew
# The backdoor's response registers take bd_rsp_ready, whose budget is 500 ps,
# through a 160-register enable tree, and without skew sign-off read that
# input at +0.4 ps of setup (flow +11.2 ps) while the registers' outputs to
# bd_rsp_data kept 58.2 ps in the flow. One BUFx4f in LVT in front of their
# clock pins on each leaf moves part of that to the input side, as at
# DDR5-4800.
set useful_skew_registers {u_backdoor.bd_rsp_data*}
set useful_skew_buffer BUFx4f_ASAP7_75t_L

# Report insertion to the partition clock pins against the top's budget, and
# stop the flow when a flop of the top passes the 590 ps cap. Both are read at
# the slow corner with the derates.
set partition_pin_budget 300
set insertion_cap 590

# Aim at 50 ps of clock slew at the slow corner
# The typical corner then stays well under its 60 ps limit.
set clock_max_slew 50

# Keep 20 ps of hold in hand on estimated wires
# Extraction took up to 11 ps of a 10 ps margin at the fast corner.
set hold_margin 20

# Aim setup repair 40 ps past zero
# Sign-off's extraction puts the mean clock arrival, from which port budgets
# count, about 35 ps later than the flow does, and the backdoor inputs missed
# by 27 ps at zero.
set setup_margin 40
set enable_slew_margin 20

# ECO
# Keep 35 ps of setup through the ECO's hold repair, then size and swap Vt
# back to 40 ps. With no slack kept, three hold buffers on
# bd_req_data[152] took its setup to +9.3 ps in the flow and -11.7 ps at
# sign-off, which counts the input budgets from a mean clock arrival about
# 33 ps later.
set eco_hold_setup_margin 35
set eco_setup_margin 40
set eco_setup_moves size,vt_swap

# Global routing
set route_adjustment 0.25
set route_congestion_iterations 100

# IR drop
# Bumps of each rail stand 50 um apart, each with a 16 um pad over the M9
# straps. M8 and M9 take the extraction rules' resistance, since the
# platform gives them none.
set bump_pitch 50.0
set bump_pad 16.0
set bump_feed_step 2.0
set ir_supply 0.70
set ir_limit_pct 2.5
set ir_m8_resistance 8.4e-3
# Sheet resistance of each metal (ohm per square) and of each cut (ohm),
# from the platform's wire estimates at each layer's minimum width
set ir_layer_ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set ir_m9_resistance 8.9e-3
set sram_128_power 0.005
set sram_32_power 0.002

# Finish
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Speed grade
# A grade's own settings file, named by the flow, is read last and overrides
# the settings above; the 1,100 MHz grade has none.
if {[info exists ::env(TOP_GRADE_SETTINGS)] && $::env(TOP_GRADE_SETTINGS) ne ""} {
    source $::env(TOP_GRADE_SETTINGS)
}
