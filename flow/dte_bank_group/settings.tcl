# Bank-group partition settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set vt_flavors {R RVT L LVT SL SLVT}
set cell_lefs {}
foreach {flavor vt} $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set data_master fakeram_256x128
set ecc_master fakeram7_256x32
set macro_lefs [list $platform/lef/$data_master.lef $platform/lef/$ecc_master.lef]

# Liberty by corner
proc corner_libs {corner} {
  global platform vt_flavors data_master ecc_master
  set libs {}
  foreach {flavor vt} $vt_flavors {
    foreach group {AO OA SIMPLE} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAMs have a typical view only, read at every corner.
  lappend libs $platform/lib/NLDM/$data_master.lib $platform/lib/NLDM/$ecc_master.lib
  return $libs
}

# Cells kept out of repair
# Leave SLVT to synthesis, which keeps its count under the 28% cap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Floorplan
set target_utilization 0.54
# The die is kept just above the lowest aspect allowed, the narrowest outline
# at this utilization, so that four partitions across leave the top's aspect
# clear of its upper limit. The SRAM row and its channels then fill the width.
set target_aspect 1.22
set aspect_range {1.2 1.6}
# Hold the die to the outline frozen with the RTL
# The top's columns and power grid are built on it, and a change of
# constraints moves the cell area.
set frozen_die {164.214 134.46}
set core_margin 2.16
set bank_count 4
# Least row width inside a channel's halos, and the shortest row piece kept
set channel_row_width 11.2
set channel_mouth 6.0
set bank_logic_pattern {g_bank\[([0-9]+)\]\.u_bank\.}
set macro_row_halo {0.54 2.16}
set macro_gap 0.216

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Hold buffer room
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set centre_pin_span 34.0

# Power grid
set supply_nets {VDD power ^VDD$ VSS ground ^VSS$}
set rail_width 0.018
set strap_m5 {0.12 5.4 0.3}
set strap_m6 {0.288 5.4 0.513}
# The SRAMs get M5 straps of their own at a third of the core pitch, because
# their thin M4 supply pins dropped over 0.5% between core straps.
lassign {0.12 1.8 0.9} sram_strap_width sram_strap_pitch sram_strap_offset

# Scan
set scan_chain_count 4
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_band_height 5.4

# Placement
set port_buffer_master BUFx4_ASAP7_75t_R
# The density is held well under the band's fill, so that the clock tree and
# the hold buffers of the scan shift paths (about one for every second flop)
# find room beside their loads. At 0.62 they packed the band under the SRAMs
# to over 90% near the clock pin, and global routing overflowed there.
set placement_density 0.50
set placement_seed 1
set setup_goal_ps -45

# Clock tree
# The tree is built of SLVT buffers to keep insertion within its budget, which
# an LVT tree missed by about 15 ps. They are under 3% of the cells.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer M5
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_feed_latency 100
set clock_max_skew 30
set clock_cluster_size 16
set insertion_budget 230

# Timing repair, in ps
set timing_corners {SS FF}
set setup_margin 10
set hold_margin 20
set hold_buffer_percent 40

# Routing
set signal_layers M2-M6
set clock_layers M2-M6
set routing_adjustment 0.10
set route_setup_floor -20

# Fill
set fill_cells {}
foreach {flavor vt} $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
