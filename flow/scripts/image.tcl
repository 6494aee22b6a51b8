source flow/scripts/load.tcl
read_db $::env(FLOW_INPUT)

# cells and macros without the supply grid, with the signal and clock wires when asked
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
save_image -resolution 0.26 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option [list {Nets/Signal} $wires] -display_option [list {Nets/Clock} $wires] $::env(IMAGE_OUTPUT)
