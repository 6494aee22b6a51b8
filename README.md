# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while records of other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

![Routed layout (signal and clock wires, supply grid hidden)](doc/images/routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the testbench in [doc/testbench.rst](doc/testbench.rst), the miss-protocol models in [doc/model.rst](doc/model.rst) and the flow in [doc/flow.rst](doc/flow.rst). Run records are in [runs/](runs/runs.csv).

## Status

The block is not signed off. It is placed, clock-tree built, hold-repaired and routed to a DRC-clean detailed route on M2 to M7, filled and streamed to GDS, and the whole `signoff run` was made on that layout in both modes (`func`, `shift`, runs/signoff-02). Its misses stand in signoff/pending with their figures and causes. The post-route repair stage did not run on this layout (runs/route-03), so setup misses by 70.8 ps at SS and 50 pins break the slew limit. RTL is frozen, with the outline that the specification's floorplan section derives.

Closed: the full-size RTL at `WINDOW_DEPTH` 15 with its bench (twelve runs), the mutant bars with every drawn mutant caught (30 of 30, 20 of 20), coverage, the restructuring proof of the frozen RTL against the reference (commit bff53e8, the first RTL to pass the bench), the floorplan and scan targets, detailed routing, LVS, parasitics and corners, the scan shift through all 16 chains on the final netlist, the four-state check, and skew and insertion by clock.

Open: setup at SS (-70.8 ps, 351 endpoints) and 50 slew misses, which the post-route repair (`make route-repair`) is written to repair but which stopped on a missing wire-resistance setting in its first run and was not run again; one hold miss at FF of 0.1 ps on an SRAM write-data pin; hold in shift mode on the two reset inputs (-26 ps); IR drop under the node band (2.79% on VDD); `make signoff` has not been run end to end in one go (its parts were run separately, see runs/signoff-02). The reordering ECO (`mrigal_slc_eco`) is not started.

## Targets and results

Figures are from the flow of commit b4fbe51 and the runs named (runs/route-03). The layout signed off is the detailed-routed database with fillers and no post-route repair, written by `final.tcl` and streamed by the Makefile's KLayout command by hand, because the post-route repair stage stopped. The sign-off run is `signoff run signoff/mrigal_slc.toml --record` on that layout (runs/signoff-02).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 100% | 100% | sign-off run, bench (workload run) |
| Hit latency | at most 7 cycles | 6 cycles | same run |
| Bench | every run passes | 12 of 12, and on the synthesised and final netlists (gatesim) | same run |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off run; runs/bench-02 |
| Coverage | 90% lines and branches | 100% lines, 98.2% branches | sign-off run |
| Planned size | about 48,000 cells | 47,280 synthesised | sign-off run (size) |
| Setup at SS, 5% OCV, 35 ps | met | -70.8 ps, TNS -6.18 ns (351 of 21,838 endpoints) on extracted wires, without post-route repair; +41.3 ps after the tree and -21.8 ps at global route | sign-off run; runs/route-03 |
| Hold at FF, 8 ps | met | func: -0.1 ps on one SRAM write-data pin; shift: -26 ps on the two reset inputs; +10.0 ps after hold repair (estimated wires) | sign-off run; runs/route-03 |
| `cfg_clk` insertion matched to `clk` | within 20 ps | +2.8 ps at SS, -4.7 ps at FF (extracted wires) | `scripts/clock_check.tcl` on 6_final |
| Skew by clock (registers) | as low as the tree allows | `clk` 65.4 ps at SS, 44.9 ps at FF; `cfg_clk` 11.5 and 6.0 ps; mean insertion of `clk` 398.9 and 237.4 ps | same |
| Utilisation | 52% at RTL freeze | 51.9% before repair, 56.4% after hold repair and routing | `scripts/flow_check.tcl` on 6_final |
| Outline | 2:1 rectangle | die 257.48 x 128.74 um (33,148 um2), core 249.48 x 124.74 um | same |
| Pin edges and node-return bit order | as planned | every pin on its edge, 528 bits aligned and in order | same |
| SLVT share | at most 25% | 0.7% (451 of 60,713 cells) | same |
| Scan | 16 chains, none crossing clocks | 16 chains of 245 to 676 flops, all 10,384 shifted through | `make scan-check` on 6_final |
| Four-state simulation | no control output unknown after reset | 17 outputs known in 400 cycles | `make xcheck` |
| Signal routing | M1 to M7 | detailed route on M2 to M7, 0 violations after 7 iterations, no global-route overflow | runs/route-03 |
| Restructuring proof | equal to the reference | equal in every cycle from the zero state (induction) | `make proof` on b4fbe51 (frozen RTL) |
| Equivalence, structure, crossings, macros, grid, placement, DRC, LVS, parasitics, corners, clocks, power | pass | pass (routing passed its items but failed on a stale pending row, now removed; the others passed again in a partial run with the new list) | runs/signoff-02 |
| Static IR drop | 2% per rail | VDD 2.79%, VSS 2.39%, worst at the first node-return stage under the node band | runs/signoff-02 |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in), OpenROAD, ABC, Verilator, Icarus Verilog 13, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its `util/def2stream.py` streams the GDS). `make model` also needs Debian's `rumur`, and the restructuring proof runs `yosys-abc`.

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage`, the four-state simulation (`make xcheck`), then the flow through placement (`make place`), the floorplan and scan target check (`make flow-check`) and `signoff run --early` on the placed database. It took 16 minutes on 15 cores with a routing run beside it. `make signoff` builds everything to GDS and runs the whole sign-off and the project's own checks (flow, Vt, clock, scan shift, four-state, proof); it takes about two hours. `make model` runs the two Murphi models and `make model-faults` their broken variants, outside CI; `make proof` runs the restructuring proof against the reference, commit bff53e8.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the SRAM macros |
| tb/ | testbench and reference model |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts and their settings |
| scripts/ | floorplan, Vt and clock checks, scan shift and four-state simulations, restructuring proof |
| models/ | Murphi models of the miss protocol |
| signoff/ | sign-off configuration, locked limits and the pending list |
| tests/ | testbenches of the scan shift and four-state checks; tests/proof/ holds the clock-gate and macro stand-ins that the proof reads |
