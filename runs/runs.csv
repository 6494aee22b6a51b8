run,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),utilisation (%),record
place-01,placement,-34.8,-5770,,not routed,not routed,16787,62.5,runs/place-01.rst
place-02,placement,2.8,0,5.7,not routed,not routed,16929,63.0,runs/place-02.rst
check-01,flow check on a DEF with node_out[5] moved,,,,,,,,runs/check-01.rst
bench-01,RTL bench and mutants,,,,,,,,runs/bench-01.rst
place-03,placement,0.2,0,,not routed,not routed,16995,51.7 before repair (54.3 after),runs/place-03.rst
place-04,placement,0.0,0,,not routed,not routed,16996,51.7 before repair (54.3 after),runs/place-04.rst
cts-01,clock tree and setup repair,0.4,0,,not routed,not routed,,,runs/cts-01.rst
cts-02,clock tree with branch balance and hold repair,0.2,0,9.7,not routed,not routed,17769,57 after repair,runs/cts-02.rst
cts-02b,clock tree with every gate balanced,0.4,0,-30.4 (stalled),not routed,not routed,,,runs/cts-02.rst
route-01,global route; detailed route stopped (DRT-0255),-86.6 (global route),-53900,5.3,0,not reached,17815,57 after repair,runs/route-01.rst
route-02,global route; detailed route stopped (DRT-0255),-48.8 (global route),-14396,-67.9 (global route),0,not reached,8312 cells and 8618 macros,54.7 after the tree,runs/route-02.rst
signoff-01,whole sign-off on the globally routed database,,,,,,,,runs/signoff-01.rst
bench-02,bench tests for the four surviving mutants,,,,,,,,runs/bench-02.rst
route-03,detailed route with 0 violations; post-route repair stopped (RSZ-0089),-70.8 (extracted),-6184,-0.1 (extracted),0,0,25712 with fillers,56.4 after routing,runs/route-03.rst
signoff-02,whole sign-off on the routed layout (no post-route repair),-70.8,-6184,-0.1 (func FF),0,0,25712 with fillers,56.4,runs/signoff-02.rst
correlation-01,wire estimate against extraction on route-03,,,,,,,,runs/correlation-01.rst
hold-01,hold paths of route-03 before repair classified,,,-72.9 (FF estimated),,,,,runs/hold-01.rst
check-02,window-density item failing on a bad input,,,,,,,,runs/check-02.rst
route-04,detailed route with 0 violations; post-route repair stopped (reroute crash),+12.7 (extracted),0,-41.6 (extracted),0,0,17690 before fillers,57 after hold repair,runs/route-04.rst
signoff-03,whole sign-off of route-04 stopped in timing; layout lost its patch metal,+12.7,0,-2.7 (func FF); -43.8 (shift SS),0,deck and routing check fail,17690 before fillers,57,runs/signoff-03.rst
signoff-04,whole sign-off of route-04 with patch metal kept (61a0ef8),+12.7,0,-2.7 (func FF); -43.8 (shift SS),0,0 (deck pass),17690 before fillers,57,runs/signoff-04.rst
ir-01,static drop of the node band before and after the band straps (placed route-04),,,,,,,,runs/ir-01.rst
route-05,hold ECO on the routed database with a full reroute from guides; first pass lost setup to one hold buffer,+8.2 (sign-off; first pass -62.5),0,+8.7 (sign-off FF; both modes),0,0,17706 before fillers,57,runs/route-05.rst
signoff-05,SIGNOFF PASS on route-05 (ca91d09) after the stale pending row was removed,+8.2,0,+8.7,0,0 (deck pass),17706 before fillers,57,runs/signoff-05.rst
views-01,hand-off views of route-05 and their port check (pass at SS and FF; fails on a late reference arrival),,,,,,,,runs/views-01.rst
eco-01,reordering ECO on the base up to global route (150 cells added; equiv and frozen pass unrouted); routed attempt unfinished,+14.8 (placement estimate; +40.2 after resizing),0,,not routed,not routed,,,runs/eco-01.rst
route-06,hold ECO with cfg_clk matched on extracted wires (3 SLVT swaps) and full reroute from guides,+15.8 (sign-off),0,+9.3 (sign-off FF; both modes),0,0,17706 before fillers,57,runs/route-06.rst
signoff-06,SIGNOFF PASS on route-06 (6ca9cc0); every project check passes (cfg_clk 9.7 ps from clk at SS),+15.8,0,+9.3,0,0 (deck pass),17706 before fillers,57,runs/signoff-06.rst
eco-02,reordering ECO routed on the signed-off base (150 cells added; full reroute from guides; -12.1 ps at SS) then 41 Vt swaps on the routed database; SIGNOFF PASS at mrigal_slc_eco (18448aa),+15.3 (sign-off),0,+9.1 (sign-off FF; both modes),0,0 (deck pass),9044 (sign-off cell area),57,runs/eco-02.rst
release-01,signoff run --release on both revisions: SIGNOFF PASS at mrigal_slc and mrigal_slc_eco,,,,,,,,runs/release-01.rst
eco-03,revision patch rewritten for Icarus (four-state check passes; layout unchanged); make signoff as one invocation on the release build: SIGNOFF PASS at mrigal_slc and mrigal_slc_eco with every project check and the proof (30f10f4); incremental route of the change run to its end stops on DRT-1231,+15.3 (sign-off),0,+9.1 (sign-off FF; both modes),0,0 (deck pass),9044 (sign-off cell area),57,runs/eco-03.rst
release-02,make release at 30f10f4: SIGNOFF PASS at mrigal_slc and mrigal_slc_eco under the release bars (record 23 of 23 each),,,,,,,,runs/release-02.rst
eco-04,revision change routed incrementally on the kept wires in two passes (clock nets with a non-default rule and one DRT-1231 net routed again; 83 min against 120) then 39 Vt swaps; SIGNOFF PASS at mrigal_slc_eco with every project check (76983b4); release bars pass,+18.2 (sign-off),0,+9.0 (sign-off FF; both modes),0,0 (deck pass),9044 (sign-off cell area),57,runs/eco-04.rst
hold-02,study on the route-06 databases: reset inputs launched from virtual clocks in the flow's constraints (flow WNS +15.79 ps as sign-off's +15.8); hold at global route against extracted (14 ps margin chosen); chains restitched by leaf (tree-stage hold cells 1729 against 5170),,,,,,,,runs/hold-02.rst
route-07,base of release 1.2 to GDS (chains restitched by leaf; hold repaired at global route; hold ECO changed nothing; 54 spare clusters); sign-off FAIL on clock slew at 4 spare flops and 2 exception comments (both fixed in the flow; not yet laid out again),+27.9 (sign-off),0,+10.2 (sign-off FF; both modes),0,0,8804 (sign-off cell area),56.3,runs/route-07.rst
route-08,release 1.2: one make signoff from a clean checkout of 9d6dc29 with an empty build folder in 5 h 21 min; SIGNOFF PASS at mrigal_slc and mrigal_slc_eco with every project check and the proof; 1969 hold delay cells; hold ECO 2 cells routed incrementally in one pass; the revision routed in one pass with no Vt swap,+14.9 (sign-off),0,+11.3 (sign-off FF; both modes),0,0,8805 (sign-off cell area),56.3,runs/route-08.rst
release-03,make release at 9d6dc29 on the build of route-08: SIGNOFF PASS at mrigal_slc and mrigal_slc_eco under the release bars (record 23 of 23 each) in 70 min,,,,,,,,runs/release-03.rst
eco-05,"trials of the ECO route passes on route-08's databases: every net held (hold ECO 4 nets clean in 9 s, but corner spacing against held wiring unjudged), only clocks held (thousands of markers), rule lifted and nothing held (hold ECO 10 markers after iteration 0 against 959; revision 1413 against 2632); ECO count fails on release 1.2's hold ECO (136 clock nets by shape)",,,,,,,,runs/eco-05.rst
metal-01,"access-error fix on release 1.2's base: 6 spares of cluster 1, 0 cells changed, 20 nets; sign-off without the function group: 21 checks pass, routing fails on 4 corner-spacing markers of the held pass mode; bench, mutants and coverage of the level pass",+14.9 (sign-off),0,+11.2 (sign-off FF),0,4 (corner spacing),,56.3,runs/metal-01.rst
metal-01b,"the access-error fix laid out again with the rules lifted on the base whose hold ECO routed clean in one pass (4 own nets, no clock net); the fix routed clean in one pass, 0 cells changed, 20 own and 3 other nets, no clock net; not signed off",+14.86 (flow),0,+11.21 (flow),0,0 (router),,56.3,runs/metal-01.rst
phase-01,timing study of a 50 ps phase tolerance between clk and cfg_clk on the flow's 5_2_cts and 6_grt databases of the present design; no layout written; about 230 more hold delay cells at the tree stage,+19.0 (6_grt SS),0,-35.2 (6_grt FF between the clocks; repaired in the next layout),,,,,runs/phase-01.rst
bench-03,"directed tests of the replacement race, the parity clear and reset entry: fail on d54f7f8, pass on 050a52c with bench 16/16, mutants 30/30 and 20/20, lines 100%, branches 98.5%",,,,,,,,runs/bench-03.rst
route-09,"the base laid out anew with the race and reset-entry mends and the 50 ps cfg_clk phase tolerance: first route 108.6 minutes, hold ECO with slew repair (29 pins) and 132 delay cells, clean after 4 passes",+17.21 (flow),0,+8.40 (flow),0,0,17422,56.1,runs/route-09.rst
signoff-07,"sign-off command on route-09: 25 checks pass, sdc, constrained and exceptions fail on the reset inputs' constraints, corrected after the run",+20.6 (sign-off),0,+10.0 (sign-off FF),0,0,,56.1,runs/signoff-07.rst
signoff-08,"sign-off command on route-09 with the corrected reset constraints and the 1.5% static drop limit: SIGNOFF PASS, 28 checks",+20.6 (sign-off),0,+10.0 (sign-off FF),0,0,,56.1,runs/signoff-08.rst
eco-06,"reordering revision on route-09: 150 cells added and 3 resized, routed clean in one pass (285 nets, 31 min), one clock net routed again (the leaf of the new flops); SIGNOFF PASS, 29 checks, and every project check",+9.2 (sign-off),0,+7.8 (sign-off FF),0,0,,56.2,runs/eco-06.rst
metal-02,"access-error fix on route-09: 8 spares (5 gates for the write side, 3 for the read side), 22 nets routed clean in one pass, 0 cells changed; SIGNOFF PASS, 29 checks, and every project check",+20.6 (sign-off),0,+10.0 (sign-off FF),0,0,,56.1,runs/metal-02.rst
release-04,"release bars of the three levels of release 1.3 (signoff run --release, one invocation a level): SIGNOFF PASS on each, every recorded figure measured again",+9.2 (sign-off; revision),0,+7.8 (sign-off FF; revision),0,0,,56.2,runs/release-04.rst
