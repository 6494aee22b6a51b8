set corners {ss}
source flow/scripts/load.tcl
read_db $::env(CHECK_INPUT)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set output [open $::env(CHECK_REPORT) w]

# clock arrival at SS on the sinks of each named leaf
foreach name $::env(ARRIVAL_LEAVES) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "clock_arrivals: no net $name"
    exit 1
  }
  set arrivals {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] ne "CLK" || ![[[$pin getInst] getMaster] isSequential]} continue
    set paths [find_timing_paths -from [sta::find_pin [[$pin getInst] getName]/CLK] -path_delay max -corner ss]
    if {![llength $paths]} continue
    lappend arrivals [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
  }
  if {![llength $arrivals]} {
    puts "clock_arrivals: no register on $name"
    exit 1
  }
  puts $output [format "leaf %s: %d sinks, arrival %.1f to %.1f ps" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# launch of the worst setup path
set path [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack -group_path_count 1] 0]
set start [get_property $path startpoint]
set launch [lindex [get_property $path points] 0]
puts $output [format "worst setup path: %s to %s, slack %.1f ps, launch clock arrival %.1f ps" \
  [get_full_name $start] [get_full_name [get_property $path endpoint]] [get_property $path slack] \
  [get_property $launch arrival]]
close $output
