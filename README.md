# yankton-ct station beamformer node

FPGA image for one node of a four-node station beamformer on the LFE5U-85F
(speed grade 8, CABGA381). The node takes 12 digitizer inputs on two LVDS
ports, keeps its quarter of the subbands, trades the rest with three peers
over mesh links, aligns all four sources in reorder buffers, forms 10 beams
per polarization for 32 subbands, and sends the beamlets as UDP packets on
three RGMII ports. All RTL is SystemVerilog in `rtl/`.

The design is described in `doc/specification.rst`, what is seen at the
ports and registers in `doc/interface.rst`, and the review findings with
their tests in `doc/design_review.rst`.

## Build and test

The test command is

    make ci

It runs every check listed in `scripts/run_checks.py` and ends on a line
`N passed, N failed`. `.ci/run` installs the packages it needs and runs it.
The tools come from the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13.

| Target | What it does |
|---|---|
| `make ci` | lint, unit and reference-model tests, top-level testbench, synthesis, packing |
| `make model` | Murphi models of the link protocol and the reorder slot pipeline (rumur) |
| `make full` | full-size synthesis, place and route on all seeds, out-of-context unit runs |

`build/` holds every output and is not committed.

## Status

This section is kept current with every change; each figure names the run
and commit that made it.

## Known issues
