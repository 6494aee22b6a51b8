# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while records of other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

![Routed layout (signal and clock wires, supply grid hidden)](doc/images/routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the testbench in [doc/testbench.rst](doc/testbench.rst), the miss-protocol models in [doc/model.rst](doc/model.rst) and the flow in [doc/flow.rst](doc/flow.rst). Run records are in [runs/](runs/runs.csv).

## Status

The base revision (`mrigal_slc`) is signed off, and every project check passes on it: `make signoff` on a clean checkout of commit 6ca9cc0 from an empty build folder gave SIGNOFF PASS, and the flow, Vt, clock, scan shift, four-state and proof checks and the views' port check pass on the same layout (runs/route-06, runs/signoff-06). The build was not one uninterrupted invocation: the first, at `NUM_THREADS=10`, was stopped once the hold ECO had started and the same command was run again at 14 threads in the same folder, whose stamps kept every earlier stage; the project's checks were started by hand beside the sign-off; and `make signoff`, after running the flow, Vt, clock, scan shift and four-state checks itself, was stopped at the start of its own proof run, and before the reordering revision. RTL is frozen, with the outline that the specification's floorplan section derives, and the replacement state's restructuring is proved equal to the reference.

Closed: every check of the sign-off command on the base, among them setup and hold in `func` and `shift` at every corner, slew and capacitance, static IR drop, DRC, LVS and routing, equivalence, the bench on RTL and on both netlists, mutants and coverage; the project's flow, Vt, clock (`cfg_clk` 9.7 ps from `clk` at SS, against 20), scan shift, four-state and proof checks; the base's hand-off views and their port check at SS and FF.

Open:
- The reordering revision (`mrigal_slc_eco`): its specification, review, RTL, model and bench patches are done, and its bench passes with mutants and coverage on the revision RTL. Its layout ECO stage is written and was tried up to global routing on the earlier base (150 cells added, equivalence and the frozen check pass there); it has not been routed and signed off on the base of route-06, so the revision is not signed off, has no views, and its bench has not run on a revision netlist.
- `make signoff` of both levels in one invocation, and release 1.0, are not done.

## Targets and results

Figures of the base are from `make signoff` on a clean checkout of commit 6ca9cc0 (runs/route-06, runs/signoff-06) unless a run is named. The reordering revision's figures are from the sign-off command's function checks on its RTL.

| Target | Specification | Base | Run |
|---|---|---|---|
| Hit throughput | 100% | 100% (revision: 100%) | signoff-06, bench (workload run) |
| Hit latency | at most 7 cycles | 6 cycles (revision: 6) | same |
| Bench | every run passes | 12 of 12 on RTL, synthesised and final netlists (revision: 12 of 12 on RTL) | signoff-06 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (revision: 30 of 30, 20 of 20) | signoff-06 (revision: its function checks) |
| Coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff-06 |
| Planned size | about 48,000 cells | 47,840 logic cells, 61,560 placed (`cells` in the limits is a ceiling of 96,000) | signoff-06; flow check |
| Outline | die at most 33,148 um2, 2:1 | die 257.48 x 128.74 um (33,148 um2), core 249.43 x 124.47 um | flow check |
| Utilisation | 52% at RTL freeze | 52.0% before repair, 57.0% after | flow check |
| Setup at SS, 5% OCV, 35 ps | met | +15.8 ps (TT +150.3 ps, FF +206.1 ps); shift +5.98 ns | signoff-06 |
| Hold, 8 ps | met in both modes | +9.3 ps at FF, +14.4 ps at SS, in `func` and `shift`; 154 hold buffers and 3 reset delay cells in the hold ECO | signoff-06; route-06 |
| Slew, capacitance | 320 ps | met (clock slew 40.9 ps) | signoff-06 |
| Static IR drop | 2% per rail | VDD 1.13%, VSS 1.16% | signoff-06 |
| Power | estimated at 31.2 mW in the macros and about 25 mW of logic | 97.3 mW at TT on the workload, 82.4 mW of it in the macros: the sign-off adds the specification's 1.4 and 2.2 mW a macro to the SRAM model's own power (about 2.6 mW each), so macro power is counted about twice and the IR figures are pessimistic | signoff-06 |
| Signal routing | M1 to M7 | 0 violations, routing check, deck and LVS pass | route-06; signoff-06 |
| Clock skew and insertion | `cfg_clk` within 20 ps of `clk` | `clk` 386.3 ps mean at SS (spread 50.5 ps), `cfg_clk` 395.9 ps: 9.7 ps apart (0.6 ps at FF) | route-06, clock check |
| Vt mix | SLVT at most 25% | 0.6% SLVT, 99.2% LVT | flow check |
| Scan | 16 chains, no chain across clocks | 16 chains of 245 to 676 flops, shift simulation through every chain | scan check |
| Four-state | no X after reset | pass | `make xcheck` |
| Restructuring proof | equal to the reference | equal | `make proof` |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | built; every port within its budget, least margin 40.9 ps on `xlt_ready` at SS (setup) and 9.8 ps on `axi_wdata[1]` at FF (hold) | signoff-06 |
| ECO size | at most 400 cells added or moved | 150 added on the unrouted trial of the earlier base | eco-01, not routed |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in), OpenROAD, ABC, Verilator, Icarus Verilog 13, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its `util/def2stream.py` streams the GDS). `make model` also needs Debian's `rumur`, and the restructuring proof runs `yosys-abc`.

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage`, the four-state simulation (`make xcheck`), then the flow through placement (`make place`), the floorplan and scan target check (`make flow-check`) and `signoff run --early` on the placed database. It passed in 26 minutes on this 15-core machine at `NUM_THREADS=6` on a clean clone of commit 3b89bd8, beside the base's project checks (13 minutes on the faster machine of commit 8035541). `make signoff` builds the base to GDS, runs the whole sign-off, the project's own checks (flow, Vt, clock, scan shift, four-state, proof) and the hand-off views with their port check (`make views views-check`), and meanwhile lays out the reordering revision in the background from the base's routed database (`make eco-synth eco-gds`), which it then signs off with `make eco-signoff` (sign-off, cell count, scan shift, flow and Vt checks, views). `make release` runs the sign-off command with `--release` on both levels. On this 15-core machine the base flow took about four hours (detailed route 128 minutes at 10 threads, the hold ECO's reroute 88 minutes at 14), the sign-off 35 minutes and the proof an hour; the revision's layout has not yet run to its end. `make eco` builds the revision alone (synthesis of the patched RTL, the layout ECO, GDS, cell count and scan shift); `make eco-src` writes the patched RTL and testbench that `design_eco.json` names. `make model` runs the two Murphi models and `make model-faults` their broken variants, outside CI; `make proof` runs the restructuring proof against the reference, commit bff53e8. `make ir-estimate` gives the static drop of the placed design (or any database named as `CHECK_INPUT`) in a few minutes, before routing.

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
| tests/ | testbenches of the scan shift and four-state checks; tests/proof/ holds the clock-gate and macro stand-ins that the proof reads, tests/cases/ the parent netlist of the view check |
