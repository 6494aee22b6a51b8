# placement
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
set setup_margin 0.0
set slvt_share_limit 0.25

# spare cells
# Each cluster holds the gates of a small compare-and-select fix. There is no MUX2 in the kit, so a
# 2:1 mux is an AO22 with a spare inverter on its select, hence two AO22 and two INVx2 per cluster.
set spare_kinds {
  nand2 {NAND2x1_ASAP7_75t_L 2}
  nor2 {NOR2x1_ASAP7_75t_L 2}
  aoi21 {AOI21x1_ASAP7_75t_L 1}
  aoi22 {AOI22x1_ASAP7_75t_L 1}
  oai21 {OAI21x1_ASAP7_75t_L 1}
  oai22 {OAI22x1_ASAP7_75t_L 1}
  xor2 {XOR2x2_ASAP7_75t_L 1}
  xnor2 {XNOR2x2_ASAP7_75t_L 1}
  ao22 {AO22x1_ASAP7_75t_L 2}
  inv2 {INVx2_ASAP7_75t_L 2}
  inv4 {INVx4_ASAP7_75t_L 1}
  buf4 {BUFx4_ASAP7_75t_L 1}
  flop {SDFHx1_ASAP7_75t_L 1}
}
# inputs of these kinds are tied high, all others low
set spare_tie_high {nand2 oai21 oai22}
set spare_tie_fanout 16
set spare_pitch 25.0
set spare_cluster_rows 3
set spare_distance_limit 20.0
# Clusters are added until every cell is within the limit less this margin of a cluster centre, to
# leave room for the cluster's own extent, legalisation and the cells that repair adds.
set spare_distance_margin 3.0
