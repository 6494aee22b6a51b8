# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while records of other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

![Routed layout (signal and clock wires, supply grid hidden)](doc/images/routed.png)

The reordering revision's routed layout, drawn the same way, is [doc/images/routed_eco.png](doc/images/routed_eco.png) (`make image IMAGE_INPUT=build/eco/flow/6_final.odb IMAGE_OUTPUT=doc/images/routed_eco.png IMAGE_WIRES=1`).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the testbench in [doc/testbench.rst](doc/testbench.rst), the miss-protocol models in [doc/model.rst](doc/model.rst) and the flow in [doc/flow.rst](doc/flow.rst). Run records are in [runs/](runs/runs.csv).

## Status

Release 1.1 is commit 76983b4, and it is the signed-off release. Its RTL, the revision's patches, constraints, layout flow and sign-off configuration are those that gave the figures below. Both revisions are signed off at 900 MHz. Release 1.1 differs from release 1.0 (commit 30f10f4, runs/eco-03 and runs/release-02) only in how the reordering revision is routed. To build it, check out 76983b4 and run `make signoff` from an empty build folder; a clean run of it took 4 hours 57 minutes on a 15-core machine of this kind.

- The base revision (`mrigal_slc`): laid out by two invocations of `make signoff` on a clean checkout of commit 6ca9cc0 from an empty build folder (runs/route-06, runs/signoff-06), signed off again at 30f10f4 with the same figures, every project check and the restructuring proof passing (runs/eco-03), and `signoff run --release` passed on it (runs/release-02).
- The reordering revision (`mrigal_slc_eco`): laid out by the layout ECO on the signed-off routed base at commit 76983b4 (`make eco-gds`, runs/eco-04), 150 cells added and the change routed incrementally, then 39 Vt swaps. `make eco-signoff` gave SIGNOFF PASS with every project check of the revision passing, and `signoff run --release` passed on it (runs/eco-04).

Release 1.2 is in progress on main. Its flow restitches the scan chains by clock leaf after the tree, repairs hold again at global route, routes the hold ECO's change incrementally, times the reset inputs in the flow as sign-off does, and places 54 clusters of spare cells for metal-only fixes (doc/flow.rst, runs/hold-02). The base was laid out once with these changes (runs/route-07): 1,961 hold delay cells against 5,297, no change left for the hold ECO to route, the first detailed route 98 minutes at 14 threads, and the base to GDS in about 2 hours 20 minutes from placement. Its sign-off gave SIGNOFF FAIL on two items, both from changes of release 1.2: the clock slew at four spare flops that stood up to 31 um from their clock leaf (73.5 ps at TT against 60 ps), and two `set_false_path` lines of the functional constraints whose reason comment no longer stood right next to them. Every other check passed, among them setup (+27.9 ps at SS) and hold (+10.2 ps at FF) in both modes, equivalence, LVS, DRC and the project's flow check with its new spares item. A third fault showed in CI's early sign-off of the placed design, whose spare flops had open clock pins until the tree stage; they are now clocked from the port at placement and hung on their leaves after the tree. All three are fixed in the flow (spare flops also move beside their leaf in the tree stage), and the fixes were run through placement, the early sign-off and the tree stage, but the base has not been laid out and signed off again with them. The reordering revision's layout stage ran once on the base of route-07 as a trial: its change routed incrementally in two passes (the first stopped on DRT-1231 and said so), the stage itself repaired setup through the change, and the routed change had +26.0 ps of setup at SS, so the Vt stage made no swap; 151 cells changed. It was not signed off. The figures of release 1.2 therefore do not yet stand in the targets table.

RTL is frozen, with the outline that the specification's floorplan section derives, and the replacement state's restructuring is proved equal to the reference.

Closed for release 1.1: every check of the sign-off command on both revisions, among them setup and hold in `func` and `shift` at every corner, slew and capacitance, static IR drop, DRC, LVS and routing, equivalence, the frozen check of the revision against the base, the bench on RTL and on both netlists, mutants and coverage; the project's flow, Vt, clock, scan shift, four-state and views checks on both, the restructuring proof, and the ECO cell count.

