# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while records of other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

![Placed layout](doc/images/placed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the testbench in [doc/testbench.rst](doc/testbench.rst), the miss-protocol models in [doc/model.rst](doc/model.rst) and the flow in [doc/flow.rst](doc/flow.rst). Run records are in [runs/](runs/runs.csv).

## Status

Closed: the full-size RTL at `WINDOW_DEPTH` 15 with its bench, which passes all twelve runs with the mutant bars met, and a placed database at 1.111 ns with setup met at the slow corner. The RTL that first passed the bench is tagged `reference` (commit bff53e8, at depth 16); the current RTL is proved equal to it at the depth it now sets.

Open, so the block is not signed off: clock trees, hold repair, routing, GDS and a whole `signoff run` in both modes, power and IR, the scan shift simulation through every chain and the four-state simulation in CI, and RTL freeze. The reordering ECO (`mrigal_slc_eco`) is not started. The signoff/pending list holds one project row: the locked planned size of 96,000 cells, which is twice the specification's estimate of about 48,000.

## Targets and results

Figures are from commit eb7e545 (RTL, bench and flow unchanged since) unless the run says otherwise. `make ci` on a clean clone of 6fefe95 gave the same bench, mutant, placement and check figures in 10 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 100% | 100% | `signoff run --only design,bench` (bench, workload run) |
| Hit latency | at most 7 cycles | 6 cycles | same run |
| Bench | every run passes | 12 of 12 | same run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make ci` on a clean clone of 6fefe95 |
| Coverage (from RTL freeze) | 90% lines and branches | 100% lines, 98.2% branches | `signoff run --only mutants,coverage` at bff53e8 |
| Planned size | about 48,000 cells | 47,978 synthesised | `make synth` (runs/place-03.rst) |
| Setup at SS, placed, ideal clocks, 5% OCV, 35 ps | WNS no worse than -55 ps | +0.2 ps, TNS 0 | `make place` (runs/place-03.rst) |
| Hold at FF | after the tree | not run | |
| Utilisation | 52% at RTL freeze | 51.7% before repair, 54.3% after | `make flow-check` |
| Outline | 2:1 rectangle | die 258.56 x 129.28 um, core 250.56 x 125.28 um | `make flow-check` |
| Pin edges and node-return bit order | as planned | every pin on its edge, 528 bits aligned and in order | `make flow-check` |
| SLVT share | at most 25% | 0.0% (21 of 55,272 cells) | `make flow-check` |
| Scan | 16 chains, none crossing clocks | 16 chains of 245 to 676 flops, 10,384 scan flops | `make flow-check` (stitching only; shift not simulated) |
| Signal routing | M1 to M7 | settings M2 to M7 | `make flow-check`; not routed |
| Early sign-off on the placed database | passes | lock, placement, exceptions, constrained, sdc pass | `make early` |
| Restructuring proof | equal to the reference | equal in every cycle from the zero state | `make proof` |
| Static IR drop | 2% per rail | not run | |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in), OpenROAD, ABC, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`, and the restructuring proof runs `yosys-abc`.

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants`, then the flow through placement (`make place`), the floorplan and scan target check (`make flow-check`) and `signoff run --early` on the placed database. It took 10 minutes on 15 cores. `make model` runs the two Murphi models and `make model-faults` their broken variants, outside CI; `make proof` runs the restructuring proof against the tag `reference`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the SRAM macros |
| tb/ | testbench and reference model |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts and their settings |
| scripts/ | floorplan, scan and Vt check, restructuring proof |
| models/ | Murphi models of the miss protocol |
| signoff/ | sign-off configuration, locked limits and the pending list |
| tests/proof/ | clock-gate and macro stand-ins that the proof reads |
