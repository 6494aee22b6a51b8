# outcome of a detailed-route pass from its exit status, DRC report, log and database
source flow/scripts/route_passes.tcl
set cases tests/cases/route_pass
set scratch [file join [pwd] build route_pass_test]
file mkdir $scratch
set empty $scratch/empty.rpt
close [open $empty w]
set database $scratch/pass.odb
close [open $database w]
set missing $scratch/missing

set failures 0
proc expect {name expected status report log output} {
  if {[catch {pass_outcome $status $report $log $output} result]} {
    set result [list error $result]
  }
  set ok [expr {[lindex $result 0] eq $expected}]
  puts [format "%s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $result]
  if {!$ok} {
    incr ::failures
  }
}

expect "clean pass" clean 0 $empty $cases/clean.log $database
expect "stopped on DRT-1231, no report" stopped 1 $missing $cases/stopped.log $missing
expect "markers left" failed 1 $cases/markers.rpt $cases/clean.log $missing
expect "no database written" failed 0 $empty $cases/clean.log $missing
expect "unreadable report" error 1 $cases/garbled.rpt $cases/clean.log $missing

if {$failures} {
  puts "route pass test FAIL: $failures cases"
  exit 1
}
puts "route pass test PASS"
