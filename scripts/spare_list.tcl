source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one line for each spare, with the clock leaf of each flop
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} {
    continue
  }
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
    error "spare $name has no cluster and kind in its name"
  }
  lassign [centre $inst] x y
  set used no
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used yes
    }
  }
  set clock_net -
  set clock_distance -
  if {$kind eq "flop"} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "spare flop $name has no clock"
    }
    set clock_net [$net getName]
    set best 1e30
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [centre [$iterm getInst]] pin_x pin_y
        set best [expr {min($best, hypot($pin_x - $x, $pin_y - $y))}]
      }
    }
    set clock_distance [format %.2f [expr {$best / [$block getDbUnitsPerMicron]}]]
  }
  lappend lines [list $cluster $name $kind [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] $used $clock_net $clock_distance]
}
if {![llength $lines]} {
  error "no spare cells in $::env(FLOW_INPUT)"
}

set file [open $::env(VIEWS_OUTPUT) w]
puts $file [format "%-28s %-6s %-22s %9s %9s %-4s %-40s %s" name kind cell x_um y_um used clock_leaf clock_distance_um]
foreach line [lsort -integer -index 0 [lsort -dictionary -index 1 $lines]] {
  puts $file [format "%-28s %-6s %-22s %9s %9s %-4s %-40s %s" {*}[lrange $line 1 end]]
}
close $file
puts "[llength $lines] spares listed in $::env(VIEWS_OUTPUT)"
