set corners {ss ff}
source flow/scripts/load.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
set_dont_use $place_dont_use
set_dont_use [get_lib_cells -filter "name !~ ICG*" */*_ASAP7_75t_R]
set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops, so their
# clock pins are taken off before the tree and put on its leaves afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# spare flops are hung on a leaf after the tree (spare_clocks.tcl), not built into it
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    [$inst findITerm CLK] disconnect
  }
}

# register trees of both clocks
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
source flow/scripts/clock_trunk.tcl

# Each macro gets a buffer of its own, beside its clock pin, fed from the same net as the nearest ungated
# leaf buffer of clk, so that it is clocked with the flops of that leaf.
set leaves {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[$pin isInputSignal] && [regexp {^BUF} $master]} {
      # dummy loads of the tree builder drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[string match SDFH* $master] && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
}
set leaves [lsort -unique $leaves]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
foreach entry $macro_clock_pins {
  lassign $entry pin original
  set box [$pin getBBox]
  set outline [[$pin getInst] getBBox]
  set offset [ord::microns_to_dbu $macro_buffer_offset]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - $offset}]
  } else {
    set x [expr {[$outline xMax] + $offset}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq "" || $original ne "clk"} {
    error "no clk leaf for [[$pin getInst] getName] (its clock net was $original)"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clk_macro_$count]
  $buffer setLocation $x [expr {$y - $y % $row_height}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_macro_net_$count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  incr count
}

# spare flops on the nearest ungated leaf
source flow/scripts/spare_clocks.tcl
detailed_placement

# gated and ungated branches of clk balanced
source flow/scripts/clock_balance.tcl

# cfg_clk delayed onto the mean arrival of clk
source flow/scripts/clock_match.tcl

# chains restitched by leaf, now that the leaves are known
source flow/scripts/scan_restitch.tcl

global_connect
write_db $::env(FLOW_OUTPUT)
