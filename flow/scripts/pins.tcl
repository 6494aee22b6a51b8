set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set band_low [expr {$core_bottom + $macro_row_height + $macro_halo}]
set band_high [expr {$core_top - $macro_row_height - $macro_halo}]
set band_middle [expr {($band_low + $band_high) / 2}]

# Node-return bus: bit i of node_out lies exactly below bit i of node_in, on every other M7 track, in the gap
# between the bank macros and the descriptor macros.
set node_bits [llength [get_ports node_in*]]
set gap_middle [expr {($bank_east(north) + $desc_west(north)) / 2}]
set track_offset 0.016
set track_pitch 0.064
set first_track [expr {round(($gap_middle - ($node_bits - 1) * $node_pin_pitch / 2 - $track_offset) / $track_pitch)}]
set node_band_west [expr {$track_offset + $first_track * $track_pitch}]
suppress_message PPL 70
for {set bit 0} {$bit < $node_bits} {incr bit} {
  set x [expr {$node_band_west + $bit * $node_pin_pitch}]
  place_pin -pin_name node_in[$bit] -layer $node_pin_layer -location [list $x $die_top] -pin_size {0.032 0.4} -force_to_die_boundary
  place_pin -pin_name node_out[$bit] -layer $node_pin_layer -location [list $x 0] -pin_size {0.032 0.4} -force_to_die_boundary
}
set node_band_east [expr {$node_band_west + ($node_bits - 1) * $node_pin_pitch}]

# west edge, between the macro rows
set scan_top [expr {$band_low + 4}]
set clock_low [expr {$band_middle - 1}]
set clock_high [expr {$band_middle + 1}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:$band_low-$scan_top
set_io_pin_constraint -pin_names [get_ports axi_*] -region left:$scan_top-$clock_low
set_io_pin_constraint -pin_names [get_ports {clk cfg_clk rst_n cfg_rst_n}] -region left:$clock_low-$clock_high
set_io_pin_constraint -pin_names [get_ports rec_*] -region left:$clock_high-$band_high

# east edge, between the descriptor pairs
set_io_pin_constraint -pin_names [get_ports xlt_*] -region right:$band_low-$band_high

# north edge, next to the node band over the bank 0 macros
set fill_east [expr {$node_band_west - 1}]
set fill_west [expr {$fill_east - 30}]
set_io_pin_constraint -pin_names [get_ports fill_*] -region top:$fill_west-$fill_east

place_pins -hor_layers $pin_layer_horizontal -ver_layers [lindex $pin_layer_vertical 0] -min_distance 2 -min_distance_in_tracks
