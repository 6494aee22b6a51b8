# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while records of other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

![Routed layout (signal and clock wires, supply grid hidden)](doc/images/routed.png)

The reordering revision's routed layout, drawn the same way, is [doc/images/routed_eco.png](doc/images/routed_eco.png) (`make image IMAGE_INPUT=build/eco/flow/6_final.odb IMAGE_OUTPUT=doc/images/routed_eco.png IMAGE_WIRES=1`). Both pictures are of the layouts of release 1.2 (runs/route-08).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the testbench in [doc/testbench.rst](doc/testbench.rst), the miss-protocol models in [doc/model.rst](doc/model.rst) and the flow in [doc/flow.rst](doc/flow.rst). Run records are in [runs/](runs/runs.csv).

## Status

Release 1.2 is commit 9d6dc29, and it is the signed-off release: both revisions give SIGNOFF PASS at 900 MHz with every target met. Its figures come from one `make signoff` on a clean clone of that commit with an empty build folder, at the default thread counts, which ran to its end as one invocation in 5 hours 21 minutes on a 15-core machine (runs/route-08); `make release` then passed on that build in 70 minutes (runs/release-03). To build release 1.2, check out 9d6dc29 and run `make signoff` and then `make release` from an empty build folder.

Release 1.3 is in progress on main and is not signed off. It adds a third level, `mrigal_slc_metal_eco`: the access-error fix (a write to a read-only register and a read of `DESC_COMMIT` answer SLVERR), made in the metal layers alone with spare gates of release 1.2's base. It also changes how the ECO stages route. On main now, with what its trials gave (runs/eco-05, runs/metal-01):

- Base layers held: `make base-digest-check` compares the base's sorted instance list (name, cell, place, orientation) with the digest of release 1.2's base (`flow/base_layers.sha256`, 133,027 instances). The base rebuilt on main passes it, and `make base-digest-test` (in CI) shows it failing on a cell moved, flipped, resized or removed.
- Macros and supply held: `make eco-macro-supply-check` and `make metal-macro-supply-check` compare each revision's macros (name, master, place, orientation) and every shape and via of its supply nets on every layer with the base's final database, in the revisions' sign-off. `make macro-supply-test` (in CI) shows the check failing on a macro moved or flipped, a supply via removed, a strap or rail changed, and a missing database. It has not yet run on the revisions' layouts.
- ECO routes: a pass lifts the non-default rule of every kept net for the route and puts it back after it, so the 184 clock nets of the tree are no longer judged by the rule's spacing and removed. The base's hold ECO now routes its two delay cells clean in one pass (16.7 minutes for the stage, against 52.4) with no clock net and no other net routed again, and the base's final timing (+14.86 ps setup, +11.08 ps hold) and digest are unchanged; the revision's change routed clean in four iterations (1,413, 123, 71, 0) in 32 minutes, with 274 nets of the change, 45 others and 3 clock nets routed again (the leaf that gains the new flops and two gated leaves). The ECO count (`make route-eco-count`, `make eco-count`, `make metal-count`) compares each wire's shapes and reports the nets routed again as clock, the change's own and other, and fails on a clock net routed again unless it only gained the clock pins of new flops: it fails on release 1.2's hold ECO (136 clock nets) and on that revision trial (2). Holding the kept nets as fixed special wiring was tried first and kept as a mode; the router does not judge corner spacing against such wiring, so a check in a session of its own then follows each pass (runs/eco-05).
- The metal fix: patches in `eco/metal/` with the directed test `access_errors` (bench, mutants 30 of 30 and 20 of 20, coverage pass), the mapping onto spare kinds proved against the patched synthesis with z3 (`scripts/metal_eco_plan.py`), the layout stage `flow/scripts/metal_eco.tcl`, the level's sign-off configuration and views. In its trial six spares of cluster 1 carried the fix with no cell changed, and the sign-off command passed equivalence, the frozen base layers, slack (setup +14.9 ps at SS, hold +11.2 ps at FF), LVS, DRC, IR drop and every other check it ran except routing, where four corner-spacing markers were left by the held pass mode of that trial. Laid out again with the rules lifted, the fix routed clean in one pass (28.4 minutes for the stage) with no cell changed, no clock net and 3 other nets routed again, and the sign-off command's routing check passed on it; the other checks have not run on that layout.
- The chain: the revision's layout and then the fix's run beside the base's sign-off, one detailed route at a time, and the two revisions' sign-offs and checks then run side by side. Every stage writes its time and peak memory beside its log.

