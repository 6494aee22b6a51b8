# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while records of other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

![Routed layout (signal and clock wires, supply grid hidden)](doc/images/routed.png)

The picture is of the base laid out with the mends (runs/route-09, `make image IMAGE_INPUT=build/flow/6_final.odb IMAGE_OUTPUT=doc/images/routed.png IMAGE_WIRES=1`). The reordering revision's routed layout on that base, drawn the same way, is [doc/images/routed_eco.png](doc/images/routed_eco.png) (runs/eco-06, `make image IMAGE_INPUT=build/eco/flow/6_final.odb IMAGE_OUTPUT=doc/images/routed_eco.png IMAGE_WIRES=1`).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the testbench in [doc/testbench.rst](doc/testbench.rst), the miss-protocol models in [doc/model.rst](doc/model.rst) and the flow in [doc/flow.rst](doc/flow.rst). Run records are in [runs/](runs/runs.csv).

## Status

Main holds release 1.3: the base with the mends of three RTL faults of release 1.2, the reordering revision and the metal-only access-error fix as a third level, `mrigal_slc_metal_eco`. Its figures come from the runs named below, made between commits 91f7c14 and 396b794, which changed only documents, run records and the recipe of the fix's digest check; the base's layout was made from the flow's inputs at commit c162cc0.

Closed on main:

- Sign-off: each of the three levels gave SIGNOFF PASS at 900 MHz with every target of its limits met, on layouts built stage by stage rather than in one clean run (see Open): the base (runs/route-09, sign-off runs/signoff-08), the reordering revision laid out on it (runs/eco-06) and the metal fix laid out on it (runs/metal-02). The project's checks pass on each level: flow and Vt, clock, scan shift through every chain, four-state, the views with their port check, the ECO counts (the base's hold ECO, the revision, the fix), the base-layer digest of the base and of the fix, and the macro and supply freeze check of both revisions. The restructuring proof holds against cd24f83.
- Mends: the install's touch comes first when a hit and an install of one set fall on one edge; the parity clear leaves every way installed into the record's set since its read; both reset synchronisers are set asynchronously by their reset input (`DFFASRHQNx1`, off the scan chains) and release in two edges, and every handshake of a domain is masked by its synchronised reset. The directed runs `replacement_race`, `parity_clear_race` and `reset_entry` fail on the RTL of release 1.2 and pass on main. At the three levels the bench passes 16 of 16 items, mutants 30 of 30 and 20 of 20, coverage 100% of lines and 98.5% of branches (runs/bench-03).
- Phase tolerance: the block is timed for up to 50 ps between the `cfg_clk` and `clk` pins in either direction, as inter-clock uncertainty of 85 ps for setup and 58 ps for hold on the paths between the two clocks (runs/phase-01, doc/integration.rst).
- Static drop: the block's share is 1.5% per rail, the parent's 0.5%. The locked sign-off limits of the base, which both revisions include, hold every level to it (`ir_drop_pct = 1.5` under `[limits]`).
- Macros and supply held: `make eco-macro-supply-check` and `make metal-macro-supply-check` compare each revision's macros (name, master, place, orientation) and every shape and via of its supply nets on every layer with the base's final database; both pass (20 macros, 70,837 supply shapes and vias). `make macro-supply-test` (in CI) shows the check failing on a macro moved or flipped, a supply via removed, a strap or rail changed, a missing database and one without macros or supply wiring.
- Base layers held: `make base-digest-check` compares a database's sorted instance list (name, cell, place, orientation) with `flow/base_layers.sha256`, taken from the base of route-09 (134,463 instances); the base and the metal fix pass. `make base-digest-test` (in CI) shows it failing on a cell moved, flipped, resized or removed.
- ECO routes: a pass lifts the non-default rule of every kept net for the route and puts it back after it, so the clock nets of the tree are not removed and routed again (runs/eco-05). The ECO count reports the nets routed again as clock, the change's own and other, and fails on a clock net routed again unless it only gained the clock pins of new flops.
- Release bars: `signoff run --release` passes on all three levels (runs/release-04), each run with the commands of `make release` but as a separate invocation, and every recorded figure was measured again within its tolerance.

Open:

