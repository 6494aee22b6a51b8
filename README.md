# Mrigal-SLC

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It translates hit records from traversal into shader launch records: a 40-bit shader identifier is looked up in a four-way cache of 2,048 entries held in 16 SRAM macros, the entry's descriptor is read from a 1,024-word table in four more, and misses are fetched over a fill port while other sets keep flowing. A 528-bit node-return bus crosses the block north to south in two register stages. It is one flat ASAP7 block at 900 MHz.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

Work in progress: the figures below are filled in as runs complete.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Test command

    make ci

This runs `signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check.
