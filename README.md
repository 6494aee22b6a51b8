# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while records of other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

![Routed layout (signal and clock wires, supply grid hidden)](doc/images/routed.png)

The picture is of the base laid out with the mends (runs/route-09, `make image IMAGE_INPUT=build/flow/6_final.odb IMAGE_OUTPUT=doc/images/routed.png IMAGE_WIRES=1`). The reordering revision's routed layout of release 1.2, drawn the same way, is [doc/images/routed_eco.png](doc/images/routed_eco.png) (runs/route-08).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the testbench in [doc/testbench.rst](doc/testbench.rst), the miss-protocol models in [doc/model.rst](doc/model.rst) and the flow in [doc/flow.rst](doc/flow.rst). Run records are in [runs/](runs/runs.csv).

## Status

Release 1.2 is commit 9d6dc29. Both of its revisions gave SIGNOFF PASS at 900 MHz with every target met, from one `make signoff` on a clean clone of that commit with an empty build folder (5 hours 21 minutes on a 15-core machine, runs/route-08), and `make release` passed on that build (runs/release-03). To build it, check out 9d6dc29 and run `make signoff` and then `make release` from an empty build folder. Its RTL has three faults that main mends, so it is superseded and no longer the release to use:

- A hit and an install of one set at the same edge left replacement bits that neither order gives, so a later lookup could miss a line that either order keeps.
- A parity clear could invalidate a line that an install had written into the way after the clearing lookup read the set.
- After a reset input fell, the ports of its domain kept handshaking for up to three edges (two `cfg_clk` edges on the AXI4-Lite port).

Main is not signed off. It holds the mends with a directed test each (runs/bench-03), a phase tolerance of 50 ps between the `cfg_clk` and `clk` pins in the constraints, the block's share of the static drop (1.5% of the 2%), a check of the macros and supply wiring of each revision, and the release 1.3 work (the metal-only access-error fix as a third level, `mrigal_slc_metal_eco`, and the ECO route passes that keep the wires of the nets they do not change). The base was laid out anew on main (runs/route-09); the two revisions have not yet been laid out on it.

On main now:

- The base (runs/route-09, runs/signoff-07): the flow gave +17.21 ps of setup and +8.40 ps of hold. The sign-off command's full run on the final layout passed 25 checks, among them slack (setup +20.6 ps at SS, hold +10.0 ps at FF), electrical, clocks, IR drop (1.14% and 1.16%), DRC, LVS, routing, equivalence, rtl, gatesim, bench, mutants and coverage. It failed sdc, constrained and exceptions on the constraints of the reset inputs, which were then corrected (b06c56d); on the same layout with the corrected constraints slack and corners passed again, but that run's sdc, constrained and exceptions checks, which wait for the clock analysis, had not finished when this commit was made (on the placed database they pass). The base therefore has no single sign-off run with SIGNOFF PASS yet. The project's flow, Vt, clock, scan shift, four-state, hold ECO count (no clock net routed again), digest and views checks pass on it.
- Mends: the install's touch comes first when a hit and an install of one set fall on one edge; the parity clear leaves every way installed into the record's set since its read; both reset synchronisers are set asynchronously by their reset input (`DFFASRHQNx1`, off the scan chains) and release in two edges, and every handshake of a domain is masked by its synchronised reset. The directed runs `replacement_race`, `parity_clear_race` and `reset_entry` fail on the RTL of release 1.2 and pass on main. At the three levels the bench passes 16 of 16 items, mutants 30 of 30 and 20 of 20, coverage 100% of lines and 98.5% of branches (runs/bench-03). The restructuring proof's reference is now cd24f83, the first RTL with the mends that passes the bench.
- Phase tolerance: the block is timed for up to 50 ps between the `cfg_clk` and `clk` pins in either direction, as inter-clock uncertainty of 85 ps for setup and 58 ps for hold on the paths between the two clocks (runs/phase-01, doc/integration.rst).
- Static drop: the block's share is 1.5% per rail, the parent's 0.5%. The locked sign-off limits of the base, which both revisions include, hold every level to it (`ir_drop_pct = 1.5` under `[limits]`).
- Macros and supply held: `make eco-macro-supply-check` and `make metal-macro-supply-check` compare each revision's macros (name, master, place, orientation) and every shape and via of its supply nets on every layer with the base's final database, in the revisions' sign-off. `make macro-supply-test` (in CI) shows the check failing on a macro moved or flipped, a supply via removed, a strap or rail changed, a missing database and one without macros or supply wiring. It has not yet run on a revision's layout.
- Base layers held: `make base-digest-check` compares the base's sorted instance list (name, cell, place, orientation) with `flow/base_layers.sha256`, now taken from the base of route-09 (134,463 instances). `make base-digest-test` (in CI) shows it failing on a cell moved, flipped, resized or removed.
- ECO routes: a pass lifts the non-default rule of every kept net for the route and puts it back after it, so the 184 clock nets of the tree are not removed and routed again (runs/eco-05). The ECO count (`make route-eco-count`, `make eco-count`, `make metal-count`) reports the nets routed again as clock, the change's own and other, and fails on a clock net routed again unless it only gained the clock pins of new flops.
- The metal fix: patches in `eco/metal/` with the directed test `access_errors`, the mapping onto spare kinds proved against the patched synthesis with z3 (`scripts/metal_eco_plan.py`), the layout stage `flow/scripts/metal_eco.tcl`, the level's sign-off configuration and views. On the base of release 1.2 six spares of cluster 1 carried it with no cell changed, and its layout passed the sign-off command's routing check (runs/metal-01). It has not yet been laid out on the new base.

