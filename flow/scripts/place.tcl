source flow/scripts/load.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
set_dont_use $place_dont_use
# RVT cells are loaded only for the RTL's clock gates
set_dont_use [get_lib_cells -filter "name !~ ICG*" */*_ASAP7_75t_R]

# utilisation of the scan netlist before any repair, where the outline is fixed
set prerepair_cells 0.0
set prerepair_taps 0.0
set prerepair_macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set prerepair_macros [expr {$prerepair_macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set prerepair_taps [expr {$prerepair_taps + $area}]
  } elseif {![$master isFiller]} {
    set prerepair_cells [expr {$prerepair_cells + $area}]
  }
}
set report [open $reports/place_prerepair_area.txt w]
puts $report [format "prerepair_area cells %.3f taps %.3f macros %.3f" $prerepair_cells $prerepair_taps $prerepair_macros]
close $report

# global placement at the slow corner, then scan by location
global_placement -timing_driven -density $place_density
source flow/scripts/scan_stitch.tcl
repair_tie_fanout -separation 1 [join $tie_hi /]
repair_tie_fanout -separation 1 [join $tie_lo /]
source flow/scripts/spares.tcl

# port buffers and electrical repair
# The placer leaves the resizer with the wire estimates of its last timing-driven iteration, so the
# repairs start from a fresh estimate.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Setup is repaired on the legal placement, because legalising after repair cost 65 ps on the macro
# enable paths.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# setup repair can leave slew misses on the nets that it sized, and they must be met at every stage
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
tee -file $reports/place_area.txt -quiet {report_design_area}
report_cell_usage -file $reports/place_cells.txt
# supplies of the cells that repair added
global_connect
write_db $::env(FLOW_OUTPUT)
