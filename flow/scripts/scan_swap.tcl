# Each DFFHQN is replaced by the SDFH of the same drive and Vt, which has the same D, CLK and QN. SE goes to
# scan_en, and SI is looped back to the flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# A flop left without a scan twin breaks full scan. The reset synchroniser stages keep their asynchronous set
# and stay off the chains, because the kit has no scan flop with an asynchronous pin and scan_mode bypasses them.
set plain {}
set synchroniser_stages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match SDFH* $master_name] || [string match ICG* $master_name]} {
    continue
  }
  if {[string match DFFASR* $master_name] && [string match *reset_sync.stage* [$inst getName]]} {
    incr synchroniser_stages
    continue
  }
  lappend plain "[$inst getName] ($master_name)"
}
if {[llength $plain]} {
  error "flops without scan: [join [lrange $plain 0 9] {, }]"
}
if {$synchroniser_stages != 4} {
  error "$synchroniser_stages reset synchroniser stages, not 4"
}
puts "scan swap: $swapped flops, $synchroniser_stages synchroniser stages left unscanned"
