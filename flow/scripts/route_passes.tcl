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

# clock nets with a non-default rule, whose kept wires the router reads as spacing markers against the rails
proc ndr_nets {} {
  return [lsort [lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    $net getName
  }]]
}

# Routes the written database $placed in passes of $iterations iterations, each removing the wires of the nets
# in $reroute and of those that the earlier passes named, into $output. Returns the outcome (clean or failed),
# the passes run, the nets routed again and one summary line a pass.
proc route_in_passes {placed output reroute iterations passes reports prefix} {
  set lines {}
  set outcome failed
  set count 0
  set nets_file ${prefix}_reroute.txt
  set drc_report $reports/[file tail $prefix]_drc.rpt
  while {$count < $passes} {
    incr count
    set file [open $nets_file w]
    puts $file [join $reroute \n]
    close $file
    set route_log $reports/[file tail $prefix]_pass_$count.log
    file delete $drc_report $output
    set status [catch {exec env FLOW_INPUT=$placed FLOW_OUTPUT=$output ROUTE_PASS_NETS=$nets_file \
      ROUTE_PASS_DRC=$drc_report ROUTE_PASS_ITERATIONS=$iterations \
      ROUTE_PASS_ANTENNA=$reports/[file tail $prefix]_antenna.txt \
      openroad -no_init -threads [ord::thread_count] -exit flow/scripts/route_pass.tcl > $route_log 2>@1}]
    lassign [pass_outcome $status $drc_report $route_log $output] outcome markers cause
    if {$outcome eq "clean"} {
      lappend lines "pass $count with [llength $reroute] nets routed again: clean"
      break
    }
    set more [lmap name [failed_pass_nets $drc_report $route_log] {
      if {$name in $reroute} continue
      set name
    }]
    lappend lines "pass $count with [llength $reroute] nets routed again: $outcome, $cause; [llength $more] nets more"
    puts "route_passes: [lindex $lines end]"
    if {![llength $more]} {
      break
    }
    set reroute [lsort [concat $reroute $more]]
  }
  return [list $outcome $count $reroute $lines]
}
