# clock tree
set macro_clock_pin clk
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 10.0
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_pitch 40.0
set trunk_first_offset 4.0
set match_buffer BUFx4_ASAP7_75t_L
set match_tolerance 20.0
set match_limit 40
set macro_buffer_offset 3.0
set balance_tolerance 10.0
# Setup fell by about 85 ps from the placement estimate to global-route parasitics (runs/route-01), and
# global route cannot repair it, so the tree stage repairs to a margin.
set cts_setup_margin 40.0
# scan restitch after the tree
set restitch_column_width 20.0
set restitch_corner ff
# a spare flop farther than this from the nearest pin of its clock leaf moves beside that pin
set spare_clock_reach 5.0