- One clean `make signoff` of the three levels from an empty build folder as one invocation, which the specification takes as the sign-off of the design. The layouts above were built stage by stage in one build folder: the base from the flow's inputs at commit c162cc0, with its hold ECO run twice (runs/route-09), and the two revisions with `make -o` on the base's files at commit 91f7c14. Since c162cc0 the functional constraints changed only in the branch that the flow does not read, and the hold ECO's pass limit moved between two settings files, but the stamps hash the files' content, so a clean run builds the base again from the floorplan on (about 3.5 hours to GDS, then the revisions and the sign-off runs).
- The router can still route a clock net again in an ECO pass where a marker's worker holds it; the ECO count then fails the stage's result. It did so for two gated leaves on the base of release 1.2 (runs/eco-05), and on this base for none (runs/eco-06, runs/metal-02).
- The first detailed route (109 minutes here) and the hold ECO's passes that stop on pins without access points (three in route-09) are not shortened yet.
- Spare flops on `cfg_clk` stay deferred (doc/design_review.rst, R4).
- CI runs `signoff run --early` on the base's placed database only, not on the two revisions' synthesised netlists.

Release 1.2 is commit 9d6dc29. Both of its revisions gave SIGNOFF PASS from one clean `make signoff` (5 hours 21 minutes on a 15-core machine, runs/route-08) and `make release` passed on that build (runs/release-03). Its RTL has the three faults that main mends, so it is superseded:

- A hit and an install of one set at the same edge left replacement bits that neither order gives, so a later lookup could miss a line that either order keeps.
- A parity clear could invalidate a line that an install had written into the way after the clearing lookup read the set.
- After a reset input fell, the ports of its domain kept handshaking for up to three edges (two `cfg_clk` edges on the AXI4-Lite port).

Release 1.1 is commit 76983b4. To build either, check out its commit and run `make signoff` from an empty build folder.

RTL is frozen, with the outline that the specification's floorplan section derives, and the replacement state's restructuring is proved equal to the reference.

## Targets and results

Figures of the base are from runs/route-09 and its sign-off, runs/signoff-08; of the reordering revision from runs/eco-06; of the metal fix from runs/metal-02. runs/signoff.csv holds the figures that those sign-off runs recorded. Release 1.2's figures are in runs/route-08.

