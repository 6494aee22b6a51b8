source flow/scripts/load.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The node band keeps M7 for the node-return bus: a temporary M7 obstruction over it stops the straps there.
set node_pins {}
foreach bterm [$block getBTerms] {
  if {[string match node_in* [$bterm getName]]} {
    lappend node_pins [ord::dbu_to_microns [[$bterm getBBox] xMin]]
  }
}
set band_west [expr {[tcl::mathfunc::min {*}$node_pins] - $node_band_margin}]
set band_east [expr {[tcl::mathfunc::max {*}$node_pins] + $node_band_margin}]
set die [$block getDieArea]
set band_keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [ord::microns_to_dbu $band_west] [$die yMin] [ord::microns_to_dbu $band_east] [$die yMax]]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch $strap_pitch(M5) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -spacing 0.352 -pitch $strap_pitch(M7) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width(M8) -spacing 1.6 -pitch $strap_pitch(M8) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -spacing 1.6 -pitch $strap_pitch(M9) -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the via spacing rule, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# likewise for V8, which otherwise fails the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid from the macros' M4 supply bars up to the core M6 straps
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
odb::dbObstruction_destroy $band_keepout

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_OUTPUT)
