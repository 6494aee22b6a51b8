# Setup after the reordering change, mended on the routed database by Vt swaps.
# The layout ECO holds setup through the change to the start's worst slack on the placement estimate, but
# that worst slack is the reset max-delay paths' artefact of the scan-free constraints (-100.9 ps), so the
# target fell to 0 and nothing was resized. Once routed again from the guides and extracted, the paths from
# the newest-miss compares missed by 12.1 ps at SS, and the window-entry valid paths of the base that they
# join by 2.5 ps (runs/eco-02). Here, on every path of the clk and cfg_clk groups that misses the target at
# SS on extracted wires, the logic cells are swapped to their SLVT twins: the new cells, flops among them,
# and the base's combinational cells other than clock cells and hold delay cells. A swap keeps footprint
# and pins, so wires and parasitics stay valid and no cell moves; each swapped base cell counts as resized.
# Extraction drops the router's patch metal from the database in memory (runs/signoff-03): written after it,
# the database lost 8 shapes on M2 that sign-off's lvs then missed in the GDS (runs/eco-02). The swaps found
# here are therefore applied in a session of its own to the database as routed, read afresh.
set swap_file [file rootname $::env(FLOW_OUTPUT)].swaps
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "apply"} {
  source flow/scripts/load.tcl
  read_db $::env(FLOW_INPUT)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set file [open $swap_file]
  set count 0
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      error "eco_vt: unparsed line in $swap_file: $line"
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [$db findMaster $to] eq "NULL"} {
      error "eco_vt: cannot swap $name from $from to $to"
    }
    if {![$inst swapMaster [$db findMaster $to]]} {
      error "eco_vt: $name cannot take $to"
    }
    incr count
  }
  close $file
  puts "eco_vt: $count swaps applied to the database as routed"
  write_db $::env(FLOW_OUTPUT)
  exit
}

set corners {ss ff}
source flow/scripts/load.tcl
source flow/settings/eco.tcl
source flow/settings/eco_vt.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_VT_SPEF)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_VT_SPEF)
}

# the cells that the layout ECO added, from its own report
set is_new [dict create]
set file [open $::env(ECO_CELLS)]
set header [gets $file]
if {![regexp {^change\s+master\s+cell$} $header]} {
  error "eco_vt: $::env(ECO_CELLS) does not start with the cell report's header"
}
while {[gets $file line] >= 0} {
  if {![regexp {^(added|resized|moved)\s+(\S+)\s+(\S+)$} $line -> kind master name]} {
    error "eco_vt: unparsed line in $::env(ECO_CELLS): $line"
  }
  if {$kind ne "added"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_vt: added cell $name is not in the database"
  }
  dict set is_new $inst 1
}
close $file
if {![dict size $is_new]} {
  error "eco_vt: no added cell in $::env(ECO_CELLS)"
}
set new_pins {}
dict for {inst _} $is_new {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      lappend new_pins $pin
    }
  }
}

proc slack_through {delay corner} {
  set paths [find_timing_paths -through $::new_pins -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    error "eco_vt: no $delay path through the new cells at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc group_slack {group delay corner} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    error "eco_vt: no $delay path in group $group at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc summary {label} {
  return [format "%-26s %8.1f %8.1f %8.1f %8.1f %8.1f" $label [slack_through max ss] [slack_through min ss] \
    [slack_through min ff] [group_slack clk max ss] [group_slack clk min ff]]
}

set lines [list [format "%-26s %8s %8s %8s %8s %8s" state "new ss" "hold ss" "hold ff" "clk ss" "hold ff"] \
  [format "%-26s %8s %8s %8s %8s %8s" "" "setup" "new" "new" "setup" "clk"]]
lappend lines [summary "routed, extracted"]

# a cell that drives a clock net is part of the frozen tree
proc swappable {inst} {
  if {[dict exists $::is_new $inst]} {
    return 1
  }
  if {[[$inst getMaster] isSequential] || [string match HB* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# swaps only where extraction leaves a miss; the layout stage repairs setup through the change to its margin
set rounds $eco_vt_rounds
if {min([group_slack clk max ss], [group_slack cfg_clk max ss]) >= 0} {
  set rounds 0
  lappend lines "no setup miss at ss on extracted wires, no swaps"
}
set swaps {}
set base_swaps 0
for {set round 0} {$round < $rounds} {incr round} {
  # the paths of one search are freed by the next, so each group's are read before the next search
  set targets [dict create]
  set failing 0
  foreach group {clk cfg_clk} {
    set paths [find_timing_paths -path_group $group -path_delay max -corner ss -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_setup_margin]
    incr failing [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {![swappable $inst]} continue
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast]} continue
        if {[$db findMaster $fast] eq "NULL"} continue
        dict set targets $inst $fast
      }
    }
  }
  if {!$failing} break
  if {![dict size $targets]} break
  dict for {inst fast} $targets {
    set from [[$inst getMaster] getName]
    if {![$inst swapMaster [$db findMaster $fast]]} {
      error "eco_vt: [$inst getName] cannot take $fast"
    }
    set kind [expr {[dict exists $is_new $inst] ? "new" : "base"}]
    if {$kind eq "base"} {
      incr base_swaps
    }
    lappend swaps [list $round $kind [$inst getName] $from $fast]
  }
  lappend lines [summary "round $round, $failing paths, [dict size $targets] swaps"]
}
set setup [expr {min([group_slack clk max ss], [group_slack cfg_clk max ss])}]
lappend lines "" "swaps [llength $swaps] ([expr {[llength $swaps] - $base_swaps}] new cells, $base_swaps cells of the base),\
 target at ss $eco_setup_margin ps, worst setup of clk and cfg_clk at ss [format %.1f $setup] ps"
foreach swap $swaps {
  lappend lines [format "round %d %-4s %-60s %s to %s" {*}$swap]
}
set file [open $reports/eco_vt.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
report_checks -through $new_pins -path_delay max -corner ss -format full_clock_expanded -digits 1 >> $reports/eco_vt.txt
report_checks -through $new_pins -path_delay min -corner ff -format full_clock_expanded -digits 1 >> $reports/eco_vt.txt

# the target is a margin; what sign-off needs is no negative slack
if {$setup < 0} {
  error [format "eco_vt: worst setup of clk and cfg_clk is %.1f ps at ss after %d swaps" $setup [llength $swaps]]
}
if {$setup < $eco_setup_margin} {
  puts [format "eco_vt: worst setup %.1f ps at ss is short of the %.1f ps target, with no cell left to swap" \
    $setup $eco_setup_margin]
}
foreach corner $corners {
  foreach group {clk cfg_clk} {
    if {[group_slack $group min $corner] < 0} {
      error [format "eco_vt: hold of %s is %.1f ps at %s" $group [group_slack $group min $corner] $corner]
    }
  }
}
set file [open $swap_file w]
foreach swap $swaps {
  puts $file [list [lindex $swap 2] [lindex $swap 3] [lindex $swap 4]]
}
close $file
set ::env(ECO_STEP) apply
exec openroad -no_init -threads 1 -exit flow/scripts/eco_vt.tcl >@ stdout 2>@ stderr
