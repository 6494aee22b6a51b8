# design
set top mrigal_slc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(FLOW_LIB_DIR)

# libraries
set cell_groups {AO INVBUF OA SIMPLE SEQ}
foreach corner {ss ff} {
  foreach vt {L SL} {
    set lib_files($corner,$vt) {}
    foreach group $cell_groups {
      lappend lib_files($corner,$vt) {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_*.lib]
    }
  }
  # RVT sequential cells only for the RTL's clock gate instances
  set lib_files($corner,R) [glob $lib_dir/asap7sc7p5t_SEQ_RVT_[string toupper $corner]_nldm_*.lib]
}
set macro_names {fakeram7_256x34 fakeram7_256x32 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L SL R} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# synthesis
set synth_period 1111
set synth_keep_cost 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}

# floorplan
set site asap7sc7p5t
set target_utilisation 0.52
set aspect_ratio 2.0
set outline_from_utilisation 1
set core_width 232.0
set core_height 116.0
set ring_x 4.0
set ring_y 2.0
set macro_channel 10.0
set macro_halo 1.0
set channel_mouth 6.0
set node_band_margin 2.0
set node_pin_pitch 0.128
set node_stage_depth 10.0
set window_density 0.65
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# pins
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}
set node_pin_layer M7

# power grid
set rail_width 0.018
set strap_width(M5) 0.12
set strap_pitch(M5) 5.4
set strap_width(M6) 0.288
set strap_pitch(M6) 5.4
set strap_width(M7) 0.544
set strap_pitch(M7) 10.8
set strap_width(M8) 1.6
set strap_pitch(M8) 21.6
set strap_width(M9) 1.6
set strap_pitch(M9) 21.6

# placement
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
set setup_margin 0.0
set vt_primary L
set vt_fast SL
set slvt_share_limit 0.25

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
