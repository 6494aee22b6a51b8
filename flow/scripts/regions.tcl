# Node-return stages are fenced against the north and south core edges under the node band.
set fence_west [expr {$node_band_west - $node_band_margin}]
set fence_east [expr {$node_band_east + $node_band_margin}]
foreach {stage y1 y2} [list \
    1 [expr {$core_top - $node_stage_depth}] $core_top \
    2 $core_bottom [expr {$core_bottom + $node_stage_depth}]] {
  set region [odb::dbRegion_create $block node_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $fence_west] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $fence_east] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region node_stage$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match *node_stage${stage}* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no instance matches *node_stage${stage}*"
  }
  puts "node stage $stage: $members instances fenced"
}