Open:
- Release 1.2: the base laid out again with the three fixes and signed off, the reordering revision laid out on it and signed off, and `make release` on both (runs/route-07).
- `make signoff` has not run from a clean checkout with an empty build folder to its end as one invocation for release 1.2. With the stage times of route-07 its longest chain is estimated at about 5 hours 15 minutes on this machine (the base to GDS about 2 hours 35 minutes with synthesis, then the revision's layout beside the base's sign-off, then the revision's sign-off), against 4 hours 57 minutes measured for release 1.1 on a machine of this kind and about 7 hours 40 minutes on the slower machine of route-06.
- The first detailed route spends 44 of its 98 minutes in iterations 1 and 2, which remove only a third of the markers left after iteration 0, and its last iterations ran on one or two threads for 18 minutes. Where those markers stand was not measured, since the router wrote no report per iteration (runs/route-07).
- The restructuring proof did not finish within its 60-minute limits in the `make signoff` of route-07, on a machine loaded beyond its cores; in the runs of release 1.1 the induction passed in about 57 minutes. The limit (`PROOF_MINUTES`) is marginal, and the proof has not been run again since (runs/route-07).
- The revision's bench runs take 45 s in all; the sign-off notes that over 40 s slows its gate-level runs and mutants. This is a note of the command, not a bar.

## Targets and results

The layouts are those of runs/route-06 (the base, from a clean checkout of commit 6ca9cc0) and runs/eco-04 (the revision, commit 76983b4). runs/signoff.csv holds the figures that the base's sign-off recorded in `make signoff` at commit 30f10f4 (runs/eco-03, equal to signoff-06's) and that the revision's recorded in `make eco-signoff` at commit 76983b4 (runs/eco-04). Rows that name only earlier runs give figures read from those runs' reports.

