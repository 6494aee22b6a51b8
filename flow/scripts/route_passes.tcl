# Detailed route of a placed change on the kept wires, in passes that each run in a session of their own
# (flow/scripts/route_pass.tcl), because the router has crashed in an incremental reroute of this block inside
# the repairing session (runs/route-04). The procs below the first two need the database of the calling session.

# markers in a DRC report, or -1 when the router wrote none
proc drc_marker_count {report} {
  if {![file exists $report]} {
    return -1
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "route_passes: $report holds no marker that can be read"
  }
  return $count
}

# A pass is clean only if its session ended normally, wrote the database and a DRC report, and the report
# holds no marker. A router that stopped (DRT-1231, say) writes no report, and that is a failed pass.
proc pass_outcome {status drc_report route_log output} {
  set markers [drc_marker_count $drc_report]
  set errors {}
  if {[file exists $route_log]} {
    set file [open $route_log]
    set errors [regexp -all -inline -line {^\[ERROR [^\]]+\].*$} [read $file]]
    close $file
  }
  if {$status == 0 && $markers == 0 && [file exists $output]} {
    return [list clean 0 ""]
  }
  if {$markers < 0} {
    set cause [expr {[llength $errors] ? [lindex $errors 0] : "the session ended with status $status"}]
    return [list stopped -1 "no DRC report after $cause"]
  }
  if {$markers == 0} {
    return [list failed 0 "0 markers, but the session ended with status $status[expr {[file exists $output] ? "" : " and wrote no database"}]"]
  }
  return [list failed $markers "$markers markers"]
}

# signal nets named by the router in a failed pass: the sources of its DRC markers, and the nets of pins
# without an access point (DRT-1231)
proc failed_pass_nets {drc_report route_log} {
  set block [ord::get_db_block]
  set names {}
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach {- list} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read $file]] {
      foreach source [regexp -all -inline {\S+} $list] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
    close $file
  }
  set file [open $route_log]
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
    set iterm NULL
    if {[regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set iterm [$inst findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_passes: no net on the pin $pin that the router named"
    }
    lappend names [[$iterm getNet] getName]
  }
  close $file
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_passes: no net $name that the router named"
    }
    if {![$net isSpecial]} {
      lappend nets $name
    }
  }
  return $nets
}

# Routes the nets without wires of the written database $placed in passes of $iterations iterations, every other
# net held as it is, into $output. Each pass also routes again the nets in $reroute and those that the earlier
# passes named. Returns the outcome (clean or failed), the passes run, the nets routed again and one summary line
# a pass.
set route_pass_fill 1
set route_pass_cells {}
set route_pass_hold none
set route_pass_margin 72

