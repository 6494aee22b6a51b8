# share of SLVT among the standard cells, taps and fill left out
if {![info exists block]} {
  source $::env(FLOW_SETTINGS)
  read_db $::env(CHECK_INPUT)
  set block [ord::get_db_block]
  set standalone 1
}
set counts {L 0 SL 0 R 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    error "[$inst getName] has a master of no known Vt ([$master getName])"
  }
  dict incr counts $vt
  incr total
}
if {!$total} {
  error "no standard cells in the design"
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
set vt_summary [format "SLVT %d of %d cells (%.1f%%), LVT %d, RVT %d, limit %.0f%%" [dict get $counts SL] $total \
  [expr {100 * $slvt_share}] [dict get $counts L] [dict get $counts R] [expr {100 * $slvt_share_limit}]]
if {[info exists standalone]} {
  puts $vt_summary
  if {$slvt_share > $slvt_share_limit} {
    puts "vt mix: SLVT over the limit"
    exit 1
  }
}
