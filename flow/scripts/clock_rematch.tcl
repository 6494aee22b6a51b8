# cfg_clk matched to clk again on extracted wires. The tree stage matches the two on the placement estimate;
# once extracted, cfg_clk reached its registers 22.3 ps after clk at SS against the 20 ps target (runs/route-05).
# The delay buffers at the cfg_clk port are swapped to their SLVT twins one at a time, from the port inwards,
# until the mean arrival of cfg_clk lies within half the tolerance of clk's at SS. A swap keeps footprint and
# pins, so the wires and their parasitics stay valid, and no cell moves. Sourced with the extracted
# parasitics read and the SDC, whose helper gives mean_clock_arrival, loaded.
proc cfg_clk_gap {corner} {
  return [expr {[mean_clock_arrival cfg_clk $corner] - [mean_clock_arrival clk $corner]}]
}

set fast_master [[ord::get_db] findMaster $match_fast_buffer]
if {$fast_master eq "NULL"} {
  error "clock_rematch: no master $match_fast_buffer"
}
set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^cfg_clk_delay_([0-9]+)$} [$inst getName] -> index]} {
    lappend delay_buffers [list $index $inst]
  }
}
if {![llength $delay_buffers]} {
  error "clock_rematch: no cfg_clk delay buffer in the database"
}
# the highest index drives from the port
set delay_buffers [lsort -integer -decreasing -index 0 $delay_buffers]

set match_lines {}
foreach corner $corners {
  lappend match_lines [format "before: cfg_clk minus clk at %s %.1f ps" $corner [cfg_clk_gap $corner]]
}
set swapped 0
set gap [cfg_clk_gap ss]
foreach entry $delay_buffers {
  if {abs($gap) <= $match_tolerance / 2.0} {
    break
  }
  if {$gap < 0} {
    error [format "clock_rematch: cfg_clk is %.1f ps ahead of clk at ss, which a faster buffer cannot mend" [expr {-$gap}]]
  }
  set inst [lindex $entry 1]
  if {[[$inst getMaster] getName] eq $match_fast_buffer} {
    continue
  }
  set from [[$inst getMaster] getName]
  if {![$inst swapMaster $fast_master]} {
    error "clock_rematch: [$inst getName] cannot take $match_fast_buffer"
  }
  incr swapped
  set gap [cfg_clk_gap ss]
  lappend match_lines [format "%s %s to %s: cfg_clk minus clk at ss %.1f ps" [$inst getName] $from $match_fast_buffer $gap]
}
if {abs($gap) > $match_tolerance / 2.0} {
  error [format "clock_rematch: cfg_clk still %.1f ps from clk at ss after %d swaps" $gap $swapped]
}
foreach corner $corners {
  lappend match_lines [format "after %d swaps: cfg_clk minus clk at %s %.1f ps" $swapped $corner [cfg_clk_gap $corner]]
}
set file [open $reports/route_eco_match.txt w]
puts $file [join $match_lines \n]
close $file
puts [join $match_lines \n]