proc route_in_passes {placed output reroute iterations passes reports prefix} {
  set lines {}
  set outcome failed
  set count 0
  set nets_file ${prefix}_reroute.txt
  set blocks_file ${prefix}_blocks.txt
  set found_file ${prefix}_blocks_found.txt
  file delete $blocks_file
  set cells_file ${prefix}_cells.txt
  set file [open $cells_file w]
  puts $file [join $::route_pass_cells \n]
  close $file
  set drc_report $reports/[file tail $prefix]_drc.rpt
  # Markers that the check reports on the placed change already, before any pass. The check runs only when the
  # pass holds nets as fixed wiring, since with nothing held the router judges every rule itself, and over the
  # revision's area the check took 30 GB (runs/eco-05).
  set checked [expr {$::route_pass_hold ne "none"}]
  set routed_file ${prefix}_routed.txt
  set file [open $routed_file w]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $file [$net getName]
    }
  }
  close $file
  set baseline ${prefix}_check_baseline.txt
  file delete $baseline
  if {$checked && [catch {exec env FLOW_INPUT=$placed ROUTE_PASS_ROUTED=$routed_file ROUTE_PASS_DRC=$drc_report \
      ROUTE_CHECK_WRITE_BASELINE=$baseline openroad -no_init -threads [ord::thread_count] -exit flow/scripts/route_check.tcl \
      > $reports/[file tail $prefix]_check_baseline.log 2>@1}] || ($checked && ![file exists $baseline])} {
    error "route_passes: the check of the placed change did not run, see $reports/[file tail $prefix]_check_baseline.log"
  }
  while {$count < $passes} {
    incr count
    set file [open $nets_file w]
    puts $file [join $reroute \n]
    close $file
    set route_log $reports/[file tail $prefix]_pass_$count.log
    file delete $drc_report $output $found_file
    set routed_file ${prefix}_routed.txt
    file delete $routed_file
    set status [catch {exec env FLOW_INPUT=$placed FLOW_OUTPUT=$output ROUTE_PASS_NETS=$nets_file \
      ROUTE_PASS_ROUTED=$routed_file ROUTE_PASS_DRC=$drc_report ROUTE_PASS_ITERATIONS=$iterations \
      ROUTE_PASS_ANTENNA=$reports/[file tail $prefix]_antenna.txt ROUTE_PASS_FILL=$::route_pass_fill ROUTE_PASS_CELLS=$cells_file ROUTE_PASS_HOLD=$::route_pass_hold ROUTE_PASS_MARGIN=$::route_pass_margin \
      ROUTE_PASS_BLOCKS=$blocks_file ROUTE_PASS_BLOCKS_FOUND=$found_file \
      openroad -no_init -threads [ord::thread_count] -exit flow/scripts/route_pass.tcl > $route_log 2>@1}]
    lassign [pass_outcome $status $drc_report $route_log $output] outcome markers cause

    # a clean pass is checked again against the nets it held, in a session of its own
    if {$checked && $outcome eq "clean"} {
      set check_log $reports/[file tail $prefix]_check_$count.log
      set check_status [catch {exec env FLOW_INPUT=$output ROUTE_PASS_ROUTED=$routed_file ROUTE_PASS_DRC=$drc_report \
        ROUTE_PASS_BLOCKS_FOUND=$found_file ROUTE_CHECK_BASELINE=$baseline openroad -no_init -threads [ord::thread_count] -exit flow/scripts/route_check.tcl \
        > $check_log 2>@1}]
      if {$check_status && [file exists $found_file]} {
        set markers [drc_marker_count $drc_report]
        lassign [list failed "$markers markers against held nets in the check"] outcome cause
      } elseif {$check_status} {
        lassign [list stopped "the check after the route did not run, see $check_log"] outcome cause
      }
    }
    set routed ?
    if {[file exists $routed_file]} {
      set file [open $routed_file]
      set routed [llength [split [string trim [read $file]] \n]]
      close $file
    }
    if {$outcome eq "clean"} {
      lappend lines "pass $count, $routed nets routed of which [llength $reroute] named: clean"
      break
    }
    if {[file exists $drc_report]} {
      file copy -force $drc_report [file rootname $drc_report]_pass_$count.rpt
    }

    # Named clock nets stay held, so that a pass never routes the tree again; the new wires go round them.
    set more [lmap name [failed_pass_nets $drc_report $route_log] {
      if {$name in $reroute || [[[ord::get_db_block] findNet $name] getSigType] eq "CLOCK"} continue
      set name
    }]
    set blocks 0
    if {[file exists $found_file]} {
      set file [open $found_file]
      set found [read $file]
      close $file
      set blocks [llength [split [string trim $found] \n]]
      set file [open $blocks_file a]
      puts -nonewline $file $found
      close $file
    }
    lappend lines "pass $count, $routed nets routed of which [llength $reroute] named: $outcome, $cause; [llength $more] nets more, $blocks spots blocked"
    puts "route_passes: [lindex $lines end]"
    if {![llength $more] && !$blocks} {
      break
    }
    set reroute [lsort [concat $reroute $more]]
  }
  return [list $outcome $count $reroute $lines]
}
