# Flow settings, by stage (um, ps)

# Platform
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx* ICG*}

# Liberty by corner: setup at SS, hold at FF
proc corner_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt {LVT SLVT RVT} {
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    lappend libs $dir/$master.lib
  }
  return $libs
}

# Floorplan
set floorplan_utilization 0.52
set floorplan_aspect 1.25
set floorplan_margin_y 1.08
set floorplan_margin_x [expr {$floorplan_margin_y * $floorplan_aspect}]
# Outline frozen at RTL freeze, as {width height}: 4,902 um2 of cells and 25,434 um2
# of macros at 52% give a core of 270.0 x 216.0 um. Empty would follow synthesis.
set floorplan_outline {272.700 218.160}
set keepout_share 0.06
set keepout_centre_y 0.333333
set keepout_layers {M1 M2 M3 M4 M5}
set macro_halo 2.0
set stack_gap 0.2
set macro_channel 12.0
set bank_channel 12.0
set bank_clearance 14.0
set bin_width 20.0
# Strips beside the macro pins: about five hold buffers for each macro input fit at
# this width and density
set hold_room 6.0
set hold_room_density 40
set channel_density 30
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 7.0

# Pins
set pin_layer_h M4
set pin_layer_v M5
set pin_clock_window 12.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set signal_top_layer M7
set supply_layers {M1 M2 M8 M9}

# Power grid
# M8 straps narrow and close, so that each rail meets a stack of its own net every
# 2.7 um; M9 straps wide, to spread the bumps' current
set rail_width 0.018
set strap_width 0.8
set strap_pitch 2.7
set top_strap_width 1.6
set top_strap_pitch 5.4
set stack_cuts 4
set stack_cut_pitch 0.078
set strap_cut_pitch 0.114
set macro_stack_cuts 4
set bump_size 16.0
set bump_pitch 50.0

# Scan
set scan_chains 8
set scan_ring_chain 7
set scan_enable_fanout 32
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Placement
set place_density 0.62
set place_repair_timing 1

# Clock tree
set clock_ports {clk ring_clk}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 25
set cts_sink_slew 50
set macro_clock_pins {clk rclk wclk}
set port_buffer BUFx2_ASAP7_75t_L
set static_inputs {scan_en test_mode}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold on routed estimates read up to 16 ps better than on extracted wires at the
# SRAM inputs, whose own hold time is 50 ps
set hold_margin 25
set setup_margin 5

# Routing
set route_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set fill_cells [concat {*}[lmap vt {L SL R} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt }]]