Open for release 1.3:
- The revision's route pass still routes clock nets again where the router rips them up in a marker (two gated leaves in its trial), so its ECO count fails; a pass that keeps every clock wire and that the router judges in full is not found yet (runs/eco-05).
- The clean `make signoff` of all three levels from an empty build folder, started at the start of a session, and `make release` on its build. No level of release 1.3 has been signed off in full: the metal fix's trial sign-off ran without its function group, on a layout of the held mode, and failed routing on four corner-spacing markers; its layout with the rules lifted has passed only the routing check (runs/metal-01).
- The first detailed route (85 minutes, markers at the supply's M3 via pads) stays as in release 1.2, because changing it would change the base's cells through hold repair.
- Spare flops on `cfg_clk` wait for the next release that changes the base layers.
- The bench runs of each level take about 45 s in all, over the 40 s that the sign-off notes as slowing its gate-level runs and mutants. This is a note of the command, not a bar.

Release 1.2 differs from release 1.1 in its layout flow alone: the RTL, the revision's patches and the sign-off configuration are those of release 1.1, and the functional constraints differ only in the branch that the flow reads. The flow now restitches the scan chains by clock leaf after the tree, repairs hold again at global route, routes the hold ECO's change incrementally, times the reset inputs in the flow as sign-off does, and places spare cells for metal-only fixes (doc/flow.rst, runs/hold-02, runs/route-07, runs/route-08):

- Hold delay cells in the base's final layout: 1,969 (`HB4xp67`, 201.0 um2), against 5,297 (540.6 um2) in release 1.1. The tree stage added 1,718 for 1,244 endpoints short of 10 ps, global route 283 for 366 endpoints short of 14 ps, and the hold ECO 2 for 2 endpoints on the extracted wires, routed incrementally in one clean pass.
- Spare cells: 54 clusters of 918 spares (NAND2, NOR2, AOI21/22, OAI21/22, XOR2, XNOR2, AO22, INVx2/x4, BUFx4 and 54 scan flops) with 162 tie cells, 122 um2, within 19.7 um of every logic cell for each gate kind; listed in the views as `mrigal_slc_spares.txt` (doc/integration.rst).
- The flow's final setup and hold (+14.86 ps at SS, +11.30 ps at FF) equal the sign-off's worst setup and hold.

Release 1.1 is commit 76983b4. To build it, check out 76983b4 and run `make signoff` from an empty build folder; a clean run of it took 4 hours 57 minutes on a 15-core machine of this kind.

RTL is frozen, with the outline that the specification's floorplan section derives, and the replacement state's restructuring is proved equal to the reference.

Closed for release 1.2: every check of the sign-off command on both revisions, among them setup and hold in `func` and `shift` at every corner, slew and capacitance, static IR drop, DRC, LVS and routing, equivalence, the frozen check of the revision against the base, the bench on RTL and on both netlists, mutants and coverage; the project's flow (with its spares item), Vt, clock, scan shift, four-state and views checks on both, the restructuring proof, and the ECO cell count; and the release bars on both.

## Targets and results

The layouts of both revisions and every figure below come from the `make signoff` of runs/route-08 (commit 9d6dc29); runs/signoff.csv holds the figures that its two sign-off runs recorded. The project's checks ran in the same invocation.

| Target | Specification | Base | Reordering revision | Run |
|---|---|---|---|---|
| Hit throughput | 100% | 100% | 100% | route-08 (bench, workload run) |
| Hit latency | at most 7 cycles | 6 cycles | 6 cycles | same |
| Bench | every run passes | 12 of 12 on RTL, synthesised and final netlists | 12 of 12 on RTL, synthesised and final netlists | same |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | same |
| Coverage | 90% lines and branches | 100% lines, 98.2% branches | 100% lines, 98.2% branches | same |
| Planned size | about 48,000 cells | 47,839 logic cells synthesised, 59,314 placed without fillers and decaps (`cells` in the limits is a ceiling of 96,000) | 48,050 logic cells synthesised, 59,464 placed without fillers and decaps | route-08 (size check, Vt check) |
| Outline | die at most 33,148 um2, 2:1 | die 257.48 x 128.74 um (33,148 um2), core 249.43 x 124.47 um | unchanged (frozen check) | flow check |
| Utilisation | 52% at RTL freeze | 52.0% before repair, 56.3% after (spares included) | 52.0% before repair (the base's placement, which the revision keeps), 56.4% after | flow check |
| Setup at SS, 5% OCV, 35 ps | met | +14.9 ps (TT +160.9, FF +215.4); shift +5.90 ns | +14.7 ps (TT +160.6, FF +215.2); shift +5.90 ns | route-08 |
| Hold, 8 ps | met in both modes | +11.3 ps at FF, +17.6 at TT, +26.3 at SS, in `func` and `shift` | +11.3 ps at FF, +17.6 at TT, +25.3 at SS, in `func` and `shift` | same |
| Slew, capacitance | 320 ps | met (clock slew 41.8 ps, limit 60) | met (clock slew 41.8 ps, limit 60) | same |
| Static IR drop | 2% per rail, of which 1.5% is the block's | VDD 1.13%, VSS 1.18% | VDD 1.13%, VSS 1.18% | same |
| Power | estimated at 31.2 mW in the macros and about 25 mW of logic | 97.3 mW at TT on the workload, most of it in the macros: the sign-off adds the specification's 1.4 and 2.2 mW a macro to the SRAM model's own power (about 2.6 mW each), so macro power is counted about twice and the IR figures are pessimistic | 97.4 mW, counted the same way | same |
| Signal routing | M1 to M7 | 0 violations, routing check, deck and LVS pass | 0 violations, routing check, deck and LVS pass | same |
| Clock skew and insertion | `cfg_clk` within 20 ps of `clk` | `clk` 387.6 ps mean at SS (spread 52.5 ps), `cfg_clk` 395.2 ps: 7.5 ps apart (1.7 ps the other way at FF) | `clk` 387.8 ps mean at SS (spread 52.7 ps), `cfg_clk` 395.2 ps: 7.4 ps apart (1.8 ps the other way at FF) | clock check |
| Vt mix | SLVT at most 25% | 0.7% SLVT (442 of 59,314 cells), 99.1% LVT | 0.7% SLVT (442 of 59,464 cells), 99.1% LVT, no Vt swap in the revision | Vt check |
| Scan | 16 chains, no chain across clocks | 16 chains of 245 to 676 flops, restitched by clock leaf, shift simulation through every chain | 16 chains of 245 to 680 flops (the four new flops in chain 8), shift simulation through every chain | scan check |
| Four-state | no X after reset | pass, 17 outputs known in each of 400 cycles after reset | pass, the same, on the patched RTL | `make xcheck`, `make eco-xcheck` |
| Restructuring proof | equal to the reference | equal, by induction (65 minutes) | the change does not touch the replacement state, and the revision's netlist is equal to its patched RTL (the sign-off's equivalence checks) | `make proof` |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | built; every port within its budget, least margin 56.8 ps on `xlt_ready` at SS (setup) and 11.9 ps on `axi_wstrb[1]` at FF (hold) | built by `make eco-views`; every port within its budget, least margin 54.4 ps on `xlt_ready` at SS (setup) and 11.9 ps on `axi_wstrb[1]` at FF (hold) | route-08 |
| Spare cells | (release 1.2) | 54 clusters, 918 spares and 162 tie cells, a gate of each kind within 19.7 um of every logic cell | the base's, none used | flow check |
| ECO size | at most 400 cells added or moved | | 150 added, 1 resized, 0 moved, 0 removed: 151 changed; the four new flops on an existing clock leaf, no clock cell added | route-08 (cell count and frozen check) |
| Release | `signoff run --release` passes | pass | pass | release-03 (`make release` on the build of route-08) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in), OpenROAD, ABC, Verilator, Icarus Verilog 13, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its `util/def2stream.py` streams the GDS). `make model` also needs Debian's `rumur`, the restructuring proof runs `yosys-abc`, the metal fix's planner runs Debian's `z3`, and every stage is timed by GNU `time` (`/usr/bin/time`).

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage`, the four-state simulation (`make xcheck`), the test of the route-pass outcome on recorded cases (`make route-pass-test`), the test of the router's marker summary on two recorded reports, one with an unparsed line (`make drc-markers-test`), the metal fix's bench on its patched RTL (`make metal-src`, then `signoff run signoff/mrigal_slc_metal_eco.toml --only design,bench`), then the flow through placement (`make place`), the floorplan and scan target check (`make flow-check`), `signoff run --early` on the placed database, the test of the base-layer digest check on it (`make base-digest-test`) and the test of the macro and supply freeze check (`make macro-supply-test`). It passed in 19 minutes in CI at commit 2af7ac0; the commits of release 1.3 add the metal fix's bench and the digest test to it. `make signoff` starts the restructuring proof in the background, builds the base to GDS, runs the whole sign-off, the project's own checks (flow, Vt, clock, scan shift, four-state, the hold ECO's count and the base-layer digest) and the hand-off views with their port check (`make views views-check`), and meanwhile lays out the reordering revision and then the metal fix in the background from the base's routed database (`make eco-synth eco-gds`, `make metal-synth metal-gds`), which it then signs off side by side with `make eco-signoff` and `make metal-signoff` (sign-off, ECO count, scan shift, clock and four-state checks, flow and Vt checks, views, the macro and supply freeze check, and for the fix the digest check). `make release` runs the sign-off command with `--release` on the three levels side by side. Release 1.2's clean `make signoff` took 5 hours 21 minutes on this 15-core machine (runs/route-08); release 1.3's has not run yet. Every detailed route runs at `ROUTE_THREADS` (14), the count of the release, since the router repeats exactly only at a fixed count; the other stages run at `NUM_THREADS` (10). `make eco` builds the revision alone (synthesis of the patched RTL, the layout ECO, the Vt stage, GDS, cell count and scan shift); `make eco-src` writes the patched RTL and testbench that `design_eco.json` names. `make model` runs the two Murphi models and `make model-faults` their broken variants, outside CI; `make proof` runs the restructuring proof against the reference, commit bff53e8. `make ir-estimate` gives the static drop of the placed design (or any database named as `CHECK_INPUT`) in a few minutes, before routing.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the SRAM macros |
| tb/ | testbench and reference model |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts and their settings |
| scripts/ | floorplan, Vt and clock checks, static drop estimate and map, scan shift and four-state simulations, restructuring proof, hand-off view check, ECO synthesis, patching and cell count, the macro and supply freeze check, and the summary of the router's per-iteration DRC reports (`drc_markers.py`) |
| eco/ | patches of the reordering revision, applied to a copy; eco/metal/ those of the metal fix and its mapping onto spare kinds |
| models/ | Murphi models of the miss protocol |
| signoff/ | sign-off configuration, locked limits and the pending list |
| tests/ | testbenches of the scan shift and four-state checks and the route-pass test; tests/proof/ holds the clock-gate and macro stand-ins that the proof reads, tests/cases/ the parent netlist of the view check, the route-pass cases and the marker-summary cases |
