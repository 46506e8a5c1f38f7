# Martingale-RFC

Martingale-RFC (`mrfc`) is the reference-frame compressor and writer of a mobile SoC's video decoder.
It takes one 4x4 block of 10-bit samples a cycle from the loop filter, transforms each 16x4 tile with a two-dimensional Haar lifting, costs it at four quantizer steps in parallel, keeps the finest step that fits the tile's byte target, and writes the packed rows and a per-row size map over AXI4.
A rate controller turns the frame's byte budget into per-tile targets at every row end.
The block also carries the decoder's 277-wire read-return bus from its north to its south edge through two register stages.
It is built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

**Not signed off.**
STATUS_TEXT

## Targets and results

TARGET_TABLE

## Building

The project needs the installed tools of the ASAP7 flow on this machine, and the sign-off command `signoff`, which is the project's sign-off.
[tools/README.rst](tools/README.rst) lists the synthesis, layout, simulation and equivalence tools and which step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lint, sign-off of lock, design, bench and mutants, the flow through placement with its fault checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make test` | the testbench's runs in Verilator |
| `make place`, `make route`, `make final`, `make gds` | the layout flow stage by stage, each stage rerun only when its inputs change |
| `make checks` | the project's own checks: scan shift through all chains, no unknown control output after reset, SLVT share |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC in build/handoff |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks |

`build/` holds every result and is not committed.