Open:
- A sign-off run of the base with SIGNOFF PASS: the full run failed sdc, constrained and exceptions before the reset inputs' constraints were corrected, and the rerun of those checks on the final layout did not finish (runs/signoff-07).
- The reordering revision and the metal fix are not laid out or signed off on the new base, so no level but the base has been judged since the mends; their ECO counts, freeze checks, scan, clock and four-state checks and views wait for those layouts. The revision's route pass routed two gated clock leaves again in its last trial (runs/eco-05), so its ECO count failed there.
- One clean `make signoff` of the three levels from an empty build folder as one invocation, and `make release` on its build. The base of route-09 was built stage by stage, with the hold ECO run twice (runs/route-09).
- The first detailed route (109 minutes here) and the hold ECO's passes that stop on pins without access points (three in route-09) are not shortened yet.
- Spare flops on `cfg_clk` stay deferred (doc/design_review.rst, R4).

Release 1.2 differs from release 1.1 in its layout flow alone: the RTL, the revision's patches and the sign-off configuration are those of release 1.1, and the functional constraints differ only in the branch that the flow reads. The flow now restitches the scan chains by clock leaf after the tree, repairs hold again at global route, routes the hold ECO's change incrementally, times the reset inputs in the flow as sign-off does, and places spare cells for metal-only fixes (doc/flow.rst, runs/hold-02, runs/route-07, runs/route-08):

- Hold delay cells in the base's final layout: 1,969 (`HB4xp67`, 201.0 um2), against 5,297 (540.6 um2) in release 1.1. The tree stage added 1,718 for 1,244 endpoints short of 10 ps, global route 283 for 366 endpoints short of 14 ps, and the hold ECO 2 for 2 endpoints on the extracted wires, routed incrementally in one clean pass.
- Spare cells: 54 clusters of 918 spares (NAND2, NOR2, AOI21/22, OAI21/22, XOR2, XNOR2, AO22, INVx2/x4, BUFx4 and 54 scan flops) with 162 tie cells, 122 um2, within 19.7 um of every logic cell for each gate kind; listed in the views as `mrigal_slc_spares.txt` (doc/integration.rst).
- The flow's final setup and hold (+14.86 ps at SS, +11.30 ps at FF) equal the sign-off's worst setup and hold.

Release 1.1 is commit 76983b4. To build it, check out 76983b4 and run `make signoff` from an empty build folder; a clean run of it took 4 hours 57 minutes on a 15-core machine of this kind.

RTL is frozen, with the outline that the specification's floorplan section derives, and the replacement state's restructuring is proved equal to the reference.

Closed for release 1.2: every check of the sign-off command on both revisions, among them setup and hold in `func` and `shift` at every corner, slew and capacitance, static IR drop, DRC, LVS and routing, equivalence, the frozen check of the revision against the base, the bench on RTL and on both netlists, mutants and coverage; the project's flow (with its spares item), Vt, clock, scan shift, four-state and views checks on both, the restructuring proof, and the ECO cell count; and the release bars on both.

## Targets and results

Every figure below is of the base laid out with the mends, from runs/route-09 and the sign-off command's run on it (runs/signoff-07, commit b06c56d for the constraints, c162cc0 for the layout); runs/signoff.csv holds the figures that this run recorded for `mrigal_slc`. The two revisions have not been laid out on this base yet. Release 1.2's figures for both of its revisions are in runs/route-08.

