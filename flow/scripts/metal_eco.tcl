set corners {ss ff}
source flow/scripts/load.tcl
source flow/settings/metal_eco.tcl
source flow/scripts/route_passes.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set report [open $reports/metal_eco.txt w]

# the change as gates and connections
set file [open $::env(METAL_ECO_PLAN)]
set plan [split [string trim [read $file]] \n]
close $file

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "metal_eco: no net $name"
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "metal_eco: cannot create net $name"
  }
  return $net
}

# the cluster's tie net of a level with the fewest loads
proc tie_net {cluster polarity} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_tie_c${cluster}_${polarity}_* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco: no tie $polarity in cluster $cluster"
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# unused spares by cluster and kind
set free [dict create]
set cluster_centres [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
  dict lappend cluster_centres $cluster [centre $inst]
  set output [lindex [lmap pin [$inst getITerms] {if {![$pin isOutputSignal]} continue; set pin}] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  dict lappend free $cluster,$kind $inst
}
dict for {cluster points} $cluster_centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set cluster_centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each register's gates come from the clusters nearest to the logic they join, the nearest first.
set changes {}
set gates {}
foreach line $plan {
  lappend gates $line
  if {[lindex $line 0] eq "connect"} {
    lappend changes $gates
    set gates {}
  }
}
if {[llength $gates] || ![llength $changes]} {
  error "metal_eco: the plan does not end each change with a connection"
}

set timing_before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [dict create]
set used {}
foreach change $changes {
  lassign [lindex $change end] - join_name join_pin join_net_name
  set join_inst [$block findInst $join_name]
  if {$join_inst eq "NULL"} {
    error "metal_eco: no cell $join_name"
  }
  lassign [centre $join_inst] join_x join_y
  set order [lsort -real -index 1 [lmap cluster [dict keys $cluster_centres] {
    lassign [dict get $cluster_centres $cluster] x y
    list $cluster [expr {hypot($x - $join_x, $y - $join_y)}]
  }]]
  set order [lrange $order $metal_eco_cluster_choice end]

  set new_nets [dict create]
  foreach line [lrange $change 0 end-1] {
    lassign $line - name kind
    set spare ""
    foreach entry $order {
      set cluster [lindex $entry 0]
      if {[dict exists $free $cluster,$kind] && [llength [dict get $free $cluster,$kind]]} {
        set spare [lindex [dict get $free $cluster,$kind] 0]
        dict set free $cluster,$kind [lrange [dict get $free $cluster,$kind] 1 end]
        break
      }
    }
    if {$spare eq ""} {
      error "metal_eco: no free spare $kind"
    }
    set output [add_net $name]
    dict set new_nets $name $output
    $spare setDoNotTouch 0
    foreach pin [$spare getITerms] {
      if {[$pin isOutputSignal]} {
        set old [$pin getNet]
        if {$old ne "NULL"} {
          $pin disconnect
          if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
          }
        }
        $pin connect $output
      }
    }
    foreach connection [lrange $line 3 end] {
      lassign [split $connection =] pin_name source
      set pin [$spare findITerm $pin_name]
      set tie [$pin getNet]
      dict set touched [$tie getName] $tie
      set protected [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      if {$source eq "1'b1"} {
        set source_net [tie_net $cluster hi]
      } elseif {$source eq "1'b0"} {
        set source_net [tie_net $cluster lo]
      } elseif {[dict exists $new_nets $source]} {
        set source_net [dict get $new_nets $source]
      } else {
        set source_net [find_net $source]
      }
      $pin disconnect
      $tie setDoNotTouch $protected
      set source_protected [$source_net isDoNotTouch]
      $source_net setDoNotTouch 0
      $pin connect $source_net
      $source_net setDoNotTouch $source_protected
      dict set touched [$source_net getName] $source_net
    }
    $spare setDoNotTouch 1
    lappend used [list [$spare getName] [[$spare getMaster] getName] $name [format %.1f [expr {[lindex $entry 1] / double([$block getDbUnitsPerMicron])}]]]
  }

  set pin [$join_inst findITerm $join_pin]
  set old [$pin getNet]
  dict set touched [$old getName] $old
  $pin disconnect
  $pin connect [dict get $new_nets $join_net_name]
  dict for {name net} $new_nets {
    dict set touched $name $net
  }
}

# Only the nets that gained or lost a pin lose their wires, and the passes route them on the kept wires.
# No cell is added, moved or resized, and the fill stays.
dict for {name net} $touched {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
set output_root [file rootname $::env(FLOW_OUTPUT)]
set placed ${output_root}_placed.odb
write_db $placed
set route_pass_fill 0
lassign [route_in_passes $placed $::env(FLOW_OUTPUT) {} $metal_eco_iterations $metal_eco_passes $reports \
  ${output_root}_incremental] outcome passes reroute lines

puts $report [format "%-24s %-22s %-44s %s" spare cell net "cluster distance (um)"]
foreach entry $used {
  puts $report [format "%-24s %-22s %-44s %s" {*}$entry]
}
puts $report ""
puts $report "spares used [llength $used], nets touched [dict size $touched]"
foreach line $lines {
  puts $report "incremental $line"
}
puts $report [format "base timing: setup %.1f ps, hold %.1f ps (extracted)" {*}[lmap slack $timing_before {sta::time_sta_ui $slack}]]
close $report
if {$outcome ne "clean"} {
  puts "metal_eco: the route failed in $passes passes, see $reports/metal_eco.txt"
  exit 1
}
