# hold repair after the tree
# Hold repair after the tree fixes about one endpoint an iteration: in runs/route-02 it brought TNS from
# -44.8 ns to -14.8 ns with 3,450 buffers and then made no progress for 1,600 more iterations. It is bounded
# by its share of buffers (-max_iterations does not stop hold repair), and may use the kit's hold buffers,
# which the platform bars with the other xp67 cells.
set hold_buffer_percent 6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