| Target | Specification | Base | Run |
|---|---|---|---|
| Hit throughput | 100% | 100% | signoff-07 (bench, workload run) |
| Hit latency | at most 7 cycles | 6 cycles | same |
| Bench | every run passes | 12 of 12 on RTL, synthesised and final netlists | same |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | same |
| Planned size | about 48,000 cells | 47,482 logic cells synthesised, 47,358 logic cells at sign-off, 59,745 placed without fillers and decaps (`cells` in the limits is a ceiling of 96,000) | route-09, signoff-07 (size check) |
| Outline | die at most 33,148 um2, 2:1 | die 257.48 x 128.74 um (33,148 um2), core 249.43 x 124.47 um | flow check |
| Utilisation | 52% at RTL freeze | 51.8% before repair, 56.1% after (spares included) | flow check |
| Setup at SS, 5% OCV, 35 ps (85 ps between the two clocks) | met | +20.6 ps (TT +127.9, FF +173.8); shift +3.44 ns | signoff-07 |
| Hold, 8 ps (58 ps between the two clocks) | met in both modes | +10.0 ps at FF, +14.1 at TT, +16.4 at SS, in `func` and `shift` | same |
| Slew, capacitance | 320 ps | met (data slew at most 287 ps, clock slew 44.8 ps, limit 60) | same |
| Static IR drop | 2% per rail, of which 1.5% is the block's | VDD 1.14%, VSS 1.16% | same |
| Power | estimated at 31.2 mW in the macros and about 25 mW of logic | 97.3 mW at TT on the workload; the sign-off adds the specification's 1.4 and 2.2 mW a macro to the SRAM model's own power, so macro power is counted about twice and the IR figures are pessimistic | same |
| Signal routing | M1 to M7 | 0 violations, routing check, deck and LVS pass | same |
| Clock skew and insertion | `cfg_clk` within 20 ps of `clk` | `clk` 405.1 ps mean at SS (spread 86.0 ps), `cfg_clk` 407.6 ps: 2.5 ps apart (7.2 ps the other way at FF) | clock check |
| `cfg_clk` phase at the pins | (integration notes) up to 50 ps either way | timed as inter-clock uncertainty, met with the setup and hold above | signoff-07 |
| Vt mix | SLVT at most 25% | 1.1% SLVT (677 of 59,745 cells), 98.7% LVT | Vt check |
| Scan | 16 chains, no chain across clocks | 16 chains of 243 to 677 flops (10,384 scan flops; the 4 synchroniser stages and 53 spare flops on none), shift simulation through every chain | scan check |
| Four-state | no X after reset | pass, 17 outputs known in each of 400 cycles after reset | `make xcheck` |
| Restructuring proof | equal to the reference | equal to cd24f83 by induction | `make proof` |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | built; every port within its budget, least margin 22.7 ps on `xlt_ready` at SS (setup) and 12.6 ps on `xlt_ready` at FF (hold); the reset inputs have no budget | views check |
| Spare cells | (release 1.2) | 53 clusters, 901 spares, a gate of each kind within 20.0 um of every logic cell, none used | flow check |
| Hold ECO size | (project) | 139 cells new or changed (132 delay cells, slew repair), 276 nets of its own and 9 others routed again, no clock net | route-09 (`make route-eco-count`) |
| Release | `signoff run --release` passes | not run on this base | |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in), OpenROAD, ABC, Verilator, Icarus Verilog 13, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its `util/def2stream.py` streams the GDS). `make model` also needs Debian's `rumur`, the restructuring proof runs `yosys-abc`, the metal fix's planner runs Debian's `z3`, and every stage is timed by GNU `time` (`/usr/bin/time`).

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage`, the four-state simulation (`make xcheck`), the test of the route-pass outcome on recorded cases (`make route-pass-test`), the test of the router's marker summary on two recorded reports, one with an unparsed line (`make drc-markers-test`), the metal fix's bench on its patched RTL (`make metal-src`, then `signoff run signoff/mrigal_slc_metal_eco.toml --only design,bench`), then the flow through placement (`make place`), the floorplan and scan target check (`make flow-check`), `signoff run --early` on the placed database, the test of the base-layer digest check on it (`make base-digest-test`) and the test of the macro and supply freeze check (`make macro-supply-test`). It passed in 52 minutes in CI at commit d54f7f8, before the macro and supply freeze test was added. `make signoff` starts the restructuring proof in the background, builds the base to GDS, runs the whole sign-off, the project's own checks (flow, Vt, clock, scan shift, four-state, the hold ECO's count and the base-layer digest) and the hand-off views with their port check (`make views views-check`), and meanwhile lays out the reordering revision and then the metal fix in the background from the base's routed database (`make eco-synth eco-gds`, `make metal-synth metal-gds`), which it then signs off side by side with `make eco-signoff` and `make metal-signoff` (sign-off, ECO count, scan shift, clock and four-state checks, flow and Vt checks, views, the macro and supply freeze check, and for the fix the digest check). `make release` runs the sign-off command with `--release` on the three levels side by side. Release 1.2's clean `make signoff` took 5 hours 21 minutes on this 15-core machine (runs/route-08); release 1.3's has not run yet. Every detailed route runs at `ROUTE_THREADS` (14), the count of the release, since the router repeats exactly only at a fixed count; the other stages run at `NUM_THREADS` (10). `make eco` builds the revision alone (synthesis of the patched RTL, the layout ECO, the Vt stage, GDS, cell count and scan shift); `make eco-src` writes the patched RTL and testbench that `design_eco.json` names. `make model` runs the two Murphi models and `make model-faults` their broken variants, outside CI; `make proof` runs the restructuring proof against the reference, commit cd24f83. `make ir-estimate` gives the static drop of the placed design (or any database named as `CHECK_INPUT`) in a few minutes, before routing.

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
