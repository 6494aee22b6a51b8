# floorplan
set site asap7sc7p5t
set target_utilisation 0.52
set aspect_ratio 2.0
set outline_from_utilisation 0
set core_width 249.48
set core_height 124.74
# The west ring is wider than the east one: it was set so that no macro pin edge lies within 2 um of the
# detailed router's box edges (runs/route-01). That was not the cause of DRT-0255 (runs/route-02, route-03:
# the pins were off the M4 tracks); the outline stays as frozen.
set ring_west 4.94
set ring_east 3.06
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