| Target | Specification | Base | Reordering revision | Run |
|---|---|---|---|---|
| Hit throughput | 100% | 100% | 100% | signoff-06; eco-04 (bench, workload run) |
| Hit latency | at most 7 cycles | 6 cycles | 6 cycles | same |
| Bench | every run passes | 12 of 12 on RTL, synthesised and final netlists | 12 of 12 on RTL, synthesised and final netlists | same |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | same |
| Coverage | 90% lines and branches | 100% lines, 98.2% branches | 100% lines, 98.2% branches | same |
| Planned size | about 48,000 cells | 47,840 logic cells, 61,560 placed (`cells` in the limits is a ceiling of 96,000) | 48,051 synthesised | signoff-06, flow check; eco-03 |
| Outline | die at most 33,148 um2, 2:1 | die 257.48 x 128.74 um (33,148 um2), core 249.43 x 124.47 um | unchanged (frozen check) | flow check; eco-04 |
| Utilisation | 52% at RTL freeze | 52.0% before repair, 57.0% after | 52.0% before repair (the base's placement, which the revision keeps), 57.1% after | flow check |
| Setup at SS, 5% OCV, 35 ps | met | +15.8 ps (TT +150.3, FF +206.1); shift +5.98 ns | +18.2 ps (TT +150.7, FF +206.1); shift +5.98 ns | signoff-06; eco-04 |
| Hold, 8 ps | met in both modes | +9.3 ps at FF, +14.4 at SS, in `func` and `shift` | +9.0 ps at FF, +12.3 at SS, in `func` and `shift` | same |
| Slew, capacitance | 320 ps | met (clock slew 40.9 ps) | met (clock slew 51.9 ps, limit 60) | same |
| Static IR drop | 2% per rail | VDD 1.13%, VSS 1.16% | VDD 1.13%, VSS 1.16% | same |
| Power | estimated at 31.2 mW in the macros and about 25 mW of logic | 97.3 mW at TT on the workload, 82.4 mW of it in the macros: the sign-off adds the specification's 1.4 and 2.2 mW a macro to the SRAM model's own power (about 2.6 mW each), so macro power is counted about twice and the IR figures are pessimistic | 97.4 mW, counted the same way | same |
| Signal routing | M1 to M7 | 0 violations, routing check, deck and LVS pass | 0 violations, routing check, deck and LVS pass | route-06, signoff-06; eco-04 |
| Clock skew and insertion | `cfg_clk` within 20 ps of `clk` | `clk` 386.3 ps mean at SS (spread 50.5 ps), `cfg_clk` 395.9 ps: 9.7 ps apart (0.6 ps at FF) | `clk` 386.9 ps mean at SS (spread 50.2 ps), `cfg_clk` 395.9 ps: 9.0 ps apart (0.3 ps at FF) | clock check |
| Vt mix | SLVT at most 25% | 0.6% SLVT, 99.2% LVT | 0.7% SLVT (430 of 61,710 cells), 99.2% LVT | Vt check |
| Scan | 16 chains, no chain across clocks | 16 chains of 245 to 676 flops, shift simulation through every chain | 16 chains of 245 to 680 flops (the four new flops in chain 9), shift simulation through every chain | scan check |
| Four-state | no X after reset | pass, 17 outputs known in each of 400 cycles after reset | pass, the same, on the patched RTL | `make xcheck`, `make eco-xcheck`; eco-03, eco-04 |
| Restructuring proof | equal to the reference | equal, by induction | the change does not touch the replacement state, and the revision's netlist is equal to its patched RTL (the sign-off's equivalence checks) | `make proof`; eco-03 |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | built; every port within its budget, least margin 40.9 ps on `xlt_ready` at SS (setup) and 9.8 ps on `axi_wdata[1]` at FF (hold) | built by `make eco-views`; every port within its budget, least margin 42.9 ps on `xlt_ready` at SS (setup) and 9.7 ps on `axi_wdata[1]` at FF (hold) | signoff-06; eco-04 |
| ECO size | at most 400 cells added or moved | | 150 added, 34 resized (Vt swaps), 0 moved, 0 removed: 184 changed; the four new flops on an existing clock leaf, no clock cell added | eco-04 (cell count and frozen check) |
| Release | `signoff run --release` passes | pass | pass | release-02 (`make release` at 30f10f4); eco-04 (the revision at 76983b4) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in), OpenROAD, ABC, Verilator, Icarus Verilog 13, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its `util/def2stream.py` streams the GDS). `make model` also needs Debian's `rumur`, and the restructuring proof runs `yosys-abc`.

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage`, the four-state simulation (`make xcheck`), the test of the route-pass outcome on recorded cases (`make route-pass-test`), then the flow through placement (`make place`), the floorplan and scan target check (`make flow-check`) and `signoff run --early` on the placed database. It passed in 26 minutes on this 15-core machine at `NUM_THREADS=6` on a clean clone of commit 3b89bd8, beside the base's project checks (13 minutes on the faster machine of commit 8035541). `make signoff` starts the restructuring proof in the background, builds the base to GDS, runs the whole sign-off, the project's own checks (flow, Vt, clock, scan shift, four-state) and the hand-off views with their port check (`make views views-check`), and meanwhile lays out the reordering revision in the background from the base's routed database (`make eco-synth eco-gds`), which it then signs off with `make eco-signoff` (sign-off, cell count, scan shift, clock and four-state checks, flow and Vt checks, views). `make release` runs the sign-off command with `--release` on both levels side by side. On this 15-core machine the base flow took about four and a half hours (detailed route 128 minutes at 10 threads, the hold ECO's route 88 minutes at 14), the revision's layout ECO 2 hours 12 minutes at 14 threads (its route from the guides two hours) and its Vt stage, final stage and GDS 9 minutes (runs/route-06, runs/eco-02); on the finished build, `make signoff` took 2 hours 26 minutes: the base's sign-off 40 minutes with the proof beside it (57 minutes), the revision's sign-off 68 minutes (runs/eco-03). Every detailed route runs at `ROUTE_THREADS` (14), the count of the release, since the router repeats exactly only at a fixed count; the other stages run at `NUM_THREADS` (10). `make eco` builds the revision alone (synthesis of the patched RTL, the layout ECO, the Vt stage, GDS, cell count and scan shift); `make eco-src` writes the patched RTL and testbench that `design_eco.json` names. `make model` runs the two Murphi models and `make model-faults` their broken variants, outside CI; `make proof` runs the restructuring proof against the reference, commit bff53e8. `make ir-estimate` gives the static drop of the placed design (or any database named as `CHECK_INPUT`) in a few minutes, before routing.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the SRAM macros |
| tb/ | testbench and reference model |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts and their settings |
| scripts/ | floorplan, Vt and clock checks, static drop estimate and map, scan shift and four-state simulations, restructuring proof, hand-off view check, ECO synthesis, patching and cell count |
| eco/ | patches of the reordering revision, applied to a copy |
| models/ | Murphi models of the miss protocol |
| signoff/ | sign-off configuration, locked limits and the pending list |
| tests/ | testbenches of the scan shift and four-state checks and the route-pass test; tests/proof/ holds the clock-gate and macro stand-ins that the proof reads, tests/cases/ the parent netlist of the view check and the route-pass cases |
