# Chains are stitched by location: 15 on clk and one on cfg_clk, so that no chain crosses clocks.
set block [ord::get_db_block]
set main_chains 15
set column_width 10.0

# the input port behind a net, through clock gates, buffers and inverters
proc source_port {net} {
  global port_of_net
  set start $net
  if {[info exists port_of_net($start)]} {
    return $port_of_net($start)
  }
  set port ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$port ne "" || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set port_of_net($start) $port
  return $port
}

# flops by clock
set flops(clk) {}
set flops(cfg_clk) {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk cfg_clk}} {
    error "[$inst getName] is clocked from '$clock', not from clk or cfg_clk"
  }
  lassign [$inst getLocation] x y
  set column [expr {int(($x - [$core xMin]) / [ord::microns_to_dbu $column_width])}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops($clock) [list $column $key $inst]
}

proc serpentine {entries} {
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
}

set chains {}
set ordered [serpentine $flops(clk)]
set total [llength $ordered]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set first [expr {$chain * $total / $main_chains}]
  set last [expr {($chain + 1) * $total / $main_chains - 1}]
  lappend chains $chain clk [lrange $ordered $first $last]
}
lappend chains $main_chains cfg_clk [serpentine $flops(cfg_clk)]

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "last flop"]
foreach {chain clock members} $chains {
  if {[llength $members] < 2} {
    error "chain $chain on $clock has [llength $members] flops"
  }

  set scan_input [$block findBTerm scan_in[$chain]]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in[$chain]]
    $scan_input connect $net
  }
  foreach inst $members {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL; the chain's last flop drives it from here on
  set scan_output [$block findBTerm scan_out[$chain]]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "%-6d %-8s %7d  %s" $chain $clock [llength $members] [[lindex $members end] getName]]
}
close $report