| Target | Specification | Base | Reordering revision | Metal fix | Run |
|---|---|---|---|---|---|
| Hit throughput | 100% | 100% | 100% | 100% | sign-off (bench, workload run) |
| Hit latency | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles | same |
| Bench | every run passes | 16 of 16 items on RTL, synthesised and final netlists | 16 of 16 | 16 of 16, with `access_errors` | same |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | same |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | 100% lines, 98.5% branches | 100% lines, 98.9% branches | same |
| Planned size | about 48,000 cells | 47,358 logic cells at sign-off, 59,745 placed without fillers and decaps (`cells` in the limits is a ceiling of 96,000) | 47,580 logic cells at sign-off, 59,895 placed | the base's cells, 0 changed | size check, flow check |
| Outline | die at most 33,148 um2, 2:1 | die 257.48 x 128.74 um (33,148 um2), core 249.43 x 124.47 um | same, frozen | same, frozen | flow check, frozen check |
| Utilisation | 52% at RTL freeze | 51.8% before repair, 56.1% after (spares included) | 51.8% before repair, 56.2% after | the base's (56.1% after) | flow check |
| Setup at SS, 5% OCV, 35 ps (85 ps between the two clocks) | met | +20.6 ps (TT +127.9, FF +173.8); shift +3.44 ns | +9.2 ps (TT +126.4, FF +172.1); shift +3.44 ns | +20.6 ps (the base's worst path) | sign-off |
| Hold, 8 ps (58 ps between the two clocks) | met in both modes | +10.0 ps at FF, +14.1 at TT, +16.4 at SS | +7.8 ps at FF, +14.1 at TT, +16.1 at SS | +10.0 ps at FF, +14.1 at TT, +16.4 at SS | same |
| Slew, capacitance | 320 ps | met (clock slew 44.8 ps, limit 60) | met (clock slew 56.4 ps) | met (clock slew 44.8 ps) | same |
| Static IR drop | 2% per rail, of which 1.5% is the block's | VDD 1.14%, VSS 1.16% | VDD 1.14%, VSS 1.16% | VDD 1.14%, VSS 1.16% | same |
| Power | estimated at 31.2 mW in the macros and about 25 mW of logic | 97.3 mW at TT on the workload | 97.4 mW | 97.3 mW | same; the sign-off adds the specification's 1.4 and 2.2 mW a macro to the SRAM model's own power, so macro power is counted about twice and the IR figures are pessimistic |
| Signal routing | M1 to M7 | 0 violations, routing check, deck and LVS pass | same | same | same |
| Clock skew and insertion | `cfg_clk` within 20 ps of `clk` | `clk` 405.1 ps mean at SS (spread 86.0 ps), `cfg_clk` 2.5 ps after it (7.2 ps before at FF) | `clk` 407.8 ps (spread 86.7), `cfg_clk` 0.2 ps before (8.8 at FF) | the base's (2.5 ps after, 7.2 before at FF) | clock check |
| `cfg_clk` phase at the pins | (integration notes) up to 50 ps either way | timed as inter-clock uncertainty, met with the setup and hold above | same | same | sign-off |
| Vt mix | SLVT at most 25% | 1.1% SLVT (677 of 59,745 cells) | 1.1% (677 of 59,895) | 1.1% (677 of 59,745) | Vt check |
| Scan | 16 chains, no chain across clocks | 16 chains of 243 to 677 flops (10,384 scan flops; the 4 synchroniser stages and 53 spare flops on none), shift through every chain | 16 chains of 243 to 680 flops (10,388) | 16 chains of 243 to 677 flops (10,384) | scan check |
| Four-state | no X after reset | 17 outputs known in each of 400 cycles after reset | same, on the revision's RTL | same, on the fix's RTL | `make xcheck` |
| Restructuring proof | equal to the reference | equal to cd24f83 by induction | (proof of the base's RTL) | (proof of the base's RTL) | `make proof` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built; every port within its budget, least margin 22.7 ps on `xlt_ready` at SS (setup) and 12.6 ps at FF (hold); the reset inputs have no budget | built; 21.0 ps and 13.6 ps on `xlt_ready` | built; 22.7 ps and 12.6 ps on `xlt_ready` | views check |
| ECO size | at most 400 cells added or moved; frozen macros, pins, clock tree and grid | hold ECO: 139 cells new or changed, 276 nets of its own and 9 others routed again, no clock net | 150 cells added, 3 resized; 283 own and 50 other nets, one clock net (the leaf of the 4 new flops); frozen, macro and supply checks pass | 0 cells changed, 22 own nets routed again, no other and no clock net; base-layer digest, frozen, macro and supply checks pass | ECO count, frozen check, freeze check |
| Spare cells | (project) | 53 clusters, 901 spares, a gate of each kind within 20.0 um of every logic cell | none used | 8 used (7 of cluster 1, 1 of cluster 0), 893 left | flow check |
| Release | `signoff run --release` passes | SIGNOFF PASS, 29 checks, record 23 of 23 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | release-04 |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in), OpenROAD, ABC, Verilator, Icarus Verilog 13, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its `util/def2stream.py` streams the GDS). `make model` also needs Debian's `rumur`, the restructuring proof runs `yosys-abc`, the metal fix's planner runs Debian's `z3`, and every stage is timed by GNU `time` (`/usr/bin/time`).

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage`, the four-state simulation (`make xcheck`), the test of the route-pass outcome on recorded cases (`make route-pass-test`), the test of the router's marker summary on two recorded reports, one with an unparsed line (`make drc-markers-test`), the metal fix's bench on its patched RTL (`make metal-src`, then `signoff run signoff/mrigal_slc_metal_eco.toml --only design,bench`), then the flow through placement (`make place`), the floorplan and scan target check (`make flow-check`), `signoff run --early` on the placed database, the test of the base-layer digest check on it (`make base-digest-test`) and the test of the macro and supply freeze check (`make macro-supply-test`). It passed in 25 minutes in CI at commit bc2deda. `make signoff` starts the restructuring proof in the background, builds the base to GDS, runs the whole sign-off, the project's own checks (flow, Vt, clock, scan shift, four-state, the hold ECO's count and the base-layer digest) and the hand-off views with their port check (`make views views-check`), and meanwhile lays out the reordering revision and then the metal fix in the background from the base's routed database (`make eco-synth eco-gds`, `make metal-synth metal-gds`), which it then signs off side by side with `make eco-signoff` and `make metal-signoff` (sign-off, ECO count, scan shift, clock and four-state checks, flow and Vt checks, views, the macro and supply freeze check, and for the fix the digest check). `make release` runs the sign-off command with `--release` on the three levels side by side. Release 1.2's clean `make signoff` took 5 hours 21 minutes on this 15-core machine (runs/route-08); release 1.3's has not run yet. Every detailed route runs at `ROUTE_THREADS` (14), the count of the release, since the router repeats exactly only at a fixed count; the other stages run at `NUM_THREADS` (10). `make eco` builds the revision alone (synthesis of the patched RTL, the layout ECO, the Vt stage, GDS, cell count and scan shift); `make eco-src` writes the patched RTL and testbench that `design_eco.json` names. `make model` runs the two Murphi models and `make model-faults` their broken variants, outside CI; `make proof` runs the restructuring proof against the reference, commit cd24f83. `make ir-estimate` gives the static drop of the placed design (or any database named as `CHECK_INPUT`) in a few minutes, before routing.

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
