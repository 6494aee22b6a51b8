proc hold_slack {pin} {
  set worst 1e9
  foreach corner $::corners {
    set path [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

# endpoints short of the margin at either corner
proc hold_endpoints {margin} {
  set endpoints [dict create]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict size $endpoints]
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Reset inputs: in shift mode the tester drives rst_n and cfg_rst_n from the mean clock arrival, and the first
# synchroniser stage is clocked after it. Hold repair does not buffer these port paths (it stopped on them in
# every round after the tree), so delay cells go in front of the D pin until the hold has margin.
proc reset_delay_cells {report} {
  set block [ord::get_db_block]
  foreach pin_name $::reset_hold_pins {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "reset pin $pin_name not found"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set location [$inst getLocation]
    set count 0
    while {[set slack [hold_slack $pin]] < $::reset_hold_margin} {
      if {$count == $::reset_delay_max} {
        error "$pin_name hold slack [format %.1f $slack] ps after $count delay cells"
      }
      set net [get_nets -of_objects $pin]
      set name [string map {. _ / _ [ _ ] _} $pin_name]_hold_delay
      insert_buffer -buffer_cell $::reset_delay_cell -net $net -load_pins $pin -buffer_name $name \
        -net_name ${name}_net -location [list [ord::dbu_to_microns [lindex $location 0]] \
        [ord::dbu_to_microns [lindex $location 1]]]
      incr count
    }
    puts $report "$pin_name: $count x $::reset_delay_cell, hold slack [format %.1f $slack] ps"
  }
}
